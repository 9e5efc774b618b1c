Dieppe-MCDI integration notes
=============================

The transcoder carries four refiners. Each one is a hard block named
``dieppe``, placed four times on the chip and delivered as the views that
``make handoff`` writes into ``build/handoff/``.

Every figure below comes from run RC7, the release candidate of release
1.2, except the bump pattern and the IR figures in `Power`_, which come
from run RC12 on the bump array that release 1.3 assumes (commit
``f4a4005``; RC12 is not signed off, see the README). RC7 is a clean ``make signoff RUN=RC7 NUM_CORES=8`` of commit
``b9f6bea`` with sign-off 1.6d, and the hand-off views were built in the
same run from its own final database, as ``manifest.tsv`` records. The run
ended with these lines:

::

  fail power_mw: 57.478, recorded as 58.852 (within 1.18)
  SIGNOFF FAIL dieppe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  make: signoff failed

Every check of sign-off passed except the record. It failed only because
the workload power fell from the 58.852 mW recorded for release 1.1 to
57.478 mW, more than the 2% that the record allows. A ``--record`` run on
RC7's database then wrote RC7's figures (SIGNOFF PASS, 28 passed), and the
``--release`` run, which applies the release bars and compares with that
record, ended in ``SIGNOFF PASS dieppe: 29 passed``. The block is signed
off in RC7 as release 1.2.

Of the project's own checks, scan shift, chain balance, utilization, SLVT
share, input hold, shift IR and test-pin arrival passed in the same run.
The hold-buffer check passed on area (2.63% of cell area) and count (1,977
buffers) but failed on 84 buffers that sit on paths with under 30 ps of
setup slack at SS (see `Port budgets`_). The clock-tree check passed on
slew and spread but failed on its bound of run RC5's clock arrivals (see
`Clocks`_). Both are targets that release 1.2 set itself against release
1.1, not targets of the specification, and the README lists them as
missed. What these checks leave unchecked, and which figures are
estimates, is listed under `Estimates and unchecked items`_.


Hand-off views
--------------

``make handoff`` takes the final database folder (``RESULTS``) and the
sign-off folder of the same run (``SIGNOFF_OUT``, by default
``build/signoff/full``) and names the run with ``RUN``. It ends by reading
every view back and fails on any miss. ``make signoff`` runs it last, on
the database and sign-off folder that it has just built. To write the
views again from a finished run, use::

  make handoff WORK_HOME=<flow folder> SIGNOFF_OUT=<sign-off folder> RUN=<run> HANDOFF_THREADS=4

The views described here were written by run RC7 itself, with the
hand-off scripts of commit ``b9f6bea``. The read-back passed with 0
misses, and ``manifest.tsv`` lists 22 files, each with commit
``b9f6bea613b2`` and run RC7.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dieppe.gds``
     - layout with fill, the GDS that sign-off read
   * - ``dieppe.lef``
     - abstract: outline, signal pins, VDD and VSS pins on M8 and M9,
       obstructions on M1 to M7
   * - ``lib/dieppe_SS.lib``, ``_TT``, ``_FF``
     - timing models in func mode, one corner each
   * - ``dieppe.v``, ``dieppe_logic.v``
     - final netlist with and without taps, fill and decap
   * - ``spef/dieppe.spef``
     - parasitics that sign-off extracted, one extraction for every corner
       (``*DIVIDER |``)
   * - ``sdc/dieppe_<mode>_<corner>.sdc``
     - constraints of each mode (``func``, ``shift``, ``capture``) at each
       corner (``SS``, ``TT``, ``FF``), flat, in ps and fF
   * - ``dieppe_chains.txt``, ``dieppe_chains.json``
     - scan chains and shift phases
   * - ``dieppe_ir_func.rpt``, ``dieppe_ir_shift.rpt``
     - static IR drop in func and shift mode
   * - ``readback.log``, ``manifest.tsv``
     - read-back messages, and every file with its SHA-256, commit and run

Constraints
~~~~~~~~~~~

Time each corner with its own SDC file and that corner's cells only. Each
port delay counts from the clock pin of the register nearest the mean
clock arrival at the corner, as in sign-off, and that register moves from
corner to corner. The header of each file names its registers. For ``clk``
in func mode they are:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register of the ``clk`` port delays
   * - SS
     - ``u_refiner.u_match_array.distance_next[45]``
   * - TT
     - ``u_refiner.u_window_fetch.g_read[0].bank_data[0][151]``
   * - FF
     - ``u_refiner.u_window_fetch.g_history[0].newest[147]``

Each file is written in an OpenROAD session with only its corner loaded,
because with several corners loaded the helper picks one register for all
of them. A file used at the wrong corner shifts every port path by the
difference of the two registers' clock arrival. Read at its own corner,
each file of run RC7 gives sign-off's setup and hold exactly, func hold at
FF included (+5.79 ps, see `Read-back`_). How far the SS file reads off at
FF was not measured on RC7's views.

The SDC files name only ports and leaf pins of the flat netlist, so you
need neither the project's Tcl procedures nor sign-off's helper to read
them. They set the clock uncertainty (30 ps setup, 8 ps hold) and the
derates of on-chip variation (5% early and late on cells and nets, 10% on
the SRAM macros). Time them with on-chip variation, which is a timer
setting rather than SDC (``set_operating_conditions -analysis_type
on_chip_variation`` in OpenSTA). The modes also trace the reset
synchronizers' asynchronous clear through to their outputs, so set
``sta_preset_clear_arcs_enabled`` to 1 in OpenSTA, or your timer's
equivalent, before you read an SDC file.

Parasitics
~~~~~~~~~~

``spef/dieppe.spef`` is the one extraction for every corner. The kit has
one set of RC rules, so sign-off's SS, TT and FF extractions are the same
file, and ``make handoff`` fails if they differ. Read it with the cells of
the corner that you time. On the Verilog netlist, read it with your
timer's default hierarchy divider. On the OpenROAD database, set the
divider to the SPEF's ``|`` first, as sign-off does.

Read-back
~~~~~~~~~

The read-back reads the SPEF on the Verilog netlist and finds every loaded
net annotated. It then times the views alone (netlist, SPEF and flat SDC)
in every mode at every corner, as sign-off does: on-chip variation,
propagated clocks, and recovery, removal and clock-gating checks. It
checks that each file holds the derates, uncertainty and reference
registers that sign-off read for that mode and corner, and fails where
its worst setup or hold differs from sign-off's figure by more than 1 ps.
In run RC7 every figure equals sign-off's to the 0.001 ps that sign-off
records:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, read-back
     - hold, read-back
     - setup, sign-off
     - hold, sign-off
   * - func
     - SS
     - 19.31 ps
     - 16.55 ps
     - 19.31 ps
     - 16.55 ps
   * - func
     - TT
     - 90.29 ps
     - 13.16 ps
     - 90.29 ps
     - 13.16 ps
   * - func
     - FF
     - 124.82 ps
     - 5.79 ps
     - 124.82 ps
     - 5.79 ps
   * - shift
     - SS
     - 354.36 ps
     - 16.55 ps
     - 354.36 ps
     - 16.55 ps
   * - shift
     - TT
     - 687.81 ps
     - 13.16 ps
     - 687.81 ps
     - 13.16 ps
   * - shift
     - FF
     - 872.52 ps
     - 5.79 ps
     - 872.52 ps
     - 5.79 ps
   * - capture
     - SS
     - 354.36 ps
     - 16.55 ps
     - 354.36 ps
     - 16.55 ps
   * - capture
     - TT
     - 636.28 ps
     - 13.16 ps
     - 636.28 ps
     - 13.16 ps
   * - capture
     - FF
     - 676.12 ps
     - 5.79 ps
     - 676.12 ps
     - 5.79 ps

``make handoff-test`` shows that the read-back catches bad views. On a
finished hand-off, with the same ``SIGNOFF_OUT``, it reads func at FF back
four times: as written, with the SS file in place of the FF one, with the
derates taken out of the FF file, and against a sign-off folder whose FF
hold figure is moved by 2 ps and whose TT extraction differs. It passes
only if the first read-back passes and each of the others fails on the
fault that it holds. It takes about two minutes on 4 threads, and
neither ``make handoff`` nor ``make signoff`` runs it. On the views of
run RC7 it passes. With the SS file in place of the FF one, the worst hold
at FF stays 5.79 ps, since it lies on an internal scan link, and the
read-back catches the file by its reference registers.


Timing models
~~~~~~~~~~~~~

The Liberty models were written with no driving cell on any input. The
model would otherwise count the driver's delay into every arc from that
input, and for the clock ports into every clocked arc, which would make
hold at your level look better than it is. Time your own drivers at your
level. Each corner was written in a session of its own from that corner's
func SDC, since a session with several corners gives the fast model the
slow corner's clock latency.

Sign-off drives the inputs with a BUFx4 and a minimum input delay of 0.
In run RC7 hold passes in every mode at every corner. The table gives the
smallest margin at each corner. It is the same in all three modes and lies
on a scan link inside the block, from one flip-flop's QN to the next one's
SI:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - smallest hold slack
     - from
     - to
   * - func, shift and capture
     - SS
     - +16.6 ps
     - ``u_refiner.u_window_fetch.g_vertical[0].g_pixel[4].u_select/value[2]``
     - SI of ``u_refiner.u_window_fetch.g_history[0].middle[40]``
   * - func, shift and capture
     - TT
     - +13.2 ps
     - ``u_refiner.u_window_fetch.g_vertical[0].g_pixel[4].u_select/value[2]``
     - SI of ``u_refiner.u_window_fetch.g_history[0].middle[40]``
   * - func, shift and capture
     - FF
     - +5.8 ps
     - ``u_refiner.u_window_fetch.projection_previous[53]``
     - SI of ``u_refiner.u_match_array.u_previous_tree.total[0]``

In func mode ``scan_en`` is 0 and every scan flip-flop takes D, so these
SI paths carry no data there. Paths from the input ports keep more. The
project's input-hold script (``scripts/metrics/input_hold.py``) times
every input group in every mode and corner, once with sign-off's
constraints and once with ideal input edges (no driving cell, no input
transition and a minimum input delay of 0). In run RC7 its smallest
figures were:

.. list-table::
   :header-rows: 1

   * - inputs
     - constrained
     - ideal
   * - ``reg_*`` in shift and capture, FF
     - +8.0 ps
     - +5.5 ps
   * - ``vec_ready`` in func, FF
     - +10.4 ps
     - +9.1 ps

The FF model carries each input path as the hold constraint of its port
against ``clk``, so your timing with the model shows whether your drivers
and routes cover them. The model sessions read their corner's func SDC
without drivers and with ideal edges at the clock ports. In run RC7 they
read the worst hold as +16.6 ps at SS, +13.2 ps at TT and +5.8 ps at FF,
on the same scan links as sign-off. They read the worst setup as +24.8 ps
at SS, to D of ``u_refiner.u_window_fetch.g_history[1].newest[77]``, and
as +97.1 ps at TT and +129.6 ps at FF, both on the reset gating from
``rst_n`` to ``vec_valid``, which is bounded to 330.2 ps. Internal paths
are not part of the models themselves, and sign-off's internal figures
stand.


Placement on the chip
---------------------

The outline is 260.98 x 164.70 um (42,984 um2), landscape, with the core
(256.66 x 160.38 um) 2.16 um inside it on every side (run RC7). Every
signal pin lies on the outline. The north edge has none. The spans below
are pin centres in ``dieppe.lef`` of run RC7.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span along the edge (um)
   * - west
     - ``win_*``, ``clk``, ``rst_n``
     - M4
     - y 50.7 to 76.2
   * - west
     - ``seed_*``
     - M4 (61 pins), M6 (7 pins)
     - y 20.5 to 41.7
   * - east
     - ``luma_*``
     - M4 (46 pins), M6 (86 pins)
     - y 18.6 to 44.5
   * - east
     - ``vec_*``
     - M4
     - y 4.2 to 10.5
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5, M7 (``scan_out[3]``)
     - x 4.2 to 33.2, with ``test_mode`` at 57.4
   * - south
     - ``test_clk``
     - M7
     - x 89.3
   * - south
     - ``reg_*``
     - M5, M7 (``reg_wdata[5:0]``, ``reg_wdata[7]``, ``reg_wdata[10]``
       and ``reg_wdata[13]``)
     - x 91.9 to 118.7, with the unread ``reg_wdata[31:16]`` at 4.4 to
       11.5 among the scan pins

``dieppe.lef`` gives each pin's exact shape. West and east pins are on the
horizontal layers M4 and M6, and south pins on the vertical layers M5 and
M7, so you reach each one straight from outside the block in its layer's
preferred direction.


Keep-out and routing
--------------------

The block uses M1 to M7 over its whole outline, and the abstract blocks
those layers there. Do not route signals over the block. M8 and M9 over the
block carry its supply mesh and nothing else, and they are pins of VDD and
VSS in the abstract. Connect your own supply to those straps, and keep your
signal wiring off M8 and M9 above the block as well, because the straps
leave only 1.4 um between them.

The block needs no halo for its own rules, since its rows, taps and fill
end at the core, 2.16 um inside the outline. Leave enough free space
along the west, east and south edges for your router to reach the pins on
their own layers.


Power
-----

The block's grid has followpin rails on M1 and M2, straps on M5 and M6, M5
over every SRAM macro, sparse straps on M7, and a mesh on M8 (horizontal)
and M9 (vertical). The mesh straps are 1.6 um wide, on a 6 um pitch for
each rail, with VDD and VSS straps 3 um apart.

Sign-off assumed one array of 16 um bumps on a 50 um pitch over the
block, 5 x 3 sites centred on the outline, at x = 30.653 + 50i um (i = 0
to 4) and y = 32.485 + 50j um (j = 0 to 2) from the block's origin. VDD
takes the 8 sites where i + j is even, the four corners among them, and
VSS the other 7, so every bump's nearest neighbours are of the other rail.
Each bump feeds the M9 straps of its rail under its pad, level with the
pad's centre, which gives 24 feed points for VDD and 18 for VSS. The IR
figures below hold only for that pattern. Place the block so that your
array's sites fall on these points with the same rails, or repeat the
analysis with your own.

The static drop is held to 3% of 0.63 V (18.9 mV) at SS and 100 C, at 1.25
times the larger of the functional and the shift power. That limit
covers this block alone. Your own grid's drop adds to it, so the limit of
the chip must be shared between your level and the block.

.. list-table::
   :header-rows: 1

   * - mode
     - power
     - worst VDD drop at 1.25 x
     - worst VSS drop at 1.25 x
     - run
   * - func (workload, four channels)
     - 57.48 mW, of which 41.74 mW in the 13 macros
     - 12.9 mV (2.04%) at a phase 3 tree buffer, (98.4, 23.5) um
     - 14.2 mV (2.25%) at a clock buffer of window macro 0, (20.5,
       162.5) um
     - RC12
   * - shift, random fill on all 16 chains
     - 46.27 mW, of which 41.50 mW in the 13 macros
     - 7.54 mV (1.20%) at window macro 4, (105.5, 120.5) um
     - 11.34 mV (1.80%) at stripe macro 8, (250.8, 141.4) um
     - RC12

The functional drop was solved at the workload's power and scaled by 1.25.
The shift drop was solved at the shift power and scaled to 1.25 times the
larger of the two, which is the functional power. Both rows therefore
stand at the same 71.85 mW, and the functional current pattern gives the
larger drop on both rails. Both reports give the power, the scale, the
worst drop of each rail with its place, and the limit.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - note
   * - ``clk``
     - 943.4 ps (1.06 GHz)
     - func
     - core
   * - ``reg_clk``
     - 4 ns (250 MHz)
     - func
     - register port, asynchronous to ``clk``
   * - ``test_clk``
     - 2.5 ns (400 MHz)
     - shift, capture
     - shared by the four refiners

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, with 5%
on-chip variation, and 10% on the SRAM macros, whose views are typical
only.

Each port's delay is counted from the mean arrival of its clock at the
block's registers, and the Liberty models carry these latencies in their
arcs. The table gives that mean from sign-off, and the earliest and latest
flip-flop clock pin at SS from ``scripts/metrics/clock_tree.py``, both in
func mode of run RC7. The 13 SRAM clock pins are left out of the table,
because they join the tree of ``clk`` early by design. At SS they lead the
mean by 20.0 to 81.9 ps, and window macro 7 leads most.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at SS
     - at TT
     - at FF
     - earliest and latest at SS
   * - ``clk``
     - 499.5 ps
     - 367.9 ps
     - 292.9 ps
     - 470.5 and 545.2 ps (6,844 flip-flops)
   * - ``reg_clk``
     - 482.4 ps
     - 354.2 ps
     - 279.3 ps
     - 463.0 and 484.1 ps (68 flip-flops)

The registers that meet a port must stand close to that mean, because the
port budgets count from it. Sign-off measured the one farthest from the
mean, early or late, in func mode of run RC7:

.. list-table::
   :header-rows: 1

   * - clock
     - at SS
     - at TT
     - at FF
     - limit
     - farthest port register
   * - ``clk`` (624 port registers)
     - 29.0 ps
     - 21.1 ps
     - 18.6 ps
     - 47.2 ps
     - ``u_window_load.skid_data[36]``, early, at SS and TT,
       ``u_clock_reset.u_east_reset_sync/stage2``, late, at FF
   * - ``reg_clk`` (61 port registers)
     - 19.4 ps
     - 12.8 ps
     - 9.0 ps
     - 200 ps
     - ``u_clock_reset.u_reg_reset_sync.stage2``, early

In shift and capture the largest figure is 69.3 ps at SS, on the
phase-counter register ``u_clock_reset.phase[1]`` of ``test_clk``, against
a limit of 125 ps.

Sign-off reads the slew at every register clock pin at TT, and in run RC7
the worst is 44.3 ps, at ``u_mbist.g_macro[8].misr[23]``. The project's own
clock-tree check reads every pin of the tree in every mode. Its worst
clock-path slew is 59.2 ps at SS, 55.0 ps at TT and 54.2 ps at FF, on the
tree of ``clk`` in func mode and of phase 2 in shift and capture. The limit
is 60 ps. The same check holds each clock's mean and latest flip-flop
arrival to those of run RC5, and in run RC7 it failed there. Phase 3
(``shift_clk3`` and ``capture_clk3``) arrives on average 4.7 ps later than
in RC5 at SS, 2.5 ps at TT and 1.1 ps at FF, and the registers of
``test_clk`` up to 0.5 ps later. Every spread and slew of the check
passed.

In shift mode each refiner divides ``test_clk`` into four phase clocks of
10 ns that rise 2.5 ns apart. Count the rising edges of ``test_clk`` as
n = 0, 1, 2, ... from the first edge with ``scan_en`` at 1. Phase p passes
edges with n mod 4 = p and clocks chains p, p + 4, p + 8 and p + 12. All
four refiners on the chip share ``test_clk`` and ``scan_en``, so phase p of
every refiner shifts on the same edge. The stagger spreads the shift
current over four edges. Each edge moves one phase of each refiner, 1,725
of its 6,900 scan flip-flops (run RC7), so 6,900 on the chip instead of all
27,600 at once. The register domain shifts on phase 3. In capture mode
every phase gate is open and every flip-flop is clocked by each
``test_clk`` edge.

``test_mode`` and ``scan_en`` are static within a mode. You must stop
``test_clk`` low for at least 10 ns before and after every change of
either. The block's own share of those 10 ns is the latest arrival from
the port, measured by ``scripts/metrics/test_pin_arrival.tcl`` at SS with
the extracted parasitics and 5% late derate:

.. list-table::
   :header-rows: 1

   * - from the port
     - to
     - latest arrival
     - run
   * - ``scan_en``
     - SE of the 6,900 scan flip-flops
     - 829.8 ps
     - RC7
   * - ``test_mode``
     - SE of the 44 unit clock gates
     - 597.5 ps
     - RC7
   * - ``test_mode``
     - the 3 select inputs of the two root multiplexers
     - 511.2 ps
     - RC7
   * - ``scan_en`` and ``test_mode``
     - ENA of the five phase gates
     - 649.5 ps
     - RC7

Your route from the tester's pins to each refiner's ``scan_en`` and
``test_mode`` ports must therefore stay under 9.1 ns, so that both settle
inside the stop.


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low and assert asynchronously. Each must stay low for at least
16 ns, with ``clk`` and ``reg_clk`` running, so that each domain's two-stage
synchronizer and the other domain's view of it are cleared. The two resets
are independent.

A core reset alone clears every core register, including ``FIELD_SIZE``,
``INTRA_THRESHOLD``, the status and the BIST controller. From the moment it
asserts it holds ``win_tready``, ``seed_tready``, ``luma_tvalid`` and
``vec_valid`` low, so a stream transfer can still complete at the first
clock edge after the assertion and never later. How a register access to
the core ends when the reset asserts, and when core registers answer again
after its release, is given in the interface's Register port section.
After a core reset the refiner expects the first window load and
the first seed of a new field, so every upstream unit must restart its
stream there.

A register port reset alone clears the register port and holds ``reg_ack``
low. An access in flight is dropped without an acknowledge, and its write
may or may not have reached the core. The core keeps working.

In shift and capture modes the synchronizers are bypassed, and both reset
ports act on their registers directly. Hold them high while you shift and
capture.


Port budgets
------------

Each port's external delay is a share of the clock that times it in that
mode, counted from the mean clock arrival at the block's registers. In
shift and capture a port takes the phase clock of its registers, or
``test_clk`` where its registers lie on several phases. The table gives
the largest delay that you may use outside the block in run RC7's flat SDC
files, which hold the exact figure of each port.

.. list-table::
   :header-rows: 1

   * - ports
     - share outside
     - func
     - shift
     - capture
   * - ``win_*``
     - 40%
     - 377.4 ps of ``clk``
     - 1,000 ps of ``test_clk``; ``win_tready`` 4,000 ps of ``shift_clk3``
     - 1,000 ps of ``capture_clk0``; ``win_tready`` 1,000 ps of
       ``capture_clk3``
   * - ``seed_*``
     - 45%
     - 424.5 ps of ``clk``
     - 4,500 ps of ``shift_clk3``
     - 1,125 ps of ``capture_clk3``
   * - ``luma_*``
     - 50%
     - 471.7 ps of ``clk``
     - 1,250 ps of ``test_clk``
     - 1,250 ps of ``capture_clk0``
   * - ``vec_*``
     - 65%
     - 613.2 ps of ``clk``
     - 6,500 ps of ``shift_clk1``
     - 1,625 ps of ``capture_clk1``
   * - ``reg_*``
     - 40%
     - 1,600 ps of ``reg_clk``
     - 4,000 ps of ``shift_clk3``
     - 1,000 ps of ``capture_clk3``
   * - ``scan_in``, ``scan_out``
     - 40%
     - 377.4 ps of ``clk``; ``scan_in[7]`` and ``scan_out[15]`` 1,600 ps
       of ``reg_clk``
     - 4,000 ps of the chain's phase clock
     - 1,000 ps of the chain's capture clock
   * - ``test_mode``, ``scan_en``
     - 40%
     - static, bounded to 2.5 ns
     - 1,000 ps of ``test_clk``
     - 1,000 ps of ``test_clk``

The vector link leaves only 330 ps inside the block. In run RC7 the path
from ``vec_ready`` to D of ``u_vector_out.vec_data[15]`` has the smallest
setup slack of the block, 19.3 ps at SS. In sign-off's report it takes
197.7 ps at SS from the port to D, through the ready buffer tree and the
data select. Four of its buffers were added for hold: one at the port, the
delay buffer of the ready select and two ahead of D. The project's
hold-buffer check fails on any hold buffer on a path with under 30 ps of
setup slack at SS, and in run RC7 it failed on 84 of them, these four
included. The motion estimator lies across the die, and your route of the
vector link must stay within its 613 ps each way.


Start-up
--------

1. Assert ``rst_n`` and ``reg_rst_n`` for at least 16 ns with the clocks
   running, then release them.
2. Run the memory BIST if you need it (next section).
3. Write ``FIELD_SIZE`` if the format is not 1080i, and
   ``INTRA_THRESHOLD`` if the default does not suit.
4. Start the window loads, the seeds and the output streams of the first
   field. Every stream must follow the same channel order, one whole field
   at a time.


Memory BIST
-----------

The BIST runs March C- on all 13 macros at once, at speed on ``clk`` in
func mode, and takes about 2,560 core cycles (2.4 us) in run RC7's
testbench.

1. After a core reset and before any traffic, write 1 to ``BIST_CONTROL``
   (0x08).
2. Poll ``STATUS`` (0x06) until ``bist_done`` (bit 3) is 1. ``bist_busy``
   (bit 2) is 1 while the test runs, and the streams' ready outputs stay
   low.
3. Read ``BIST_FAIL`` (0x09). It must be 0. Bit i is set when macro i read
   a wrong word.
4. Read ``BIST_SIGNATURE0`` to ``12`` (0x10 to 0x1C) and compare them with
   the table.
5. A BIST started after a core reset and before any traffic needs no
   reset after it. After any other BIST, reset the core before traffic.

.. list-table::
   :header-rows: 1

   * - macros
     - kit cell
     - expected signature
   * - 0 to 7 (window)
     - ``fakeram_256x128``
     - 0x4E39F356
   * - 8, 9 (stripe)
     - ``fakeram_256x64``
     - 0xACC7788A
   * - 10, 11 (vectors)
     - ``fakeram7_256x32``
     - 0x36095C35
   * - 12 (seeds)
     - ``fakeram7_128x64``
     - 0x82806998

The signatures come from the reference model (``model/dieppe_model.py
bist``). The testbench's ``bist`` run passed with them on the final netlist
in run RC7, from each of its four start states (``seed1``, ``seed2``,
``seed3`` and ``ones``).


Scan test
---------

The block has 16 chains of SDFHx1 flip-flops, 6,900 in all, stitched by
placement. In run RC7 twelve chains hold 431 flip-flops and four hold 432
(chains 7, 8, 9 and 14). Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` on
phase c mod 4. Each flip-flop passes its inverted output to the next, so a
chain of odd length gives the complement of what entered it.
``dieppe_chains.txt`` lists the phases with their ``test_clk`` edges, each
chain's ports, length, phase and inversion, and the flip-flops of each
chain in shift order.

Run a pattern as follows:

1. With ``test_clk`` stopped low, set ``test_mode`` to 1 and wait 10 ns.
2. Give one ``test_clk`` pulse with ``scan_en`` at 0. The phase counter has
   no reset, and this pulse sets it to 0.
3. Stop ``test_clk`` low, set ``scan_en`` to 1 and wait 10 ns.
4. Shift for 4 x 432 = 1,728 ``test_clk`` cycles (4.32 us). Present bit k of
   chain c at ``scan_in[c]`` before edge 4k + (c mod 4), and read the bit
   that leaves after that edge at ``scan_out[c]``.
5. Stop ``test_clk`` low, wait 10 ns, set ``scan_en`` to 0 and wait 10 ns.
6. Give the capture edges. Every flip-flop captures on every edge, and
   the first edge also returns the phase counter to 0.
7. Stop ``test_clk`` low, wait 10 ns, set ``scan_en`` to 1, wait 10 ns and
   shift the result out while you shift the next pattern in. Every shift
   starts on phase 0.

To leave test, stop ``test_clk`` low, set ``scan_en`` and ``test_mode`` to
0, wait 10 ns and reset both domains.


Estimates and unchecked items
-----------------------------

These figures of run RC7 rest on models or samples, and you should treat
them as estimates:

* Paths through the 13 SRAM macros are timed on the kit's typical-only
  views, with a 10% derate in place of slow and fast views.
* Power and IR drop take the macros at the specification's figures (4 mW
  for each 256x128, 2.5 mW for each 256x64, 1.5 mW for each smaller one),
  and the functional activity comes from a simulation without cell delays,
  so glitch power is left out.
* Wires take the same RC at every corner, because one set of RC rules
  serves SS, TT and FF.
* DRC ran on 92 of the block's 459 windows, and 73,006 markers in 18 rules
  that stock blocks break too were not judged.
* ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device.
* Sign-off's crossing check accepted the crossings of ``rst_n`` and the
  static crossings of ``test_mode`` by their written reasons without
  verifying them, and did not search shift mode. Equivalence was proven
  with ``scan_en`` at 0 only, and the chains are covered by the scan shift
  simulation on the final netlist.
* The Liberty models are in func mode only. Shift and capture timing at
  your level must use the netlist, the SPEF and the SDC file of the mode
  and corner.
