Closing what release candidate RC3 left open
============================================

Release candidate RC3 (``closure_rc2.rst``, ``release.rst``) ended with
one open class: func hold at SS and FF on two scan-input paths, ``scan_in[6]``
to chain 6's first register (-1.4 ps at FF) and ``scan_in[0]``. This record
gives the cause measured for it, the change, run RC4, the one miss that RC4
showed in its place, the ECO change that closes it, and run RC5.

Diagnosis D1: where 30 ps of scan-input hold go
-----------------------------------------------

RC3's databases were read again in OpenROAD sessions on 4 threads, at the
fast corner, for the path from ``scan_in[6]`` through the one hold buffer
that global route added (``hold13499``) to
``u_refiner.u_window_fetch.g_history[1].middle[87]`` (SI):

.. list-table::
   :header-rows: 1

   * - database and constraints
     - port net
     - data path (port, buffer, wire)
     - capture clock after the reference
     - hold slack
   * - global route, flow SDC, global-route parasitics
     - 16.8 fF
     - 21.6 + 37.9 + 10.2 = 69.7 ps
     - 33.2 ps
     - +26.7 ps
   * - routed, flow SDC, extracted parasitics
     - 9.3 fF
     - 13.6 + 30.1 + 7.3 = 51.0 ps
     - 29.1 ps
     - +11.9 ps
   * - routed, func constraints, extracted parasitics (as the ECO stage)
     - 9.4 fF
     - 13.7 + 30.2 + 7.4 = 51.3 ps
     - 44.4 ps
     - -3.0 ps
   * - sign-off, func, FF
     -
     -
     -
     - -1.4 ps

Two steps lose the slack. The estimate of the long net from the pin reads
about twice the routed capacitance (14.8 ps). The func constraints count
the port budget from another reference register than the flow's SDC
(``g_vertical[1].stack[99]`` against ``window_write_data[100]``), and the
capture clock arrives 15 ps later against it (14.9 ps). Global route
repairs hold to a 15 ps margin, so a path can leave it at +15 ps and reach
sign-off 30 ps lower. On the ECO's reading, ``scan_in[0]`` stood at
-2.9 ps, ``scan_in[12]`` at +1.2 ps, ``scan_in[8]`` at +3.1 ps and
``scan_in[15]`` at +4.3 ps.

Fix (commit ``3e2836d``): in the flow SDC the scan inputs take a minimum
input delay of -25 ps against ``clk`` (the mode constraints keep 0), so
that the flow's hold repair leaves them about 10 ps at sign-off. Only hold
repair reads minimum delays, and the scan inputs' setup budget leaves
hundreds of ps. On RC3's global-route database the new constraint read
the path at +1.7 ps, so the repair now pads it. Trial T5 (10 ps,
``closure_rc2.rst``) changed nothing because the global-route reading
(+26.7 ps) stayed above the margin.

Run RC4
-------

``make signoff RUN=RC4`` in a fresh clone of commit ``3e2836d`` with
``build/`` pointing at an empty folder, 8 threads, one commit from start to
end. Every stage to the tree step gave RC3's figures. Global route's hold
repair started from -12.3 ps on the same path (with the 25 ps) and left it
at +15.0 ps with two hold buffers (+40 ps without the 25 ps).

::

  SIGNOFF OPEN dieppe (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Func hold passes at every corner (SS +5.2 ps on ``scan_in[14]``, TT
+10.3 ps, FF +2.2 ps on ``win_tvalid``). Setup, func SS +7.2 ps
(``g_history[1].middle[21]`` to ``projection_next[44]``). The one miss:
shift and capture hold at FF, -0.06 ps, ``reg_wdata[1]`` to
``u_reg_port.held_data[1]`` (D), 1 of 15,312 endpoints. Port skew 35.8 ps
at SS, 24.0 ps at TT, 18.3 ps at FF (limit 47.2 ps); clock-pin slew at TT
43.9 ps; IR 8.01 mV (1.27%) at 58.85 mW; utilization 52.52%; cells
51,499 after synthesis, 57,698 placed; every own script passed.

The miss is a port path of the register domain, which func times against
``reg_clk`` with thousands of ps of setup, and the ECO stage timed func
alone, so it could not see it.

Trial T6: an ECO run for each mode
----------------------------------

The ECO stage now runs three times on the routed database, each run on the
database that the one before wrote: func (slews, setup and hold, as
before), shift and capture (hold, and setup where a hold swap costs it).

A first form loaded both corners in the shift run, as func does. It read
-258.3 ps of shift hold at FF (TNS -59,448 ps) where sign-off had read
-0.06 ps, and began swapping cells on paths that sign-off passes. Two
things depend on the corners in the session: the registers' mean clock
arrival, from which each port's budget counts (the shift run took
``u_clock_reset.u_core_reset_sync.stage1`` as the reference for
``test_clk``), and the latency of a generated clock, which mixes the
corners (the sign-off tool's notes on closing say so); the shift and
capture clocks are generated clocks on the phase gates, and the shift run
read ``shift_clk0``'s source latency at 342.7 ps at the fast corner. The
two were not measured apart. Loaded as sign-off times each corner, the
fast corner alone with propagated clocks and on-chip variation, the same
database read -0.06 ps on the same path, and the path was sign-off's to
the picosecond (7886.3 required, 7886.2 arrival, clock reconvergence
pessimism -10.4 ps).

The stage as committed (``c67c44f``): shift and capture load the fast corner
alone; a hold swap there is kept only where the cell keeps 20 ps of the
func setup slack that the func run writes for every cell that a swap could
slow (18,560 cells). On RC4's routed database (trial folder, 4 threads):

::

  eco: mode shift, read 5_3_eco_func.odb with 5_2_route.spef and dieppe_shift.sdc at corners fast
  eco: before  fast setup   873.8 ps tns      0.0 ps  hold    -0.1 ps tns    -0.1 ps
  eco: hold  input57                                  BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R  setup 5867.5 -> 5865.2 ps  hold -0.1 -> 2.0 ps
  eco: round 1, 0 setup swaps, 13 hold swaps
  eco: after   fast setup   873.8 ps tns      0.0 ps  hold     2.0 ps tns     0.0 ps
  eco: mode capture, read 5_3_eco_shift.odb with 5_2_route.spef and dieppe_capture.sdc at corners fast
  eco: after   fast setup   701.2 ps tns      0.0 ps  hold     2.0 ps tns     0.0 ps

The 13 swaps are the input buffers of ``reg_wdata`` (L to R), whose func
setup slack is over 2 ns. After the finish stage, ``signoff run --only
slack`` on that database passed 72 of 73 items; the 73rd was the pending
row for slack, with nothing left to fail under it (hold 2.0 ps, setup
7.2 ps). The row was removed (commit ``b48d68d``).

Run RC5
-------

``make signoff RUN=RC5`` in a fresh clone of commit ``b48d68d`` with
``build/`` pointing at an empty folder, 8 threads, one commit from start
to end (``release.rst``). Every stage up to detailed routing gave RC4's
figures to the last digit. The func ECO run made RC4's two swaps, the
shift run the 13 input-buffer swaps of trial T6, the capture run none.

::

  SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - RC3
     - RC4
     - RC5
   * - hold, func SS / TT / FF
     - -1.0 / +1.0 / -1.4 ps
     - +5.2 / +10.3 / +2.2 ps
     - +5.2 / +10.3 / +2.2 ps
   * - hold, shift and capture FF
     - +1.7 ps
     - -0.06 ps
     - +2.0 ps
   * - setup, func SS
     - +12.5 ps
     - +7.2 ps
     - +7.2 ps
   * - port-register skew at SS
     - 36.4 ps
     - 35.8 ps
     - 35.8 ps

Open weaknesses
---------------

- The flow's stages load both corners, so their port budgets count from
  other reference registers than the mode constraints at sign-off (D1:
  15 ps on the scan-input path). The scan inputs carry a 25 ps margin for
  it and the ECO's shift and capture runs time as sign-off does; the
  func ECO run and the flow's repair stages still load both corners.
- The ECO's shift and capture runs time the fast corner alone; their
  hold at SS and TT is left to sign-off (RC4: shift and capture hold
  +21.2 ps at SS, +10.2 ps at TT).
- The tree step's push guard compares each move with the state before it
  (``closure_rc2.rst``).
