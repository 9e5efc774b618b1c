Placement of the full design
============================

Runs P2 and P3 took the full RTL through the floorplan, scan-flop swap,
power grid, global placement, scan stitching, repair and detailed
placement, on 8 threads in about 15 minutes.

Run P2
------

The worst paths started at ``test_mode``, which the first flow SDC timed as
an input of ``clk`` at 40% of the period. ``test_mode`` selects the reset
synchronizers' test bypass, so its budget ran into every synchronous reset
and into the reset gating of the stream outputs::

  Startpoint: test_mode (input port clocked by clk)
  Endpoint: reg_ack (output port clocked by reg_clk)
                      750.0  750.0   max_delay
                     -1600.0 -850.0   output external delay
                            -1451.9   slack (VIOLATED)

``test_mode`` and ``scan_en`` are static in every mode, and the
specification requires ``test_clk`` to stop for 10 ns around each change.
The SDC now bounds them by ``set_max_delay`` in func mode with no port
budget, and times them against ``test_clk`` in shift and capture. The
register-to-register paths already met at this placement (worst +17 ps).

Run P3
------

With the corrected SDC the placed design reads::

  stage                    3_3_detail_place
  cells                    52697
  utilization_pct          52.89
  wns_ps                   -178.2
  tns_ps                   -542.0
  global_route_overflow    0

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cause
   * - ``u_seed_load.seed_tready`` flop
     - -178
     - ``seed_tvalid`` (45% budget) passed a 16-bit add, subtract and
       compare before the ready flop
   * - ``vec_valid``, bound from ``rst_n``
     - -151
     - the reset's assertion runs from the west pin through the
       synchronizer's clear, the test bypass and the gate to the east pin
   * - ``u_refiner.u_match_array.distance_previous[14]``
     - -15
     - register to register, before any setup repair

The seed ring's room is now tested on the registered count for both
outcomes of the cycle's accept, so ``seed_tvalid`` only selects the answer
(commit c3a6cf3). The reset path to ``vec_valid`` is left to the placement
of the synchronizer and to repair after the clock tree, where no setup
repair has yet been run. The register paths are left to that repair.

Run P4
------

The clock tree alone took the utilization of P3 from 52.7% to 53.3%, and a
trial with hold repair reached 55.3%, so the floorplan now sizes the core
for 1.18 times the cell area after the scan swap. P4 ran from a clean
clone: 51,411 cells after synthesis, a core of 260.2 x 162.5 um, 49.8% at
placement, which the placement check projects to 52.6% when finished.

The seed path was gone, and the reset gating of the east outputs led::

  Startpoint: rst_n (input port)
  Endpoint: vec_valid (output port clocked by clk)
     2    1.5   19.4   51.8  128.5 v input62/Y (BUFx2_ASAP7_75t_L)
     1    0.7   22.7   74.5  203.1 ^ u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_/QN
     ...
     2   15.8   27.8   56.4  354.3 v place8161/Y (BUFx6f_ASAP7_75t_L)
     1    3.6   28.0   74.9  429.3 v _91424_/Y (AND2x2_ASAP7_75t_R)
                             330.2   data required time
                            -151.2   slack (VIOLATED)

``luma_tvalid`` missed by 142 ps the same way. Both gates hung on the
core's reset tree, which runs from the synchronizer near the west pin. A
second synchronizer of ``rst_n`` now drives only the two east gates. Flat
synthesis merged it with the core's at first (the path still started at
``u_core_reset_sync``), so its module is kept whole in synthesis.

Run P5
------

.. list-table::
   :header-rows: 1

   * - endpoint
     - P4 slack (ps)
     - P5 slack (ps)
   * - ``vec_valid``, bound from ``rst_n``
     - -151
     - -119
   * - ``luma_tvalid``, bound from ``rst_n``
     - -142
     - -4
   * - ``vec_valid``, from the synchronizer's clock
     - -38
     - -22
   * - worst register to register
     - -35
     - -27

The east synchronizer is still placed about 100 um from the east pins, and
the ``rst_n`` pin drives 21 fF of wire before its input buffer. Both are
left to the clock-tree stage's timing repair and to placement guidance for
the synchronizer, which is not written yet. The register paths in
``window_fetch`` and ``interpolator`` miss by up to 27 ps before any setup
repair, which the flow runs only after the clock tree.

The placed WNS of -120 ps is outside the 5% of the period (-47 ps) that the
trial netlist aimed at, and the reset gating of ``vec_valid`` is its cause.

Not run on these databases: hold, the clock tree, routing and every
sign-off check beyond the early one.
