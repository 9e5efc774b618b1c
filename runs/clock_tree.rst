First clock tree and timing repair
==================================

Run C1 is the first pass of the project's clock-tree stage and of one
round of setup and hold repair at the slow and fast corners, on the flow
SDC. The tree figures below come from the tree on the P3 placement, and the
repair figures from the tree and repair on the growth-sized floorplan of
P4. Neither is a finished run.

Clock tree
----------

The tree builder ran on each of the four phase nets behind the phase gates.
At the slow corner the phases arrived at 566 to 574 ps with 42 to 86 ps of
skew within a phase, and at the fast corner at 315 to 320 ps::

  slow_phase0_latency_ps   566.3
  slow_phase0_skew_ps      86.3
  fast_phase0_latency_ps   315.3
  clock_slew_slow_ps       123.7
  clock_slew_over          69

69 of the 6,797 clock pins had more than 60 ps of slew at the slow corner.
The sign-off limit of 60 ps applies at the typical corner, which this run
did not measure.

Repair
------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - slow setup WNS (ps), P3 floorplan after the tree
     - -690
     - -391
   * - slow hold WNS (ps)
     - -696
     - -77
   * - fast setup WNS (ps)
     - -272
     - -52
   * - fast hold WNS (ps)
     - -399
     - -51
   * - hold buffers
     -
     - 2,887 (2.75% of the cell area)
   * - utilization
     - 53.2% (P3 floorplan)
     - 50.9% (P4 floorplan)

The setup repair stopped on ``u_reg_port.reg_rdata[13]/SI``, a scan link
from a core register of phase 3 into a register of the register domain.
The flow SDC leaves ``scan_en`` free, so it times that link as a crossing
from ``clk`` to ``reg_clk`` under the 750 ps bound of the crossings, although
it is used only in shift, where both registers run on phase 3 of
``test_clk``. The sign-off func SDC holds the scan enables at 0 and does
not time it. The flow SDC must exempt the scan links from the crossing
bound, with that reason, before the next run.

The reset gating path to ``vec_valid`` was at -32 ps after repair, on the
RTL before the east synchronizer.

Run C2
------

C2 repeated the tree and the repair on the P5 placement, with the east
reset synchronizer. The tree improved the clock-pin slew (5 pins over 60 ps
at the slow corner, worst 91 ps), but phase 0 still has 122 ps of skew,
against 38 to 58 ps on the other phases::

  slow_phase0_latency_ps   620.3
  slow_phase0_skew_ps      122.3
  slow_phase1_skew_ps      38.1

.. list-table::
   :header-rows: 1

   * - figure
     - C1
     - C2
   * - slow setup WNS (ps)
     - -391
     - -423
   * - slow hold WNS (ps)
     - -77
     - -52
   * - fast hold WNS (ps)
     - -51
     - -34
   * - hold buffers (share of cell area)
     - 2.75%
     - 2.33%

Setup repair again stopped on a scan link into the register domain, now
``u_reg_port.reg_ack/SI``, for the reason given under C1, and the global
route stage that followed kept working on it (-448 ps). The scan links
between the two functional clocks need their exception in the flow SDC
before the next run.

Run G1 took C2 through global routing with no overflow::

  stage                    5_1_global_route
  wns_ps                   -447.9
  global_route_overflow    0
  slow_hold_wns_ps         -41.8
  fast_hold_wns_ps         -33.3

The setup figure is still the scan link into ``u_reg_port.reg_ack``. The
flow SDC now keeps the scan links between the domains out of the crossing
bounds (commit 774914a), so the next run starts again from the floorplan.
Detailed routing of G1 had started but not finished when this record was
written.

Apart from the scan link, the paths that remain after C2 and G1 are the
reset gating of ``vec_valid`` (-4.9 ps after repair, -10.9 ps at global
route, now on its own buffer branch with the input and output buffers moved
onto their pins) and register paths in ``seed_load`` and ``vector_out``
(-66.6 ps after repair at ``u_seed_load.accepted_count[15]``, -68.4 ps at
global route at ``u_vector_out.vec_data[25]``). The slow-corner latency of
about 620 ps comes partly from the unbuffered ``clk`` pin to the root
multiplexer (68 ps), the multiplexer itself, which synthesis maps to an
AO21x1 (87 ps), and 103 latency-balancing buffers. The SRAM clocks arrive
51 to 115 ps early at the slow corner, against the 50 ps aimed at.

Not run: detailed routing to the end, extraction and every sign-off check
on a routed design.
