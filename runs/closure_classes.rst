Closing the classes that run F2 left open
=========================================

Run F2 ended in SIGNOFF OPEN with four open classes: slack, clocks,
routing, and the own utilization check. The runs below took the RTL of
commit ``3afbcd5`` through the flow in ``build/s3`` on 8 threads (P7, C6,
G3, R2, E3), and sign-off run F3 judged that database with the
configuration of commit ``97552cc``. Trials that were dropped ran from the
same placement on 4 threads. Flow figures are the flow's own
``report_stage`` with the flow SDC and placement or global-route
parasitics. Sign-off figures are from ``report.json`` of the run named.

Outline and utilization
-----------------------

The core was sized for 1.18 times the scan netlist's cell area, a factor
taken from an early trial. Run R1 grew from 7,042.5 um2 of cells after the
scan swap to 7,863.9 um2 of cells and taps when routed, a factor of 1.12.
``flow/config.mk`` now takes that factor and sizes the core at 52.5%, half
a point over the target, so that the die stays inside its goal of 42,500
to 43,350 um2 after rounding to rows and sites. The floorplan log of P7::

  floorplan: cells 7079.9 um2 after scan swap (scan adds 503.0), macros 13703.7 um2
  floorplan: sizing for 7929.5 um2 of cells when finished, at 52.5%
  floorplan: core 256.770 x 160.380 um, die 261.090 x 164.700 um

.. list-table::
   :header-rows: 1

   * - figure
     - F2
     - F3
   * - core (um)
     - 260.28 x 162.54
     - 256.77 x 160.38
   * - die area (um2)
     - 44,151
     - 43,002 (goal 42,500 to 43,350)
   * - utilization
     - 50.98%
     - 52.50%

Stripe macros
-------------

R1 left one Metal Spacing violation on M4 at 245.71, 122.52 um, where the
net ``g_stripe[0].u_sram.rdata[0]`` passed a pin of ``g_stripe[1]``'s
macro. The two stripe macros abutted, so the pins beside their shared edge
were reached through one spot. They now stand 8 rows (2.16 um) apart
(``STRIPE_GAP_ROWS``), and tapping leaves no row in the gap. Detailed
routing of R2 ended with ``drt: 0 violations left`` in 13 minutes 26
seconds, and F3's routing check found none.

Window projection setup
-----------------------

F2's worst setup path started at ``u_window_fetch.middle_first_select[6]``,
which drove about 1,600 AND terms through a BUFx10 of fanout 32 and a
BUFx12f of fanout 52 (97 ps), ahead of a seven-level MAJ carry chain, and
missed by 29.2 ps at SS. Each of the 16 blend pixels now has its own copy
of the line selects (``select_register``, commit ``3afbcd5``), kept as a
module of its own in synthesis. The carry chain of ``bilinear_tap`` was left
as it is, since the path met once the selects were local. F3 found no setup
miss in any mode or corner: func +14.7 ps at SS, against -29.2 ps in F2. The
bench measured a block interval of 108 cycles before and after the change.
The candidate loop's stage count was not measured by a run: the copies take
the single register's place in the same stage.

Vector link: ready paths
------------------------

Synthesis had folded ``vec_ready`` into an OR2 of fanout 15 and two more
levels, so the setup-critical and hold-critical branches shared one net
and one hold buffer. ``vec_ready`` and ``luma_tready`` now select between
two next states through a kept AO22 for every register bit
(``ready_select``, commit ``3afbcd5``). F3 met setup on every vector link
path (vec_data[14] +52.1 ps at SS), and left func hold at FF 8.4 ps short
on 21 endpoints from ``vec_ready``, with -0.6 ps at TT. The path at FF in
F3's ECO log::

   290.8  290.8   clock network delay (propagated)
     0.0  290.8 v input external delay
    15.4  306.8 v input137/Y (BUFx2_ASAP7_75t_R)
    20.6  327.4 v place8956/Y (BUFx10_ASAP7_75t_R)
    25.5  352.9 v u_vector_out.u_data_select.g_bit[14].u_select/Y (AO22x1_ASAP7_75t_R)
   348.8  348.8   clock network delay (propagated)   (capture)
   -8.6           slack (VIOLATED)

The flow's hold repair pads the register's D pin, which also delays the
inverted branch, and it refused there because the flow's own timing showed
no setup to spare: at global route (G3) the flow read vec_data[14] at about
+3 ps of setup, where sign-off gave +52.1 ps. A delay buffer ahead of the
AO22s' direct inputs (``flow/ready_delay.tcl``) now goes in at global route
where hold still misses its 15 ps margin.

Trials on this class:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - C7 (dropped)
     - late port registers moved up their clock branch, then delay
       buffers to the mean
     - port registers -22.6 to +34.1 ps about the mean at SS, against -16.4
       to +34.2 in C6, because the tree's final slew mend put repeaters
       back above the moved registers; fast hold after repair -6.3 ps
       (C6 +4.9)
   * - G4 (dropped)
     - the delay buffer at repair and at global route, only where the
       flow's setup through the pin paid twice the missing hold
     - hold at FF +11.0 ps at global route, but the flow's setup on
       vec_data fell to -20.8 ps, since two buffers went in series and the
       loaded BUFx4 was far slower at SS than twice its FF delay
   * - RC1
     - the delay buffer at global route only, its setup left to sign-off
       and the ECO stage
     - 32 direct inputs took one BUFx4; in sign-off no path from
       ``vec_ready`` misses hold, and the worst func setup is +10.2 ps at
       SS on ``vec_data[9]`` from ``vec_ready`` (``release.rst``)

The port registers were not brought within 10 ps of the reference: C6's
tree put them 16.4 ps before to 34.2 ps after the mean at SS (estimates),
and sign-off's port-skew check, which allows 47.2 ps, failed on three in
F3 (next section).

Clock-tree slew
---------------

F2 had one clock pin at 62.7 ps at TT, and the tree step had only looked at
register clock pins. Reading every pin of F2's trees at SS with the
extracted parasitics found 82 pins over 60 ps, up to 137.4 ps at buffer and
gate inputs: unit clock gates (ICGx1) driving a long wire to their tree's
first buffer, and the builder's own trunks. The placement estimate read
those trunks higher than the routed wires (183 against 106 ps), so the cause
was the missing check rather than the estimate, and at register pins the
routed slew was within 17% of the estimate at the 99th percentile.

The tree step now mends every input pin of the trees (buffers, gates,
multiplexers, clock pins) to 45 ps at SS on placement estimates, first by a
stronger driver and then by repeaters halfway to a far group, before the
balancing and again after the port registers' delays. C6::

  cts: slew round 0, worst 168.9 ps, 277 tree pins on 31 nets over 45 ps
  cts: slew round 0, upsized 16 drivers, added 45 repeaters
  cts: slew round 1, worst 66.5 ps, 34 tree pins on 5 nets over 45 ps
  cts: slew round 3, worst 44.4 ps, 0 tree pins on 0 nets over 45 ps

Every mode SDC now sets ``set_max_transition 60 -clock_path`` for every
clock, and the own script ``scripts/metrics/clock_tree.py`` reads the slew
at every pin that carries a clock, in each mode at SS, TT and FF with each
corner's parasitics, and fails where a pin is over or no limit is set. F3:
clock slew 58.8 ps at TT (sign-off's figure), and sign-off's electrical
check, which holds the SDC's clock-path limit at every corner, passed.

The repeaters added a stage below part of some trunks. F3's port-skew check
failed on three window_fetch port registers at SS (``span[202]`` at 59.2 ps
after the mean, against 47.2 ps allowed) and one at TT (48.9 ps), all below
a repeater on the span gate's tree. A trial (C8, dropped, from C6's placement on 4
threads) cloned the trunk buffer beside each far group instead, on the same
input net, so that the group keeps its depth. It did not converge: each
clone hung a far load on the parent net, and after six rounds the first
mend still read 181.3 ps, with 34 tree pins over 45 ps; the mend after the
port registers' delays started at 388.4 ps. The run was stopped, and the
repeaters stand.

Margins before routing
----------------------

From G2 to R1 setup at SS fell by 3.7 ps, and F2 left func hold 2.9 ps
short at FF after a 10 ps margin at global route. Repair at the tree and at
global route now uses 10 ps of setup margin and 15 ps of hold margin. From
G3 to F3 the figures moved as follows (the flow's SDC at G3, sign-off's
func mode in F3):

.. list-table::
   :header-rows: 1

   * - figure
     - G3 (flow)
     - E3 (ECO, func mode)
     - F3 (sign-off)
   * - setup at SS (ps)
     - -16.8
     - +14.7
     - +14.7
   * - hold at FF (ps)
     - -8.4
     - -8.6
     - -8.4
   * - shift and capture hold at FF (ps)
     - not separated
     - not timed
     - +0.7

The flow's setup at global route reads well below sign-off's on the port
paths, so the setup margin mostly buys area there. Shift and capture hold
at FF kept only 0.7 ps in F3, less than the 1.5 ps of F2.

ECO on the routed database
--------------------------

The threshold-voltage ECO (``runs/eco.rst``) now runs as a stage between
detailed routing and the fill. On R2 (run E3) it swapped 55 cells and kept
every wire (58,869 nets and 2,778,100 shapes before and after). It cannot
add the 8.6 ps of hold that the vector link lacked in E3, since a flavour
step gives about 3 ps there, and the incremental routing of a new buffer
was not tried. That class is therefore closed upstream, at global route.

Not done or not verified
------------------------

- The crossings check failed in F3 on the static entry for ``test_mode``:
  it matched no crossing on F3's netlist, while the same configuration took
  42 such crossings (``test_mode`` to the unit gates' SE pins) on F2's
  netlist (run F2x, ``--only crossings``). OpenSTA times ``test_mode`` to
  every unit gate's SE pin on F3's database (105.5 ps to ``luma_out``'s
  gate). The cause was not found.
- The candidate loop's length was not measured by a run.
