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

The picture shows the routed block (run R1, filled in the final database):
the eight window macros along the north edge in facing pairs, the two
stripe macros at the east end, and the seed and vector macros on the south
side.

**The design is not signed off.** The whole `signoff` run on the routed GDS
(run F2, recorded in `runs/signoff.rst`) ends in SIGNOFF OPEN: setup and
hold slack, one clock pin's slew and one routing violation stand open.
The table gives each target of the specification against the figure that
the run named measured (runs are listed in `runs/README.rst`; own scripts
are named as such).

| target | specification | measured | run |
|---|---|---|---|
| block interval, four channels, 16 lanes | at most 112 cycles | 108 cycles | F2 (bench `workload`) |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 51,479 after synthesis; 57,176 in the final database | F2, R1 |
| setup at SS, 0.63 V, 100 C, all modes | no negative slack | func -29.2 ps (23 endpoints: `window_fetch.projection_next`, and `vector_out`'s output register from `vec_ready`); shift and capture met | F2 |
| hold at SS and FF, all modes | no negative slack | func -2.9 ps at FF (7 endpoints, `vec_ready` to `vector_out`'s output register); shift and capture met | F2 |
| static IR, each rail, 1.25 times peak | 3% (18.9 mV) | functional 8.38 mV (1.33%) at the workload's 58.9 mW, against 2.4%; shift mode in `runs/signoff.rst` | F1, own script |
| SLVT share of cells | at most 32% | 11.45% | own script on the final database |
| hold buffer area | under 10% of cell area | 3.00% (3,158 buffers) | own script on the final database |
| utilization | 52% | 50.98%, outside the one-point tolerance (missed) | own script on the final database |
| aspect ratio | 1.6:1 | core 260.28 x 162.54 um (1.601:1), die 264.60 x 166.86 um | R1 |
| scan chains | 16, four per phase, within 5% | 16 chains of 423 to 424 flops; each shifts 424 bits on its own phase in the final netlist | own scripts on the final netlist |
| port budgets (win, seed, luma, vec, reg) | 40, 45, 50, 65, 40% outside | met in every mode but the paths in the setup and hold rows | F2 |
| memory BIST | expected signature | bench `bist` passes on the final netlist | F2 (gatesim) |
| clock-pin slew | 60 ps at the typical corner | 62.7 ps at one pin (`window_fetch.read_rotation[6]`), the other 6,787 within | F2 |
| routing, DRC, LVS | clean | one Metal Spacing violation on M4 at a stripe macro's pin; DRC and LVS pass | F2 |

What is open, with figures, is listed in `signoff/pending`.

**RTL freeze:** the RTL is frozen at commit `dc995d0` (see the
specification's section on the RTL freeze). Coverage runs in CI from that
commit on.


## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy. `.ci/run` installs what the machine lacks.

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

`make signoff` rebuilds every stage from a clean checkout to GDS (about an
hour and a half on 8 threads, sign-off and own checks included), runs the full sign-off and the project's own checks,
and fails at the end if any of them failed: today the utilization check
does (50.98% against 52%, listed in `signoff/pending`). `signoff` itself
ends in SIGNOFF OPEN while the open checks stay listed there.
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
