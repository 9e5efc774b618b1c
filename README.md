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

The picture shows the routed block of run RC1 (`make signoff` from a clean
checkout of commit `4b5baaf`): the eight window macros along the north edge
in facing pairs, the two stripe macros at the east end with a gap of 8 rows
between them, and the seed and vector macros on the south side.

**The design is not signed off.** Release 1.0 is commit `4b5baaf`, from
which run RC1 rebuilt every stage from an empty build folder and ran the
whole `signoff` run, every own script and the hand-off views (records in
`runs/release.rst`). Sign-off with the release bars ends in SIGNOFF FAIL,
26 checks passed and three failed. Func hold at FF misses by up to 4.8 ps
on six paths, four from scan inputs to the first flop of their chains and
two from `win_tdata` by 0.1 and 0.2 ps. Three port registers stand up to
59.5 ps from the mean against 47.2 ps. The crossings entry for `test_mode`
matches no crossing. The own clock-tree script fails on five clock pins at
63.3 ps at SS against the modes' 60 ps. Everything else passes, setup in
every mode and corner, routing, DRC, LVS, IR and power among it. What is
open, with its figure and cause, is listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| block interval, four channels, 16 lanes | at most 112 cycles | 108 cycles | RC1 (bench `workload`) |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 51,625 after synthesis; 57,602 in the final database | RC1 |
| setup at SS, 0.63 V, 100 C, all modes | no negative slack | func +10.2 ps, shift and capture +505.3 ps | RC1 |
| hold at SS, TT and FF, all modes | no negative slack | func -4.8 ps at FF (6 endpoints: `scan_in[0,4,8,10]` to their chains' first flops, `win_tdata[45,123]` by 0.2 and 0.1 ps), +0.4 ps at SS, +5.8 ps at TT; shift +1.7 ps and capture +2.0 ps at FF (missed) | RC1 |
| static IR, each rail, 1.25 times peak | 3% (18.9 mV) | functional 8.02 mV (1.27%) at the workload's 58.78 mW, against 2.4%; shift mode in `runs/release.rst` | RC1, own script |
| SLVT share of cells | at most 32% | 11.01% | own script, RC1 |
| hold buffer area | under 10% of cell area | 4.17% (4,434 buffers) | own script, RC1 |
| utilization | 52% within one point | 52.50% | own script, RC1 |
| outline | die 42,500 to 43,350 um2 at 1.6:1 | core 256.77 x 160.38 um (1.601:1), die 261.09 x 164.70 um, 43,002 um2 | RC1 |
| scan chains | 16, four per phase, within 5% | 16 chains of 431 to 432 flops (0.23%); each shifts 432 bits on its own phase in the final netlist | own scripts, RC1 |
| port budgets (win, seed, luma, vec, reg) | 40, 45, 50, 65, 40% outside | met in every mode but the hold path above | RC1 |
| port-register skew | within 5% of the period (47.2 ps) | 59.5 ps at SS, 49.3 ps at TT on three window_fetch registers (missed) | RC1 |
| memory BIST | expected signature | bench `bist` passes on the final netlist | RC1 (gatesim) |
| clock-pin slew | 60 ps at the typical corner | 59.5 ps | RC1 |
| clock-path slew, every tree pin | 60 ps at every corner (mode constraints) | 63.3 ps at five pins at SS (missed); within at TT and FF | own script, RC1 |
| routing, DRC, LVS | clean | 0 routing violations; DRC and LVS pass | RC1 |

**Release 1.0** is commit `4b5baaf`. The commits after it add records only
(`runs/`, `doc/`, this README and `signoff/pending`) and change no file
that the flow or the constraints read, so `git checkout 4b5baaf && make signoff` rebuilds the
released database.

**RTL freeze:** the RTL is frozen at commit `3afbcd5` (see the
specification's section on the RTL freeze, which gives the two changes
after the first freeze at `dc995d0` and their reasons). Coverage runs in CI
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
