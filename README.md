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

![Placed layout](doc/images/dieppe_placed.png)

The picture shows the placed block: the eight window macros along the north
edge in facing pairs, the two stripe macros at the east end, and the seed
and vector macros on the south side.

**The design is not signed off.** No detailed-routed layout exists yet. The table gives each target of the
specification against the latest measured figure and the run that gave it
(runs are listed in `runs/README.rst`).

| target | specification | measured | run |
|---|---|---|---|
| block interval, four channels, 16 lanes | at most 112 cycles | 108 cycles | bench `workload`, commit 8fa2721 |
| cells (planned 50,000, ceiling 100,000) | at most 100,000 | 50,799 after synthesis | P5 |
| setup at SS, 0.63 V, 100 C, all modes | no negative slack | -120 ps at placement (ideal clocks, flow SDC); -423 ps after the clock tree and repair, on a scan link that the flow SDC times as a crossing | P5, C2 |
| hold at SS and FF, all modes | no negative slack | -52 ps (SS), -34 ps (FF) after repair, flow SDC | C2 |
| static IR, each rail, 1.25 times peak | 3% (18.9 mV) | shift mode 6.3 mV on a trial database taken to global route; functional not measured | own script, not a final run |
| SLVT share of cells | at most 32% | 10.7% at placement | P5 |
| hold buffer area | under 10% of cell area | 2.33% after repair | C2 |
| utilization | 52% | 49.9% at placement, sized for 52% when finished | P5 |
| aspect ratio | 1.6:1 | 1.601:1 (core 260.2 x 162.5 um in P4) | P4 |
| scan chains | 16, four per phase, within 5% | 16 chains of 423 to 424 flops | P5 |
| port budgets (win, seed, luma, vec, reg) | 40, 45, 50, 65, 40% outside | constrained in every mode; `vec_valid`'s reset gating misses by 119 ps at placement | P5 |
| memory BIST | expected signature | all 13 signatures as expected (RTL) | bench `bist` |
| routing, DRC, LVS, extracted timing | clean | global route without overflow; detailed routing, DRC, LVS and extraction not yet run | G1 |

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

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
full sign-off and the project's own checks.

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
