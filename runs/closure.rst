Timing closure to the routed design
===================================

Runs P6, C3 to C5 and G2 took the RTL of commit ``dc995d0`` (frozen)
through placement, the clock tree, repair and global routing, on 8 threads.
Each figure below is the flow's own report (``report_stage``) from the log
of the run named, with the flow SDC at the slow (SS) and fast (FF) corners
and placement or global-route parasitics. None is a sign-off figure.

Run P6: placement of the frozen RTL
-----------------------------------

``seed_load`` now takes its accepted count's increment from the register
and selects it with ``accept`` (commit ``dc995d0``). In C2 the
``seed_tvalid`` input reached the count through a carry chain of nine OR
gates and missed the seed port budget by 44 ps after repair. Placement of
the new netlist::

  stage                    3_3_detail_place
  cells                    52610
  cell_area_um2            7190.8
  utilization_pct          49.81
  slvt_pct                 11.2
  wns_ps                   -134.4
  tns_ps                   -160.3
  global_route_overflow    0

TNS fell from -464.6 ps (P5) to -160.3 ps. The worst path is still the
reset gating of ``vec_valid``, which placement does not repair.

Where the port paths lose their time
------------------------------------

After C2, the paths from ``vec_ready`` to ``vector_out``'s output register
read (slow corner, C2 database)::

                        722.0  722.0   clock network delay (propagated)
                        613.2 1335.2 ^ input external delay
     1   15.2   68.2   43.1 1378.3 ^ vec_ready (in)
     ...
                        602.5 1545.9   clock network delay (propagated)
                              -44.7   slack (VIOLATED)

The input delay counts from the register nearest the mean arrival, timed
late (722 ps), and the capture register is timed early (603 ps). With the
specification's 5% derate on both, about 65 ps of the 330 ps inside go to
the derate of the clock latency, and the rest of the gap was the latency
itself. The port registers themselves were no more than 25 ps early and 39
ps late against the mean (measured with the same mean as the port budgets).
So the tree was made shorter, not skewed:

- the clk port's own driver reached the root multiplexer over a long wire
  (85 ps) and the multiplexer, an AO21x1, switched with 100 ps of slew:
  each clock port now has a BUFx12f on its pin and each root multiplexer
  the x2 drive;
- the phase gates, ICGx1 with 62 to 74 ps of slew, are ICGx3;
- the vec_ready input buffer stood some 60 um from its pin: every data
  input's buffer now moves onto its pin before repair.

A trial placed the core root multiplexer beside the ``clk`` pin, but the
tree builder places it again where its tree starts, so that was dropped.

Run C3
------

The first tree with these changes and an alignment of early input port
registers to the mean (BUFx4 delay cells)::

  slow  clk        all phases sinks  6714  mean  530.3  skew 146.6 ps
  slow  port registers 660, earliest 7.5 ps before the mean, latest 44.3 ps after it
  slow  slew       6799 clock pins, worst 143.6 ps at u_reg_port.u_request_sync.data_out$_DFF_PN0_/CLK, 18 over 60 ps

The mean slow latency fell from 620 ps (C2) to 530 ps. The slew misses came
from the far-sink step, which hung registers up to 150 um apart on one
buffer at their centre, and from the BUFx4 delay cells (63 to 66 ps).
After repair: setup -31.0 ps (the ``vec_valid`` reset gating), -27.6 ps at
``vector_out``'s output register, hold -31.9 ps (SS) and -31.8 ps (FF) on
scan inputs behind the delayed port registers.

Run C4
------

C4 put far sinks on one local buffer for each group within 20 um, took
BUFx8 for the port delays, let a port register borrow from its output side
where its input side missed (within 40 ps of the mean), added a second hold
round, and placed the east reset synchronizer beside the ``vec_valid`` pin.
The last one made the reset gating worse: the gate and its buffer stayed
inside, so the path crossed the die and came back::

  vec_valid (output)                    330.20  513.96 -183.76 (VIOLATED)

The synchronizer went back to where placement puts it. The second hold
round took hold to +14.8 ps (SS) and +12.0 ps (FF), but put a second hold
buffer on ``vec_ready`` and took ``vector_out``'s setup to -63.6 ps.

Run C5 (commit ``b4753d8``)
---------------------------

C5 keeps C4 without the synchronizer move, and keeps the ``vec_ready`` and
``luma_tready`` cones out of the second hold round::

  slow  clk        all phases sinks  6714  mean  530.6  skew 112.6 ps
  fast  clk        all phases sinks  6714  mean  312.4  skew  68.4 ps
  slow  port registers 660, earliest 10.1 ps before the mean, latest 44.0 ps after it
  fast  port registers 660, earliest 9.1 ps before the mean, latest 41.7 ps after it
  slow  slew       6799 clock pins, worst 49.9 ps at u_mbist.g_macro\[5\].read_data\[112\]$_DFF_P_/CLK, 0 over 60 ps

After repair::

  stage                    4_2_repair
  cells                    57037
  cell_area_um2            7672.4
  utilization_pct          50.95
  hold_buffers             3081
  hold_buffer_pct          2.93
  slow_setup_wns_ps        -34.8
  slow_hold_wns_ps         13.7
  fast_hold_wns_ps         0.3

The setup figure is the ``vec_valid`` reset gating (365 ps against 330).
``vector_out``'s output register misses setup by 27.6 ps at the slow
corner while its hold is +0.3 ps at the fast corner: ``vec_ready`` reaches
it by a short branch (an OR2, a NAND2 and an OA21), which binds hold, and
a long one (AND3, AO21, NAND2, OA21), which binds setup, and the hold
buffer sits where both share the net::

  Corner: fast (hold)
     1    1.8    7.9   11.3  335.7 ^ input135/Y (BUFx2_ASAP7_75t_L)
     5    4.6   17.5   17.7  353.4 ^ hold10545/Y (BUFx2_ASAP7_75t_R)
    15   12.5   34.3   23.6  376.9 ^ _85526_/Y (OR2x2_ASAP7_75t_SL)
     ...                              -1.2   slack (VIOLATED)
  Corner: slow (setup)
     5    5.3   34.9   44.1 1282.2 v hold10545/Y (BUFx2_ASAP7_75t_R)
    20   14.3   31.7   40.0 1322.2 v place9751/Y (BUFx5_ASAP7_75t_SL)
     1    0.7   14.6   33.6 1355.8 v _85542_/Y (AND3x1_ASAP7_75t_R)
     ...                             -21.9   slack (VIOLATED)

A fix that moves such hold delay onto the short branch was tried at global
route (below) and dropped.

Run G2
------

Global routing of C5::

  stage                    5_1_global_route
  cells                    57176
  cell_area_um2            7686.6
  utilization_pct          50.98
  global_route_usage_pct   17.78
  global_route_overflow    0
  slow_setup_wns_ps        -25.5
  slow_hold_wns_ps         -0.6
  fast_hold_wns_ps         -13.1

The repair at global route buffered the ``vec_valid`` reset gating to
-0.9 ps. The worst setup paths are ``window_fetch.projection_next``
(-25.5 ps), ``seed_load.accepted_count`` (-23.4 ps) and ``vector_out``'s
output register (-20.2 ps); the hold misses are ``vector_out``'s output
register at the fast corner (-13.1 ps).

Run R1: detailed routing
------------------------

Detailed routing of G2 took 16 minutes on 8 threads::

  stage                    5_2_detail_route
  router_violations        1
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

The one violation left is a Metal Spacing on M4 at (245.70, 122.50) um,
between a pin of ``g_stripe[1]``'s macro and the net
``g_stripe[0].u_sram.rdata[0]``.

On parasitics extracted from the routed wires, with the flow SDC (ECO
stage, before any change)::

  timing: slow setup    -29.2 ps  hold    -19.5 ps
  timing: fast setup    121.8 ps  hold    -13.2 ps

ECO trials on the routed database
---------------------------------

The ECO stage was meant to repair setup and hold on the extracted
parasitics and to route only what changed. These attempts failed, and
the stage kept only what needs no routing:

- Moving the ready inputs' hold delay onto their short branches, tried on
  G2's database with global-route parasitics: taking off the 13 shared
  hold buffers and placing delay at the first pin of each hold path whose
  setup slack could pay for it gave setup -7.7 ps but hold -21.9 ps at the
  fast corner; with setup repaired first, setup -45.0 ps and hold -15.5 ps.
  Dropped.
- On the routed database, ``global_route -start_incremental`` stopped at
  the first removed buffer (GRT-0703, "No segment was found in the routing
  that connects to the pin position").
- Without global routing in the session, the resizer crashed (segmentation
  fault) in the global router's callbacks on its first rebuffering, and
  again on its first resizing.
- With a fresh global route first, setup repair by Vt swaps and upsizing
  reached +4.9 ps (44 cells), and hold repair inserted nothing, since every
  hold buffer on the ``vec_ready`` cone would break setup (-12.9 ps left at
  ``vector_out.vec_data[14]``). Detailed routing of the 150 changed nets
  then reported 8,613 nets with broken connectivity against the fresh
  guides, and crashed.

A last form of the stage swapped threshold voltages only, which needs no
new wire, with a global route in the session for the resizer's callbacks.

Run E1: threshold-voltage swaps on R1 (dropped)
-----------------------------------------------

::

  [INFO RSZ-0051] Resized 28 instances: 0 up, 0 up match, 0 down, 28 VT
  eco: 28 cells swapped to another threshold voltage
  eco: after
  timing: slow setup      7.1 ps  hold    -19.5 ps
  timing: fast setup    121.8 ps  hold    -13.2 ps

Sign-off's parasitics check on the database that followed found 78
loaded nets with no parasitics; ``_07683_``, into
``u_seed_load.accepted_count[14]``, is one of them. They had no wire at all
in the final database: the global router, told by the resizer that the
swapped cells' nets were dirty, dropped their detailed routes. The slack
above is timed on the SPEF written before those wires went, so it does not
hold. The ECO stage was removed, and the final database is R1 filled.
The setup and hold misses of R1 stand, and are listed in signoff/pending
with sign-off's own figures.

On R1's extracted parasitics and the flow SDC, the hold misses are
``vector_out``'s output register from ``vec_ready`` (the branch conflict
described under C5) and scan inputs in shift. They need hold buffers, and
so routing, which this database could not take (above). Detailed routing
left one Metal Spacing violation.

The finish stage fills the rows and writes the final views. It renames
the net ``reset_gate__78325_``, which the repair stage gave the name of its
own buffer, to ``reset_gate__78325__net``: a Verilog reader refuses the
clash, and sign-off's netlist checks stopped on it in a first try.
