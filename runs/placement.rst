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

Not run on these databases: hold, clock tree, routing and every sign-off
check beyond the early one.
