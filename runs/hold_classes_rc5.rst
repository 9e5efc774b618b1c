Hold buffers of run RC5 by path class
=====================================

Run RC5 (release 1.1, commit ``b48d68d``) ends with 4,501 hold buffers,
328.1 um2 or 4.24% of the cell area. Release 1.2 allows at most 2,250,
and none on a path with under 30 ps of setup slack at SS. This record
classes every buffer of RC5's final database by the worst hold path
through it, so that you can see which clocks and which repair step call
for them.

What was run
------------

The hold buffer script timed RC5's ``6_final.odb`` with sign-off's
parasitics and Liberty copies from RC5's sign-off folder and the mode
constraints, which are unchanged since ``b48d68d``. It ran six sessions, one for each mode at SS and at FF, each
with one corner loaded and in sign-off's order (parasitics, constraints,
parasitics again)::

  scripts/metrics/hold_buffers.py \
    /var/cache/release8-build/flow/results/asap7/dieppe/base/6_final.odb \
    /var/cache/release8-build/signoff/full --classes --jobs 2

The sessions give exactly the worst slacks of RC5's sign-off report, so
they load the design as sign-off does::

  hold_buffers: func SS: read 4501 buffers, worst setup 7.19 ps, worst hold 5.18 ps
  hold_buffers: func FF: read 4501 buffers, worst setup 136.90 ps, worst hold 2.19 ps
  hold_buffers: shift FF: read 4501 buffers, worst setup 873.77 ps, worst hold 2.03 ps
  hold_buffers: capture FF: read 4501 buffers, worst setup 701.20 ps, worst hold 2.03 ps

For each buffer the script reads the worst setup and hold slack through its
output pin. It then finds the worst hold path through the buffer by
searching the endpoints in its fanout, since searches with ``-through``
kept a shift session busy for over half an hour. Three buffers are classed by
a path through them that is not their worst. A buffer is given to the first
of func, shift and capture whose hold slack comes within 1 ps of its lowest,
because most paths are timed alike in several modes. The classes are:

- internal: from a register to a register, within one clock of the mode
- scan link: from a flop's Q or QN to the SI pin of another flop
- port input: from an input port
- SRAM: to or from a macro pin
- other: everything else

Skew is the capture clock's arrival at its register less the launch
clock's, both as timed (late capture, early launch, with 5% derates), in
the mode that needs the buffer. For a port input the launch is the
arrival at its reference register, the one nearest the mean clock
arrival, plus the minimum input delay of 0. The table gives medians, with
the tenth and ninetieth percentiles in brackets.

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - modes alike
     - clocks
     - skew at SS (ps)
     - skew at FF (ps)
     - CRPR at FF (ps)
     - hold slack left (ps)
   * - scan link
     - 2,536
     - 1,646
     - func, shift and capture (2,488)
     - clk; shift_clk3 (48)
     - 80.5 [68.3, 113.8]
     - 45.2 [37.5, 69.9]
     - 25.1
     - 24.9
   * - internal
     - 1,051
     - 438
     - func and capture (930), shift and capture (80)
     - clk (970); shift_clk3 (80)
     - 100.0 [67.5, 116.9]
     - 57.2 [40.2, 68.8]
     - 12.0
     - 26.1
   * - port input
     - 888
     - 260
     - func (802), shift and capture (86)
     - clk (802); shift_clk3 (80)
     - 100.1 [63.9, 110.3]
     - 56.8 [39.0, 59.0]
     - 0
     - 13.5
   * - SRAM
     - 18
     - 18
     - func and capture
     - clk
     - 41.5
     - 21.0
     - 14.3
     - 21.6
   * - other
     - 8
     - 1
     - capture
     - capture_clk3 to capture_clk0
     - 331.2
     - 194.6
     - 10.4
     - 35.2

All buffers but one are tightest at FF. The script's summary::

  hold_buffers: class         buffers   func  shift  capture   skew SS   skew FF   crpr FF    hold
  hold_buffers: internal         1051    971     80        0     100.0      57.2      12.0    26.1
  hold_buffers: scan link        2536   2488     48        0      80.5      45.2      25.1    24.9
  hold_buffers: port input        888    802     86        0     100.1      56.8      -0.0    13.5
  hold_buffers: SRAM               18     18      0        0      41.5      21.0      14.3    21.6
  hold_buffers: other               8      0      0        8     331.2     194.6      10.4    35.2

Scan links take 56% of the buffers. The func constraints keep the SI
check with ``scan_en`` held at 0, so each link is timed alike in func,
shift and capture, on one clock, and the mode does not matter for them. In
2,501 of the 2,536 links the capturing flop is clocked later than the
launching one. A typical link runs from a flop under a unit clock gate to
a flop on its phase gate's direct register branch, which the tree delays
to balance it. In this func path at FF, the clock of ``value[4]`` passes
six delay buffers after the phase 2 gate and arrives 60.6 ps after that of
``middle[90]``, of which CRPR takes back 18.3 ps. Lines of
``report_checks -through hold9202/Y -path_delay min`` in a func session at
FF loaded the same way, launch clock first::

     1.02  276.46 ^ u_refiner.u_window_fetch.g_history[1].middle[90]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

    28.18  147.01 ^ u_clock_reset.g_phase[2].u_phase_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)
    17.14  164.15 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_L)
    14.55  237.16 ^ delaybuf_34_clk/Y (BUFx12_ASAP7_75t_L)
     5.00  337.06 ^ u_refiner.u_window_fetch.g_vertical[1].g_pixel[6].u_select/value[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -18.33  326.73   clock reconvergence pessimism
           29.22   slack (MET)

Internal paths are mostly func paths between registers on different
phase gates. In capture the same paths run between two capture clocks and
need the same hold, so they count for both. Their skew is the largest of
the register classes, 57 ps at FF with 12 ps of CRPR.

Port inputs have the least hold left (13.5 ps), because their capturing
registers are clocked 57 ps (FF) and 100 ps (SS) after the reference
register, and a port path gets no CRPR. The ``win_`` ports take 511 of
the buffers and ``seed_`` 230, all in func, and 77 sit behind
``reg_`` inputs in shift on ``shift_clk3``. The SRAM buffers are all on the
seeder's address, enable and write data to the two vector macros, which
the early macro clock pins keep to 21 ps of skew at FF. The 8 other
buffers form one chain from ``u_reg_port.request_level`` to the core
request synchronizer, a crossing with its hold cut in func that capture
times from ``capture_clk3`` to ``capture_clk0`` across 195 ps of skew.

The hold slack left through the buffers shows how much the repair
overshoots::

  hold_buffers: hold slack through each buffer, worst of modes and corners, in ps
  hold_buffers:          < 0     0 to 10    10 to 20    20 to 50       >= 50
  hold_buffers:            0         298        1246        2938          19

A BUFx2 adds about 12 ps at FF. Taking for each endpoint the lowest slack
left among its buffers, keeping 5 ps, and removing one buffer for each
further 12 ps gives about 2,220 buffers that the present margins do not
need. That figure is an estimate from the slack alone: it assumes each
chain ends at one endpoint and was not checked by removing buffers.

Setup slack through the buffers
-------------------------------

Setup at SS through every buffer, in ps::

  hold_buffers: mode               < 0     0 to 30    30 to 60   60 to 100  100 to 200      >= 200   no path
  hold_buffers: func                 0         106         215         268         684        3228         0
  hold_buffers: shift                0           0           0           0           0        4501         0
  hold_buffers: capture              0           0           0           0           0        4501         0
  hold_buffers: 106 buffers on paths with under 30 ps of setup slack at SS (func, shift, capture): FAIL

The 106 are 83 scan-link and 23 internal buffers, all in func. The scan
links among them share their net with a functional load: the hold repair
buffered a flop's output net at its driver, so the functional branch
carries the link's delay. RC5's worst func setup path (+7.2 ps) runs
through six such buffers, ``hold12421`` to ``hold10150``, whose last one
drives both ``span_ticket[7]/SI`` and the functional gate ``_46865_``.

Input hold with ideal inputs
----------------------------

The input hold script timed the same database in every mode at SS, TT
and FF, once as constrained and once with every driving cell dropped and
every minimum input delay at 0, 18 sessions in all::

  python3 scripts/metrics/input_hold.py \
    /var/cache/release8-build/flow/results/asap7/dieppe/base/6_final.odb \
    /var/cache/release8-build/signoff/full --jobs 3

As constrained, every input group meets hold, with sign-off's +2.0 ps on
``reg_wdata[1]`` in shift and capture at FF as the worst. With ideal
inputs the BUFx4 driver's delay is gone, and two groups miss::

  input_hold: negative hold: reg shift FF ideal: -0.62 ps, reg_wdata[1] to u_reg_port.held_data[1]$_DFFE_PP_/D (shift_clk3>shift_clk3)
  input_hold: negative hold: scan func SS ideal: -0.95 ps, scan_in[14] to u_refiner.u_interpolator.lower[3][5]$_DFFE_PP_/SI (clk>clk)
  input_hold: negative hold: scan shift FF ideal: -1.87 ps, scan_in[7] to u_reg_port.reg_rdata[24]$_SDFFE_PN0P_/SI (shift_clk3>shift_clk3)
  input_hold: FAIL, 5 group results below 0 ps (11 more under 5 ps)

The ``win_``, ``seed_`` and ``vec_ready`` groups keep 0.1 to 1.8 ps in
func at FF, under the 5 ps target. These are the port inputs of the table
above, whose buffers already make up for 57 ps of skew at FF.

Where to act
------------

- The scan links need a chain order or a tree that clocks each link's
  capturing flop no later than its launching one, or the hold buffers at
  the SI pin alone, so that no functional load shares them.
- Port inputs and internal paths need the direct register branches and
  the port-capturing registers brought nearer the gated branches and the
  reference register, at both corners, since the skew at SS is nearly
  twice that at FF.
- The repair margins leave about 25 ps of hold unused on most buffers.

What was not checked
--------------------

Only SS and FF were timed; TT was not. The classes rest on one worst path
for each buffer, and a buffer that serves several endpoints is counted
once. The estimate of removable buffers was not tried on the database.
The per-buffer table is written to ``build/metrics/hold_buffers/classes.tsv``
and is not committed.
