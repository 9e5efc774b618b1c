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

The picture shows the routed block of run RC5 (`make signoff` from a
clean clone, see below): the eight window macros along the north edge in
facing pairs, the two stripe macros at the east end with a gap of 8 rows
between them, and the seed and vector macros on the south side.

**The design is signed off in run RC5.** Run RC5 rebuilt every stage of
commit `b48d68d` from an empty build folder, from synthesis to GDS with the
ECO runs for func, shift and capture, and ran the whole `signoff` run,
every own script and the hand-off views (records in `runs/closure_rc4.rst`
and `runs/release.rst`). Sign-off ended in
`SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
Every own script passed, the hand-off read-back found 0 misses, and
`make signoff` ended with `make: signoff passed`. A `--record` run wrote
RC5's figures to `runs/signoff.csv` (SIGNOFF PASS, 28 passed), and the
`--release` run, which applies the release bars and compares with that
record, ended in SIGNOFF PASS with 29 checks passed. `signoff/pending` is
empty. What sign-off leaves unjudged (DRC on a sample of windows, LVS
without device extraction, SRAM timing from typical views with a 10%
derate) is listed in `runs/release.rst`.

| target | specification | measured | run |
|---|---|---|---|
| block interval, four channels, 16 lanes | at most 112 cycles | 108 cycles | RC5 (bench `workload`) |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 51,499 after synthesis; 57,698 placed in the final database | RC5 |
| setup at SS, 0.63 V, 100 C, all modes | no negative slack | func +7.2 ps, shift and capture +444.7 ps | RC5 |
| hold at SS, TT and FF, all modes | no negative slack | func +5.2, +10.3 and +2.2 ps; shift and capture +21.2, +13.1 and +2.0 ps | RC5 |
| static IR, each rail, 1.25 times peak | 3% (18.9 mV) | functional VSS 8.01 mV (1.27%), VDD 7.78 mV (1.24%) at the workload's 58.85 mW, against 2.4%; shift mode with random fill VDD 7.667 mV (1.22%), VSS 7.973 mV (1.27%) (own script) | RC5 |
| SLVT share of cells | at most 32% | 11.19% | own script, RC5 |
| hold buffer area | under 10% of cell area | 4.24% (4,501 buffers) | own script, RC5 |
| utilization | 52% within one point | 52.52% | RC5 |
| outline | die 42,500 to 43,350 um2 at 1.6:1 | core 256.66 x 160.38 um (1.600:1), die 260.98 x 164.70 um, 42,984 um2 | RC5 (sign-off report) |
| scan chains | 16, four per phase, within 5% | 16 chains of 431 to 432 flops (0.23%); each shifts 432 bits on its own phase in the final netlist | own scripts, RC5 |
| port budgets (win, seed, luma, vec, reg) | 40, 45, 50, 65, 40% outside | met in every mode and corner | RC5 |
| port-register skew | within 5% of the period (47.2 ps) | 35.8 ps at SS, 24.0 ps at TT, 18.3 ps at FF | RC5 |
| memory BIST | expected signature | bench `bist` passes on the final netlist | RC5 (gatesim) |
| clock-pin slew | 60 ps at the typical corner | 43.9 ps | RC5 |
| clock-path slew, every tree pin | 60 ps at every corner (mode constraints) | 58.8 ps at SS, the worst corner | own script, RC5 |
| routing, DRC, LVS | clean | 0 routing violations; DRC and LVS pass | RC5 |

**Release 1.1** is commit `b48d68d`, built and signed off in run RC5; its
figures are recorded at commit `39f7a3c` (`runs/release.rst`). Release
1.0 was commit `4b5baaf` (run RC1), which was not signed off.

**RTL freeze:** the RTL is frozen at commit `2caee2d` (see the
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
runs the reference model's self-checks and the four-state simulation, and
runs `signoff` on the lock, the design, the testbench, its coverage and its
mutants, and in its early mode on the placed database. Coverage is part of
it from RTL freeze on.

`make signoff` rebuilds every stage from a clean checkout to GDS, with the
threshold-voltage ECO on the routed database (one run each for func, shift
and capture), runs the full sign-off and the project's own checks, writes the hand-off views, and fails at the end
if any of them failed. Run RC5 took 100 minutes to its sign-off verdict,
and 130 minutes with the own scripts and the hand-off, on 8 threads from
an empty build folder. Sign-off compares its figures with `runs/signoff.csv`,
which `signoff run signoff/dieppe.toml --record` writes, so a run whose
figures moved by more than 2% fails the record check until they are
recorded.
After the ECO, the stage `5_4_vt` (`make vt`) steps cells with setup to
spare to a slower threshold-voltage flavour and checks every mode at SS
and FF. The stage is newer than RC5. Its trial on RC5's database is recorded in
`runs/vt_recovery.rst`, and no `make signoff` run has included it yet.
`scripts/signoff_excerpts.py` writes the worst setup and hold path of each
mode from a sign-off run's timing folder.

`make handoff` writes the views for chip integration into `build/handoff/`
(GDS, LEF, Liberty at SS, TT and FF, netlists, one SPEF that serves every
corner, since the kit has one RC set, a flat SDC for each mode and corner,
scan chains and both IR reports), times them back in every mode and corner
against sign-off's figures and lists them in `manifest.tsv`.
`make handoff-test` then checks that the read-back catches a wrong corner's
constraints, missing derates and a moved sign-off figure. It takes the final database from `RESULTS` and the sign-off
folder from `SIGNOFF_OUT`, and `make signoff` ends with it. How to use the
views is in `doc/integration.rst`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | reference model and test-case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated test cases, scan shift simulation, four-state check |
| `sdc/` | constraints of the flow and of the func, shift and capture modes |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `scripts/` | floorplan check, macro Liberty preparation, own sign-off scripts |
| `signoff/` | sign-off configuration, limits and open items |
| `runs/` | table of runs and the record of each run that decided something |
