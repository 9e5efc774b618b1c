# Dieppe-MCDI

Dieppe-MCDI is the motion-compensated deinterlacing refiner of a broadcast
MPEG-2 to HEVC transcoder. For every 8x8 block of a 1080i frame it turns
the decoder's half-pel field vectors into quarter-pel candidates, projects
the previous and next fields along 16 candidates in three dependent rounds,
keeps the best vector, and writes the four missing luma lines of the block
with motion-compensated, one-sided or intra-field interpolation. The refined
vectors go to the HEVC encoder's motion estimator. One refiner serves four
1080i60 channels. It is one flat block in ASAP7 at 1.06 GHz, with 13 SRAM
macros, about 51,000 cells and staggered-shift scan in 16 chains.

![Routed layout](doc/images/dieppe_routed.png)

The picture shows the routed block of run RC7 (`make signoff` from a
clean clone, see below): the eight window macros along the north edge in
facing pairs, the two stripe macros at the east end with a gap of 8 rows
between them, and the seed and vector macros on the south side.

**Release 1.2 is signed off in run RC7.** Run RC7 rebuilt every stage of
commit `b9f6bea` from an empty build folder on 8 threads, from synthesis to
GDS with the ECO runs for func, shift and capture and the
threshold-voltage recovery stage, and ran the whole `signoff` run, every
own script and the hand-off views (records in `runs/release12.rst`). Every
sign-off check passed but the record check, which failed only because the
workload's power moved from the recorded 58.852 mW to 57.478 mW, more than
its 2%:
`SIGNOFF FAIL dieppe (not signed off): 28 passed; failed: record`.
A `--record` run at `b9f6bea` on RC7's database wrote RC7's figures to
`runs/signoff.csv` (SIGNOFF PASS, 28 passed, commit `f8c7992`), and the
`--release` run at `f8c7992`, which applies the release bars and compares
with that record, ended in
`SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
`make signoff` ended with `make: signoff failed`, because two of release
1.2's own targets are missed (below): the clock-tree script fails on the
insertion delay of `shift_clk3` and `test_clk`, and the hold-buffer script
on 84 buffers with under 30 ps of setup. Every target of the
specification is met. `signoff/pending` was empty at that release, and now lists
run RC17's misses (below). What sign-off leaves
unjudged (DRC on a sample of windows, LVS without device extraction, SRAM
timing from typical views with a 10% derate) is listed in
`runs/release.rst` and holds for RC7 too.

| target | specification | measured | run |
|---|---|---|---|
| block interval, four channels, 16 lanes | at most 112 cycles | 108 cycles | RC7 (bench `workload`) |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 51,499 after synthesis; 55,253 placed in the final database | RC7 |
| setup at SS, 0.63 V, 100 C, all modes | no negative slack | func +19.3 ps, shift and capture +354.4 ps | RC7 |
| hold at SS, TT and FF, all modes | no negative slack | func, shift and capture +16.6, +13.2 and +5.8 ps | RC7 |
| static IR, each rail, 1.25 times peak | 3% (18.9 mV) | functional VSS 7.97 mV (1.26%), VDD 7.74 mV (1.23%) at the workload's 57.48 mW, against 2.4%; shift mode with random fill VDD 7.578 mV (1.20%), VSS 7.863 mV (1.25%) (own script); fed from 30 bumps that no 50 um array can place, so see RC12's figures below | RC7 |
| SLVT share of cells | at most 32% | 4.01% | own script, RC7 |
| hold buffer area | under 10% of cell area | 2.63% (1,977 buffers) | own script, RC7 |
| utilization | 52% within one point | 52.21% | RC7 |
| outline | die 42,500 to 43,350 um2 at 1.6:1 | core 256.66 x 160.38 um (1.600:1), die 260.98 x 164.70 um, 42,984 um2 | RC7 (sign-off report) |
| scan chains | 16, four per phase, within 5% | 16 chains of 431 to 432 flops (0.23%); each shifts 432 bits on its own phase in the final netlist | own scripts, RC7 |
| port budgets (win, seed, luma, vec, reg) | 40, 45, 50, 65, 40% outside | met in every mode and corner | RC7 |
| port-register skew | within 5% of the period (47.2 ps) | 29.0 ps at SS, 21.1 ps at TT, 18.6 ps at FF | RC7 |
| memory BIST | expected signature | bench `bist` passes on the final netlist | RC7 (gatesim) |
| clock-pin slew | 60 ps at the typical corner | 44.3 ps | RC7 |
| clock-path slew, every tree pin | 60 ps at every corner (mode constraints) | 59.2 ps at SS, the worst corner | own script, RC7 |
| routing, DRC, LVS | clean | 0 routing violations; DRC and LVS pass | RC7 |
| line and branch coverage | at least 90% | 99.4% and 99.0% by the design's own bench, which binds at a release; 100% and 100% with every bench | RC7 |
| mutants caught, all and control | at least 85% and 70% | 93.3% and 100% by the design's own bench; 96.7% and 100% with every bench | RC7 |

Release 1.2 set its own targets against release 1.1, each measured on
RC7 after routing and the ECO:

| target of release 1.2 | bound | RC5 (release 1.1) | RC7 | met |
|---|---|---|---|---|
| clock spread at the flops, clk in func, SS / FF | 75 / 50 ps | 156.2 / 98.0 ps | 74.7 / 39.2 ps | yes |
| clock spread, each shift and capture phase clock, SS / FF | 75 / 50 ps | up to 147.4 / 91.1 ps | up to 68.5 / 35.8 ps | yes |
| insertion delay, mean and latest flop arrival, each clock | no later than RC5 | 508.8 / 622.9 ps for clk at SS | 499.5 / 545.2 ps for clk at SS; `shift_clk3` mean 591.9 against 587.2 ps at SS, `test_clk` (the phase counter's two flops) 699.0 against 698.5 ps | no |
| SRAM clock pins ahead of their clock's flops, clk at SS | reported | 30.4 to 91.0 ps | 20.0 to 81.9 ps | reported |
| hold buffers | at most 2,250 | 4,501 | 1,977 | yes |
| hold buffers on paths under 30 ps of SS setup | none | 106 | 84 | no |
| logic power (sign-off's power less the macros') | 10% under 17.15 mW | 17.15 mW | 15.78 mW (8.0% lower) | no |
| func setup at SS | at least +20 ps | +7.2 ps | +19.3 ps | no |
| hold, every mode and corner | at least +5 ps | +2.0 ps | +5.8 ps | yes |
| inputs with an ideal edge and with BUFx4, every corner | no negative hold | -0.95 ps at SS (`scan_in[14]`), -1.87 ps at FF (`scan_in[7]`) with an ideal edge | at least +5.5 ps with an ideal edge and +8.0 ps with BUFx4 (`reg_wdata`, shift and capture at FF), own script | yes |
| hand-off timed as sign-off, every mode and corner | within 1 ps | FF func hold -0.7 against +2.2 ps | 0 misses, all nine equal to sign-off's (func FF hold +5.79 ps); `make handoff-test` passes | yes |

The misses, their best figures and what limits them are in
`runs/release12.rst`.

**Release 1.3 is not signed off yet.** It carries three mends, each
with a test that fails without it (`runs/release13.rst`): `STATUS.idle`
now reads 0 while a complete window waits in its buffer for its seeds
(RTL freeze at `cc75eec`, bench run `reg_reset`), the flow checks read
the unconstrained-endpoint count in both of OpenROAD's wordings
(`tests/endpoints/run.sh`, in `make ci`), and sign-off's power sources
are one bump array on a 50 um pitch with VDD and VSS on alternate sites.
The clean runs RC10 to RC15 stopped on, or failed sign-off with, clock
tree faults that the changed netlist exposed, last a clock leaf of
`u_mbist.g_macro[5]` that the router took round a detour on M2 and M3
(RC15: 105.9 ps at TT against 60 ps). The flow now has a stage after
detailed routing that moves the drivers of clock nets over 57 ps at SS
and puts repeaters on one-load clock nets, then routes again. RC17, which
ran that stage and everything after it on RC15's build (commit `1b09ddc`;
the earlier stages at `74a11ce`, with the same inputs), ended in
`SIGNOFF FAIL dieppe (not signed off): 26 passed; failed: clocks, record;
open: electrical`: the clock-pin slew passes (43.0 ps at TT), clocks
fails only because its pending row has nothing left under it (the row is
now gone), the electrical check fails on 10 pins over 320 ps at SS
(358.5 ps at `place8288/A`, cause not yet read), and the record check on
figures that moved with the new tree and bumps. `signoff/pending` lists
the electrical miss and the own scripts' misses. No clean run of the head
has been made. Figures of RC17 that bear on release 1.3:

| target | specification | RC17 | met |
|---|---|---|---|
| static IR, each rail, 1.25 times peak, one 50 um bump array | 3% (18.9 mV) | functional VDD 10.3 mV (1.64%) and VSS 11.4 mV (1.80%) at the workload's 57.64 mW against 2.4%, so 2.04% and 2.25% at 1.25 times; shift mode with random fill, scaled to 1.25 times the functional power: VDD 1.20% and VSS 1.80% in RC12 and RC14 (own script; RC17's not read) | yes |
| STATUS.idle with a loaded window | idle 0 | bench `reg_reset` passes on the RTL and both netlists | yes |
| unconstrained endpoints in the CI flow checks | fail on any | one, two and an unreadable warning each fail the check (`tests/endpoints/run.sh`) | yes |
| clock-pin slew at TT | 60 ps | 43.0 ps, 0 of 6,914 pins over | yes |
| clock-path slew, every tree pin | 60 ps at every corner (mode constraints) | 64.9 ps at SS on one mbist data leaf in the ECO's view; the own script's figure not read | no |
| slew at every pin, SS | 320 ps | 358.5 ps at `place8288/A`, 10 pins over | no |
| setup and hold, every mode and corner | no negative slack | func setup +21.5 ps at SS, hold +6.9 ps at FF | yes |
| hold buffers | under 10% of cell area | 2.59% (1,946 buffers), 81 of them under 30 ps of SS setup | yes |

**Release 1.2** is commit `b9f6bea`, built in run RC7; its figures are
recorded at commit `f8c7992` (`runs/release12.rst`), which also records
the later runs RC8 and RC9 and their trials. Release 1.1 was
commit `b48d68d` (run RC5) and release 1.0 commit `4b5baaf` (run RC1).

**RTL freeze:** the RTL is frozen at commit `cc75eec` for release 1.3,
and release 1.2 was built from the freeze at `2caee2d` (see the
specification's section on the RTL freeze, which gives the changes after
the first freeze at `dc995d0` and their reasons). Coverage runs in CI
from the freeze on.


## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy. `.ci/run` installs what the machine lacks. Every tool is the one that the flow names, and no package stands in for another.

The test command, which CI runs, is:

```
make ci
```

It synthesizes the full design, places it through global placement and
scan stitching, holds the placed database to the floorplan and scan targets,
runs the reference model's self-checks, the four-state simulation and
the endpoint-count test (`tests/endpoints/run.sh`, which feeds the flow check
netlists with one and two unconstrained endpoints and a warning without a
count, and expects each to fail the check), and
runs `signoff` on the lock, the design, the testbench, its coverage and its
mutants, and in its early mode on the placed database. Coverage is part of
it from RTL freeze on.

`make signoff` rebuilds every stage from a clean checkout to GDS, with the
clock move stage `5_2_move` after detailed routing (where a clock net's
routed slew passes 57 ps at SS, a one-load net or the far loads of a
central driver take a repeater halfway along the way that the router
takes, and any other driver moves to its loads' median point; the block
is then routed in detail again, `flow/clock_move.tcl`), the
threshold-voltage ECO on the moved database (one run each for func, shift
and capture) and the threshold-voltage recovery stage `5_4_vt`, which
steps cells with setup to spare to a slower flavour and checks every mode
at SS and FF (`runs/vt_recovery.rst`). It then runs the full sign-off and
the project's own checks, writes the hand-off views, and fails at the end
if any of them failed. Run RC7 took 124 minutes to its sign-off verdict,
and 162 minutes with the own scripts and the hand-off, on 8
threads from an empty build folder. Sign-off compares its figures with
`runs/signoff.csv`, which `signoff run signoff/dieppe.toml --record`
writes, so a run whose figures moved by more than 2% fails the record
check until they are recorded.
`scripts/signoff_excerpts.py` writes the worst setup and hold path of each
mode from a sign-off run's timing folder.

`make handoff` writes the views for chip integration into `build/handoff/`
(GDS, LEF, Liberty at SS, TT and FF, netlists, one SPEF that serves every
corner, since the kit has one RC set, a flat SDC for each mode and corner,
scan chains and both IR reports), times them back in every mode and corner
against sign-off's figures and lists them in `manifest.tsv`. It takes the
final database from `RESULTS` and the sign-off folder from `SIGNOFF_OUT`,
and `make signoff` ends with it. `make handoff-test` then checks that the
read-back catches a wrong corner's constraints, missing derates and a
moved sign-off figure. How to use the views is in `doc/integration.rst`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | reference model and test-case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated test cases, scan shift simulation, four-state check, endpoint-count test |
| `sdc/` | constraints of the flow and of the func, shift and capture modes |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `scripts/` | floorplan check, macro Liberty preparation, own sign-off scripts |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | table of runs and the record of each run that decided something |
