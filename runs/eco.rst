ECO on the routed database
==========================

The ECO stage takes R1's routed database (``5_2_route.odb``, the database
that sign-off run F2 judged) and repairs setup and hold by swapping cell
masters only. The swaps must keep every wire, so each swap must keep the
cell's outline and pin shapes. ``closure.rst`` records four earlier forms
that failed on this database. Each of them needed a global route in the
session, or new wires.

Footprints of the ASAP7 flavours
--------------------------------

``scripts/eco/flavor_footprints.py`` compares the three threshold-voltage
LEFs of the kit cell by cell. It compares the SIZE, every pin's shapes and
the metal obstructions, and leaves out the implant layers::

  flavours: 212 cells in all three, 0 differ in size, pin shapes or metal obstructions
    BUFx4            SIZE 0.378 BY 0.27, pins A VDD VSS Y: L, R and SL identical
    DFFHQNx1         SIZE 1.08 BY 0.27, pins CLK D QN VDD VSS: L, R and SL identical
    AO21x1           SIZE 0.324 BY 0.27, pins A1 A2 B VDD VSS Y: L, R and SL identical
    NAND2xp5         SIZE 0.216 BY 0.27, pins A B VDD VSS Y: L, R and SL identical
  strengths: 47 functions with more than one drive strength, 5 groups of strengths with one footprint
    same footprint: CKINVDCx10 CKINVDCx6p67
    same footprint: CKINVDCx11 CKINVDCx12
    same footprint: CKINVDCx14 CKINVDCx9p33
    same footprint: CKINVDCx5p33 CKINVDCx8
    same footprint: INVxp33 INVxp67

A swap between L, R and SL therefore needs no new wire. Drive strengths of
one function share no footprint, except the CKINVDC pairs, which the design
does not use, and the xp33 and xp67 inverters, which the flow bars. Sizing
within a footprint has no candidate here, so the stage swaps flavours only.

How the stage works
-------------------

You run it with ``make eco``, once ``flow/eco.mk`` is included. It writes
``5_3_eco.odb`` from ``5_2_route.odb`` in two OpenROAD sessions on 4
threads:

1. ``flow/eco_parasitics.tcl`` extracts the routed wires with the kit's
   rules (``rcx_patterns.rules``, as the finish stage does) and writes
   ``5_2_route.spef``. It never writes the database, because extraction
   rewrites the wires that it reads. In a trial session on R1's database
   the wire shapes went from 2,765,596 before ``extract_parasitics`` to
   510,861 after it, on the same 58,425 nets.
2. ``flow/eco.tcl`` reads the database, that SPEF and the func mode SDC at
   the slow and fast corners, in sign-off's order (parasitics ahead of the
   constraints). The flow SDC leaves ``test_mode`` and ``scan_en`` free and
   shows hold misses at both corners (-19.5 ps SS, -13.2 ps FF on R1) that
   no sign-off mode has, so the stage times the func mode, which is where
   F2 missed. Neither ``global_route`` nor any resizer command runs in the
   session.

Each round has a setup pass and a hold pass. The setup pass walks the
endpoints below a 2 ps margin at SS and speeds up one flavour step
(R to L, L to SL) the cell of largest stage delay on each endpoint's worst
path, until the endpoint meets the margin. A swap is kept only if the
paths through the cell gain setup slack and its hold slack, over both
corners, stays at 2 ps or no worse than before. The hold pass slows a cell
on each failing hold path by one step (SL to L, L to R), starting with the
cell that has the most setup slack. Where that costs the setup margin, the
setup pass runs again with that cell held, and the set is kept only if the
margin, the hold gain and the worst setup slack all hold. Flip-flops, clock
gates, macros and clock nets are never swapped. The rounds stop when one
changes nothing, or after four. The stage ends normally with any misses
left, and prints them.

The stage stops with an error in two cases:

- ``FLW-0803``, before a swap, if the two masters differ in outline, pin
  shapes or routing obstructions;
- ``FLW-0801`` or ``FLW-0802``, before the database is written, if a signal
  net with two or more terminals has no wire, or if the count of routed
  nets, wire shapes or wire entries differs from the census taken when the
  database was read.

Both checks were seen to fail on bad input. ``check_footprint`` stopped on
``BUFx4_ASAP7_75t_L`` against ``BUFx2_ASAP7_75t_L`` and passed the
flavour pairs above. A copy of R1's database with the wire of ``_07683_``
destroyed (the net that E1 lost first) stopped the stage::

  eco: wires before 58424 nets, 2765583 shapes; after 58424 nets, 2765583 shapes; 1 unrouted
  [ERROR FLW-0801] 1 signal nets have no wire, _07683_

Run E2 on R1
------------

E2 is the stage at commit ``26e882d`` on R1's database. It took 2 minutes
40 seconds, extraction included::

  eco: before  slow setup   -29.2 ps tns   -335.6 ps  hold     1.8 ps tns     0.0 ps
  eco: before  fast setup   128.5 ps tns      0.0 ps  hold    -2.3 ps tns    -9.6 ps
  eco: setup _55507_   AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L  setup -29.2 -> -16.5 ps  hold 127.8 -> 124.9 ps
  ...
  eco: hold  _85526_   OR2x2_ASAP7_75t_SL -> OR2x2_ASAP7_75t_L  setup 2.0 -> -9.6 ps  hold -2.1 -> 1.1 ps
  eco: after 9 setup swaps, setup 2.9 ps, hold 1.1 ps through _85526_
  eco: round 1, 38 setup swaps, 10 hold swaps
  eco: round 2, 0 setup swaps, 0 hold swaps
  eco: 46 cells changed master
  eco: wires before 58425 nets, 2765596 shapes; after 58425 nets, 2765596 shapes; 0 unrouted
  eco: after   slow setup     2.3 ps tns      0.0 ps  hold     1.8 ps tns     0.0 ps
  eco: after   fast setup   130.8 ps tns      0.0 ps  hold     1.1 ps tns     0.0 ps

Of the 46 swaps, 33 were R to L, 10 L to SL, 2 R to SL (over two steps)
and 1 SL to L. ``_85526_`` is the OR2 on the short branch from
``vec_ready`` to ``vector_out``'s output register (``closure.rst``, run
C5). Slowing it fixed the hold miss, and nine swaps on the long branch won
back the setup that it cost. The SLVT share went from 11.2% to 11.5% of
cells. The last figures are timed after reading the SPEF again, so no
swapped cell's nets lost their parasitics in the timer.

The finish stage (``flow/finish.tcl``) then ran on the E2 database in a
folder of its own, and sign-off's timing, routing and frozen checks on
that final database, with a copy of ``signoff/dieppe.toml`` whose
``[files]`` name that database and whose ``[frozen]`` table names R1's
database as the start.

.. list-table::
   :header-rows: 1

   * - figure
     - F2 (sign-off of R1)
     - E2, own STA (func)
     - E2, sign-off
   * - func setup WNS at SS (ps)
     - -29.2
     - +2.3
     - +2.3
   * - func setup TNS at SS (ps)
     - -335
     - 0.0
     - 0
   * - func hold WNS at FF (ps)
     - -2.9
     - +1.1
     - +0.4
   * - func hold WNS at SS (ps)
     - +1.8
     - +1.8
     - +1.8
   * - shift hold WNS at FF (ps)
     - +1.5
     - not timed
     - +1.5
   * - capture hold WNS at FF (ps)
     - +1.5
     - not timed
     - +1.5
   * - signal nets open
     - 0 of 58,443
     - 0 without a wire
     - 0 of 58,443
   * - wire length (um)
     - 518,489.182
     -
     - 518,489.182

Sign-off's lines on the E2 database (``--only timing,routing``, then
``--only frozen``)::

  slack pass setup/func/SS 0.002264 ns (at least 0), u_refiner.u_window_fetch.middle_first_select[6]$_SDFF_PN0_/QN to u_refiner.u_window_fetch.projection_next[76]$_DFF_P_/D
  slack pass hold/func/FF 0.000448 ns (at least 0), vec_ready to u_vector_out.vec_data[28]$_DFFE_PP_/D
  slack pass hold/shift/FF 0.001542 ns (at least 0), u_mbist.g_macro[11].misr[7]$_SDFF_PP1_/QN to u_refiner.u_match_array.cost_previous[2]$_DFFE_PP_/SI
  slack fail pending/* nothing fails under the pending row dieppe:slack: remove the row
  routing pass opens 0 of 58443 signal nets open
  PASS  frozen       24 of 24 items passed
  figures: cells_resized 46, cells_moved 0, cells_added 0, nets_rerouted 0

All 72 slack items pass in every mode at every corner. The slack check
fails only on its pending row, which must go once the ECO is in the build.
The routing check still finds R1's one Metal Spacing violation on M4, and
the clocks check the one clock pin at 62.7 ps at TT. Both are listed in
signoff/pending and were there before the ECO. The frozen check compared
the final database with R1's: no wire or via on V0 to V9 and M1 to M9
changed, no cell moved, and the logic is unchanged apart from the 46
swaps. Its start was R1's database with the one clashing net renamed, as
the finish stage renames it, since sign-off's netlist reader refused the
original (``Cannot add cell `\reset_gate__78325_' because a signal with the
same name was already created``).

What failed or went unchecked
-----------------------------

- Hold at FF in func mode is +0.4 ps at sign-off, 0.7 ps below the stage's
  own +1.1 ps. The stage aims at a 2 ps hold margin and could not reach it
  on the ``vec_ready`` paths without losing the setup margin.

- The stage times only the func mode. Shift and capture were judged by
  sign-off alone, and kept their +1.5 ps of hold at FF.
- DRC, LVS, antennas and the rest of sign-off were not run on the E2
  database, and no GDS was streamed from it.
- The first version crashed in the timer (``Signal 11``, in
  ``sta::Path::vertex`` under ``Properties::getProperty(PathEnd*)``): it
  kept the endpoints of a path search across swaps, and each timing
  update frees them. The stage now keeps only the endpoints' names.
- ``find_timing_paths -to`` returns one path for each path group, the
  first group first. The first version took that path, which for
  ``u_seed_load.accepted_count[14]`` was the reset path from ``rst_n``
  (3,267 ps of slack), and so left that endpoint at -18.4 ps. The stage
  now takes the worst of the paths returned.
- No hold buffer was needed, so incremental routing of new cells was not
  tried.
- The stage's figures differ from sign-off's by up to 0.7 ps (func FF hold
  -2.3 ps against -2.9 ps before the swaps, +1.1 ps against +0.4 ps
  after). Its extraction sets no via resistance, as the finish stage sets
  none. Setup at SS agreed to 0.1 ps.
- ``flow/finish.tcl`` reads ``5_2_route.odb``. To take the ECO into the
  build, it must read ``5_3_eco.odb`` instead, and the 6_final digest must
  name that database.
