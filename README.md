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

The picture shows the routed block of run RC18 (`make signoff` from a
clean clone, see below): the eight window macros along the north edge in
facing pairs, the two stripe macros at the east end with a gap of 8 rows
between them, and the seed and vector macros on the south side.

**Release 1.3 is signed off in run RC18.** Run RC18 rebuilt every stage
from an empty build folder on 8 threads, from synthesis to GDS with the
clock move stage, the ECO runs for func, shift and capture and the
threshold-voltage recovery stage, and ran the whole `signoff` run, every
own script and the hand-off views (records in `runs/release13.rst`). It
started at commit `b0ee61f`, and its clone moved to `1183cee` during
placement, a change to the clock move stage's script alone, which that
stage read after the move. Sign-off failed only on the record, whose
wire length and excepted-endpoint count had moved, and on a pending row
with nothing left under it:
`SIGNOFF FAIL dieppe (not signed off): 27 passed; failed: electrical, record`.
With the row removed (`b93f1ef`), a `--record` run on RC18's database
wrote its figures to `runs/signoff.csv` (SIGNOFF PASS, 28 passed, commit
`5485b1c`), and the `--release` run at `5485b1c` ended in
`SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
`make signoff` ended with `make: signoff failed`, because two own scripts
fail on release 1.2's own targets (below), which `signoff/pending` lists,
and because the hand-off step stopped at its IR report, whose check of
the solver's log against sign-off's rounded drop was too tight. With that
check mended (commit `ad51451`), `make handoff RUN=RC18` wrote the views
again from RC18's database and sign-off folder, and their read-back
passed with 0 misses.
Every target of the specification is met. What sign-off leaves unjudged
(DRC on a sample of windows, LVS without device extraction, SRAM timing
from typical views with a 10% derate) is listed in `runs/release.rst`
and holds for RC18 too.

| target | specification | measured | run |
|---|---|---|---|
| block interval, four channels, 16 lanes | at most 112 cycles | 108 cycles | RC18 (bench `workload`) |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 51,989 after synthesis; 55,671 placed in the final database | RC18 |
| setup at SS, 0.63 V, 100 C, all modes | no negative slack | func +21.3 ps, shift and capture +350.6 ps | RC18 |
| hold at SS, TT and FF, all modes | no negative slack | +23.4, +13.4 and +5.6 ps in each mode | RC18 |
| static IR, each rail, 1.25 times peak, one 50 um bump array | 3% (18.9 mV) | functional VDD 10.3 mV (1.64%) and VSS 11.4 mV (1.80%) at the workload's 57.63 mW against 2.4%, so 2.05% and 2.25% at 1.25 times; shift mode with random fill, scaled to 1.25 times the functional power, VDD 7.557 mV (1.20%) and VSS 11.360 mV (1.80%) (own script) | RC18 |
| SLVT share of cells | at most 32% | 4.07% | own script, RC18 |
| hold buffer area | under 10% of cell area | 2.59% (1,945 buffers) | own script, RC18 |
| utilization | 52% within one point | 52.13% | RC18 |
| outline | die 42,500 to 43,350 um2 at 1.6:1 | core 256.99 x 160.65 um (1.600:1), die 261.31 x 164.97 um, 43,108 um2 | RC18 (sign-off report) |
| scan chains | 16, four per phase, within 5% | 16 chains of 431 to 432 flops (0.23%); each shifts 432 bits on its own phase in the final netlist | own scripts, RC18 |
| port budgets (win, seed, luma, vec, reg) | 40, 45, 50, 65, 40% outside | met in every mode and corner | RC18 |
| port-register skew | within 5% of the period (47.2 ps) | 40.2 ps at SS, 28.2 ps at TT | RC18 |
| memory BIST | expected signature | bench `bist` passes on the final netlist | RC18 (gatesim) |
| clock-pin slew | 60 ps at the typical corner | 43.3 ps | RC18 |
| clock-path slew, every tree pin | 60 ps at every corner (mode constraints) | 52.1 ps at SS, the worst corner | own script, RC18 |
| slew at every pin | 320 ps (Liberty) | 303.2 ps at SS | RC18 |
| routing, DRC, LVS | clean | 0 routing violations; DRC and LVS pass | RC18 |
| line and branch coverage | at least 90% | 99.4% and 99.0% by the design's own bench, which binds at a release; 100% and 100% with every bench | RC18 |
| mutants caught, all and control | at least 85% and 70% | 93.3% and 100% by the design's own bench; 96.7% and 100% with every bench | RC18 |

Release 1.3 carries three mends, each with a test that fails without it
(`runs/release13.rst`): `STATUS.idle` reads 0 while a complete window
waits in its buffer for its seeds (RTL freeze at `cc75eec`, bench run
`reg_reset`), the flow checks read the unconstrained-endpoint count in
both of OpenROAD's wordings (`tests/endpoints/run.sh`, in `make ci`),
and sign-off's power sources are one bump array on a 50 um pitch with
VDD and VSS on alternate sites, which the IR figures above rest on.

Release 1.2 set its own targets against release 1.1, each measured after
routing and the ECO. RC18 keeps the specification's targets above and
misses three of these, which `signoff/pending` lists:

| target of release 1.2 | bound | RC5 (release 1.1) | RC7 (release 1.2) | RC18 (release 1.3) | met in RC18 |
|---|---|---|---|---|---|
| clock spread at the flops, clk in func, SS / FF | 75 / 50 ps | 156.2 / 98.0 ps | 74.7 / 39.2 ps | 74.7 / 55.1 ps | no |
| clock spread, each shift and capture phase clock, SS / FF | 75 / 50 ps | up to 147.4 / 91.1 ps | up to 68.5 / 35.8 ps | up to 70.6 / 49.0 ps | yes |
| insertion delay, mean and latest flop arrival, each clock | no later than RC5 | 508.8 / 622.9 ps for clk at SS | 499.5 / 545.2 ps for clk at SS; `shift_clk3` and `test_clk` later than RC5 | 512.6 / 561.0 ps for clk at SS; clk's mean later at every corner, reg_clk's too, and three phase clocks at FF | no |
| SRAM clock pins ahead of their clock's flops, clk at SS | reported | 30.4 to 91.0 ps | 20.0 to 81.9 ps | 17.9 to 91.1 ps | reported |
| hold buffers | at most 2,250 | 4,501 | 1,977 | 1,945 | yes |
| hold buffers on paths under 30 ps of SS setup | none | 106 | 84 | 86 | no |
| logic power (sign-off's power less the macros') | 10% under 17.15 mW | 17.15 mW | 15.78 mW (8.0% lower) | 15.87 mW (7.4% lower) | no |
| func setup at SS | at least +20 ps | +7.2 ps | +19.3 ps | +21.3 ps | yes |
| hold, every mode and corner | at least +5 ps | +2.0 ps | +5.8 ps | +5.6 ps | yes |
| inputs with an ideal edge and with BUFx4, every corner | no negative hold | -0.95 ps at SS, -1.87 ps at FF with an ideal edge | at least +5.5 and +8.0 ps | at least +8.4 ps with an ideal edge and +9.2 ps with BUFx4 (`vec_ready`, func at FF), own script | yes |
| hand-off timed as sign-off, every mode and corner | within 1 ps | FF func hold -0.7 against +2.2 ps | 0 misses | 0 misses, all nine equal to sign-off's (func FF hold +5.615 ps); `make handoff-test` passes | yes |

In RC18 the latest clk registers at FF (+35.9 ps after the mean,
`u_mbist.g_macro[5].read_data`) sit behind the clock move stage's
repeater on that macro's data leaf, and the earliest (-19.2 ps) on a
leaf of `u_refiner.u_window_fetch.projection_clock`. The ECO's late-branch
step works at SS only. The misses before RC18, their best figures and
what limits them are in `runs/release12.rst`.

**Release 1.3** is commit `1183cee`, built in run RC18. Its figures are
recorded at commit `5485b1c`, and its hand-off views were written at
`ad51451`, which differs from `1183cee` in the hand-off IR report and
its test, in `signoff/pending`, `runs/signoff.csv` and in documents.
**Release 1.2** is commit `b9f6bea`, built in run RC7; its figures are
recorded at commit `f8c7992` (`runs/release12.rst`), which also records
the later runs RC8 and RC9 and their trials. Release 1.1 was commit
`b48d68d` (run RC5) and release 1.0 commit `4b5baaf` (run RC1).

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
if any of them failed. Run RC18 took 120 minutes to its sign-off verdict,
and 160 minutes with the own scripts and the hand-off, on 8 threads from
an empty build folder. Sign-off compares its figures with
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
