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

The picture shows the routed block of run RC3 (`make signoff` from a
clean clone, see below): the eight window macros along the north edge in
facing pairs, the two stripe macros at the east end with a gap of 8 rows
between them, and the seed and vector macros on the south side.

**The design is not signed off.** The latest release candidate, run RC3,
rebuilt every stage from an empty build folder and ran the whole `signoff`
run, every own script and the hand-off views (records in
`runs/closure_rc2.rst` and `runs/release.rst`). Its clone began at commit
`a241adc` and was fast-forwarded to `962ed47`, which changes only the ECO
stage's script, before that stage ran. One class stays open: func hold
misses by 1.0 ps at SS and 1.4 ps at FF on two endpoints, from `scan_in[6]`
to the first register of chain 6. Every other check passes in RC3: setup in
every mode and corner, port-register skew, clock slew, crossings,
electrical, routing, DRC, LVS, IR and power, and every own script. The
record check compared RC3 with RC1's record. A `--record` run then wrote
RC3's figures to `runs/signoff.csv` (SIGNOFF OPEN, 27 passed, slack open),
and the `--release` run ended in SIGNOFF FAIL with 28 checks passed and
slack failed (`runs/release.rst`). What is open, with its figure and
cause, is listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| block interval, four channels, 16 lanes | at most 112 cycles | 108 cycles | RC3 (bench `workload`) |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 51,499 after synthesis; 57,671 placed in the final database | RC3 |
| setup at SS, 0.63 V, 100 C, all modes | no negative slack | func +12.5 ps, shift and capture +446.4 ps | RC3 |
| hold at SS, TT and FF, all modes | no negative slack | func -1.0 ps at SS and -1.4 ps at FF (missed: `scan_in[6]` to chain 6's first register, 2 endpoints), +1.0 ps at TT; shift and capture +1.7 ps at FF | RC3 |
| static IR, each rail, 1.25 times peak | 3% (18.9 mV) | functional 8.02 mV (1.27%) at the workload's 58.86 mW, against 2.4%; shift mode in `runs/release.rst` | RC3 |
| SLVT share of cells | at most 32% | 11.20% | own script, RC3 |
| hold buffer area | under 10% of cell area | 4.21% (4,474 buffers) | own script, RC3 |
| utilization | 52% within one point | 52.52% | RC3 |
| outline | die 42,500 to 43,350 um2 at 1.6:1 | core 256.77 x 160.38 um (1.601:1), die 261.09 x 164.70 um, 42,984 um2 | RC3 |
| scan chains | 16, four per phase, within 5% | 16 chains of 431 to 432 flops (0.23%); each shifts 432 bits on its own phase in the final netlist | own scripts, RC3 |
| port budgets (win, seed, luma, vec, reg) | 40, 45, 50, 65, 40% outside | met in every mode but the hold path above | RC3 |
| port-register skew | within 5% of the period (47.2 ps) | 36.4 ps at SS, 24.5 ps at TT, 18.6 ps at FF | RC3 |
| memory BIST | expected signature | bench `bist` passes on the final netlist | RC3 (gatesim) |
| clock-pin slew | 60 ps at the typical corner | 43.8 ps | RC3 |
| clock-path slew, every tree pin | 60 ps at every corner (mode constraints) | 59.2 ps at SS, the worst corner | own script, RC3 |
| routing, DRC, LVS | clean | 0 routing violations; DRC and LVS pass | RC3 |

**Release 1.0** is commit `4b5baaf` (run RC1, `runs/release.rst`), the
last release; RC3 is a release candidate, not a release, since it is not
a clean run of one commit and the block is not signed off.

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
threshold-voltage ECO on the routed database, runs the full sign-off and
the project's own checks, writes the hand-off views, and fails at the end
if any of them failed. Run RC1 took 97 minutes on 8 threads from an
empty build folder. Sign-off compares its figures with `runs/signoff.csv`,
which `signoff run signoff/dieppe.toml --record` writes, so a run whose
figures moved by more than 2% fails the record check until they are
recorded.
`scripts/signoff_excerpts.py` writes the worst setup and hold path of each
mode from a sign-off run's timing folder.

`make handoff` writes the views for chip integration into `build/handoff/`
(GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, flat SDC for each mode,
scan chains and both IR reports), reads them back and lists them in
`manifest.tsv`. It takes the final database from `RESULTS` and the sign-off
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
