Release 1.3: idle with a loaded window, the endpoint count, one bump array
==========================================================================

Release 1.2 (run RC7) was signed off with three faults that only a change
to the RTL, the flow checks and the sign-off setup could mend. Each mend
has a test that fails without it, and all three go into one new layout.
Five clean runs (RC10 to RC12, RC14, RC15) and two continuations of
RC15's build (RC16, RC17) carried them, and each stopped on, or failed
with, a clock-tree fault that the changed netlist exposed or, in RC17,
one data net's slew. Run RC18, a clean run with a new stage that splits
or moves routed clock nets over the slew limit and a global-route repair
with a slew margin, is signed off as release 1.3. The mends are met in
RC12, RC14, RC15, RC17 and RC18.

STATUS.idle with a whole window in its buffer
---------------------------------------------

``idle`` was registered from ``~busy & ~window_held & ~pending`` and the two
result valids. The seeder raises ``window_held`` only when a window's first
block starts, so a buffer that the window loader had already marked full
was not counted while its blocks waited for their seeds. After one whole
W 1, H 2 window load and no seed, ``STATUS`` read 0x00000001. The term now
includes ``~|window_full`` (commit ``cc75eec``), and the RTL freeze moved to
that commit.

The bench's ``reg_reset`` run now starts with an idle check, since the
sign-off command allows twelve runs, which the bench already had. From
power-up it sends exactly that load, reads ``STATUS`` 100 cycles after the
last beat, then sends the seeds with the field's second load and requires
``idle`` at 0 while the 32 blocks run and at 1 after the last result. A
16 ns core reset then leads into the register port resets. On the RTL
before the change, under Verilator:

::

   [  1411.570 ns] ERROR: STATUS 00000001 (reg_err 0) 100 cycles after a whole window load with no seed: idle is 1 with the window held for its blocks
   [ 13063.570 ns] reg_reset: 1 error(s) after 13853 clk cycles
   BENCH FAIL

With the change the run passes with 0 errors, and the 11 other runs pass
as before (``workload`` measures 108 cycles).

The endpoint count in the flow checks
-------------------------------------

OpenROAD words the warning of ``check_setup -unconstrained_endpoints`` by
number, ``There is 1 unconstrained endpoint.`` for one and ``There are 2
unconstrained endpoints.`` for more. The pattern read only the second form,
so one unconstrained endpoint read as 0 and the CI flow check passed. The
count is now read in both forms, and a warning that names unconstrained
endpoints without a count that can be read fails the check (commit
``57716f8``). ``tests/endpoints/run.sh``, in ``make ci``, runs the check on a
netlist with one open output, on one with two and on a warning without
digits. With the old pattern:

::

   endpoints: FAIL, one_open gave 'ENDPOINTS 0 UNREAD 0' for 1 counted and 0 unread
   endpoints: two_open gave 2 counted and 0 unread, so the flow check fails as it must
   endpoints: FAIL, unreadable gave 'ENDPOINTS 0 UNREAD 0' for 0 counted and 1 unread

With the mend all three cases give the expected count and the test passes.

One bump array on a 50 um pitch
-------------------------------

Sign-off fed VDD at (25 + 50i, 25 + 50j) um and VSS 25 um further in x and
y, 15 bumps of each rail, with each VDD bump 35.4 um from its nearest VSS
bumps. No array on a 50 um pitch places that pattern. ``flow/power_sources.tcl``
now lays one array of the pitch over the die, 5 x 3 sites centred (x =
30.653 + 50i um, y = 32.485 + 50j um on RC10's 261.306 x 164.970 um die),
with VDD on the 8 sites where i + j is even and VSS on the other 7. Each
bump feeds the M9 straps of its rail under its 16 um pad, level with the
pad's centre, as before: 24 feed points for VDD and 18 for VSS, since the
6 um strap pitch falls differently under each pad (commit ``02938c4``). The
shift IR script takes sign-off's points only.

Before the run, OpenROAD's grid analysis on the placed database of the
same floorplan (vectorless activity, 68.6 mW, an estimate and not a
sign-off figure) read:

.. list-table::
   :header-rows: 1

   * - feed points
     - worst VDD drop
     - worst VSS drop
   * - old pattern, 45 + 45 points
     - 1.17%
     - 1.47%
   * - one array, 24 + 18 points
     - 1.50%
     - 1.77%

The drop rose by about a quarter, well inside 3%, so the grid was kept.

Run RC10: stopped in the tree stage
-----------------------------------

The first clean run of the three mends, RC10 at commit ``02938c4``, stopped
22 minutes in:

::

   cts: root multiplexer _90492_ from AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_L
   [ERROR FLW-0506] no SLVT master for trunk cell wire9216

The changed netlist led the tree builder's wire repair to put a repeater
on the trunk between the core root multiplexer and the phase gates, and
the repair had already chosen SLVT for it. The trunk step, which steps
every trunk cell to SLVT, found no faster flavour and stopped. It now
leaves a cell that is SLVT already (commit ``ccc245a``). The tree stage
with that change, run on RC10's placement on 7 threads, gave
``cts: 39 trunk cells stepped to SLVT, 1 SLVT already`` and went on.

CI at the same commit failed the design check, ``fail bench/runs: 13 runs
(at most 12)``, because the idle check was a run of its own. It now opens
the ``reg_reset`` run (commit ``ad29b6d``), and ``signoff run --only
lock,design,bench`` passes.

Run RC11: a chain of repeaters in the tree
------------------------------------------

RC11, at commit ``d07ce38``, passed the trunk step, but its tree-stage
report read phase 3 224 ps wide at slow on placement estimates, with nine
clock pins over 60 ps:

::

   cts: trim round 3, 6844 registers at slow from 509.1 to 734.6 ps, median 526.7, 1% 511.3, 99% 546.8
   cts: slow  phase3     clk      sinks  1663  latency  510.5 to  734.6  mean  529.8  skew 224.1 ps
   cts: slow  slew       8360 tree pins, worst 97.4 ps at u_mbist.clear$_SDFF_PN1_/CLK, 9 over 60 ps

The tree-stage database, read with the flow's constraints at slow, showed
two causes. The 32 MISR registers of ``u_mbist.g_macro[12]`` (730 to
735 ps) sat behind nine BUFx8 repeaters in a chain, all at one spot. Their
unit clock gate, an ICGx1, stood 20 um from its only load, a tree buffer.
The slew mend put a repeater at that load in every round, which left the
gate driving the same wire, so the slew stayed over the limit and the
next round added another. Separately, the trim had padded eight mbist
control registers on one leaf with a BUFx2. On that load it gave 64 ps
(pad input 503.4 ps, registers 568.1 to 569.2 ps) and 97 ps of slew,
against the 22 ps step that it was sized for. The removal rule takes a
delay buffer out only where its registers then land inside the window,
and without the pad they would have been 22 ps early, so nothing took it
out.

Commit ``f8027b7`` made the trim's pads candidates for removal and keeps
what a removed pad served from being padded again. Commit ``b3ccc3c``
places a repeater for a lone buffer or clock gate input beside the driver,
and takes a pad out wherever that brings its registers nearer the median.
RC11 was stopped in timing repair after the tree stage, since both faults
would have failed the clock-path slew rule, and the clean run was started
again as RC12. A first start of RC12 at ``f8027b7`` was stopped during
placement when the second cause was found.

Run RC12: sign-off fails on one clock leaf
------------------------------------------

RC12 is ``make signoff RUN=RC12 NUM_CORES=8`` in a fresh clone with an
empty build folder. Its first start, at ``f8027b7``, was stopped during
placement. The second, at ``b3ccc3c``, ran synthesis to placement and
stopped in the tree stage on a missing bracket in the new repeater test,
and ``make signoff`` then went on in the same build folder at ``f4a4005``,
which redid the tree stage and everything after it. The earlier stages'
inputs are the same in both commits, as the flow's content digests showed.
The tree stage read 64.0 ps of clk spread at slow and 45.2 ps at fast on
placement estimates, and a worst clock pin of 60.0 ps. The sign-off
verdict:

::

   FAIL  clocks       39 of 42 items passed, 1364 s
           fail slew/func/TT: 98.819 ps (at most 60), u_mbist.g_macro[5].misr[7]$_SDFF_PP1_/CLK; 8 of 6914 pins over
   FAIL  electrical   16 of 19 items passed, 316 s
           fail slew/func/SS: 1 pins over; worst place8288/A 0.3207 ns (at most 0.32)
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 3809, recorded as 3771 (within 0.02)
           fail wire_length_um: 5.1552e+05, recorded as 4.9445e+05 (within 9.89e+03)
   SIGNOFF FAIL dieppe (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both real failures come from one leaf. A BUFx12 at (173.3, 93.7) um
drives ten MISR registers of ``u_mbist.g_macro[5]``, two of them 43 um
away, and the routed leaf reads 98.8 ps at TT and 104 ps at slow in the
ECO's view. ``place8288`` is a buffer on the output of
``u_mbist.g_macro[5].misr[31]``, a register of that leaf, whose
clock-to-output transition follows its slow clock edge. The slew mend's
35 um reach would have given those registers a repeater. The trim's lift,
the only step after the last mend that moves registers onto another
driver, checked only the slew estimate. It now also checks the reach
(commit ``91aa78d``). In the same ECO view the next worst clock net,
70.9 ps, was a repeater that ``b3ccc3c`` had put beside its driver, 70 um
from its lone load. Sign-off did not list its pins, so they read under
60 ps at TT. The record check fails only on figures that moved with the
new tree and bumps.

The three mends hold in RC12. The bench's 12 runs pass on the RTL and
on both netlists (``bench``, ``gatesim``). ``make ci``, which ran the flow
checks' endpoint count on the placed design and its test, passed at
``d07ce38`` (14 minutes), and nothing in the flow checks or their test
has changed since. Sign-off's IR check, fed from the new bump array
(24 VDD and 18 VSS points), read at the workload's 57.48 mW:

.. list-table::
   :header-rows: 1

   * - rail
     - RC7, old pattern
     - RC12, one 50 um array
     - at 1.25 times (limit 3%)
   * - VDD
     - 7.74 mV (1.23%)
     - 10.3 mV (1.64%), at a phase 3 tree buffer, (98.4, 23.5) um
     - 12.9 mV (2.04%)
   * - VSS
     - 7.97 mV (1.26%)
     - 11.3 mV (1.80%), at window macro 0's clock buffer, (20.5, 162.5) um
     - 14.2 mV (2.25%)

The shift IR script, with random fill on all 16 chains and the same
points, read 46.27 mW in shift and, scaled to 1.25 times the functional
power (71.85 mW), VDD 7.54 mV (1.20%) at window macro 4 and VSS
11.34 mV (1.80%) at stripe macro 8 (RC7: 1.20% and 1.25%). The grid was
not changed.

Other figures of RC12 (sign-off and own scripts): func setup at SS
+21.8 ps, hold +14.4 ps at SS, +12.3 ps at TT and +4.5 ps at FF (func,
shift and capture), logic power 15.74 mW (57.48 mW less the macros'
41.74 mW; clock 4.55 mW), 55,738 placed cells, utilization 52.13%, SLVT
3.88%, 2,072 hold buffers (2.76% of cell area), 70 of them on paths with
under 30 ps of setup slack at SS, scan shift through all 16 chains, DRC,
LVS and routing clean. RC12's hand-off views and their read-back were
still being written when these records were made, and were not read.

Run RC13: the repeater halfway along the wire
---------------------------------------------

Commit ``91aa78d`` also moved a lone tree cell's repeater from beside the
driver to halfway along the wire, for the 70.9 ps net above. RC13, a clean
``make signoff RUN=RC13 NUM_CORES=6`` of that commit, ran on 6 threads
beside RC12's sign-off. Its tree stage reproduced RC11's chain exactly:

::

   cts: slow  phase3     clk      sinks  1663  latency  502.6 to  730.2  mean  525.0  skew 227.6 ps

with nine BUFx8 repeaters stacked at (98.2, 23.5 to 26.2) um above
``clkbuf_0_u_mbist.g_macro[12].signature_clock``, below the ICGx1 at
(117.8, 26.2) um. RC13 was stopped there. Commit ``88fc1f8`` puts the
repeater beside the driver again, as in RC12, whose tree had no chain,
and keeps the lift's reach check. Why the halfway position fed the chain
was not found: the repeaters stand at the load's end of the wire, not
halfway, so the mend's measured pin in the later rounds is not the one
that the rule assumes.

Run RC14: the stripe macro's chain mended, the MISR leaf again
--------------------------------------------------------------

RC14 is ``make signoff RUN=RC14 NUM_CORES=8`` in a fresh clone of commit
``be9f6d7`` with an empty build folder; a first start at ``f469238`` was
stopped in synthesis to take that commit, which spaces the SRAM clock
chains' buffers 60 um apart instead of 100 um. In RC12 the stripe
macro's chain had a BUFx12 driving an 80 um step that the router took
round the macros (112 um on M5 to M7, 20 fF), and its load read 69.0 ps
at SS. RC14's synthesis and floorplan are byte-equal to RC12's. Its tree
stage read, on placement estimates:

::

   cts: slow  clk        all phases sinks  6840  mean  521.4  skew  64.8 ps
   cts: fast  clk        all phases sinks  6840  mean  317.9  skew  45.4 ps
   cts: slow  slew       8324 tree pins, worst 50.9 ps at clkbuf_4_4_0_u_mbist.g_macro\[1\].data_clock/A, 0 over 60 ps

and the SRAM clock pins 48.7 to 96.5 ps ahead of the phase 0 registers
at slow (RC12: -55.8 to 129.0 ps). The sign-off verdict:

::

   FAIL  electrical   19 of 20 items passed, 131 s
           fail pending/*: nothing fails under the pending row dieppe:electrical: remove the row
   OPEN  clocks       39 of 42 items passed, 479 s
           fail slew/func/TT: 74.015 ps (at most 60), u_mbist.g_macro[5].misr[7]$_SDFF_PP1_/CLK; 8 of 6914 pins over
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 3809, recorded as 3771 (within 0.02)
           fail wire_length_um: 5.1232e+05, recorded as 4.9445e+05 (within 9.89e+03)
   SIGNOFF FAIL dieppe (not signed off): 26 passed; failed: electrical, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The data-pin slew of RC12 is gone, and the own clock-tree script lists
only the eight MISR registers of that leaf over 60 ps (77.3 ps at SS at
``misr[7]``): the stripe chain and the lone repeater's load are under the
limit. The leaf is RC12's: the BUFx12 ``clkbuf_2_2_0`` at (173.9, 93.8) um
drives ten MISR registers of ``u_mbist.g_macro[5]``, ``misr[7]`` and
``misr[8]`` 43 um away, already so in the tree stage's database. The
reach check that ``91aa78d`` gave the lift calls the mend's test for
distant leaf pins, which skips a net that is not a leaf. While the
emptied repeater is still attached, its input is a load on the net that
the registers are lifted to, so that net is not a leaf and the lifted
pins were never measured. Commit ``74a11ce`` measures them on any net and
adds a line to the tree report with the count of leaf pins beyond the
35 um reach.

Other figures of RC14: func setup +21.4 ps at SS, worst hold +4.5 ps at FF (a scan link in
``u_window_fetch``),
power 57.44 mW of which macros 41.74 mW (logic 15.71 mW, clock
4.54 mW), IR VDD 1.63% and VSS 1.80% at the workload against 2.4%,
55,614 placed cells, utilization 52.11%, SLVT 3.95%, 1,951 hold buffers
(2.59%), 92 of them on paths under 30 ps of setup at SS, clk spread
63.8 ps at SS and 47.1 ps at FF, the mean clk arrival 508.0 ps at SS
(RC5 508.8 ps) but later than RC5's at TT and FF. Bench 17 of 17,
gatesim 24 of 24, coverage and mutants as in RC12. The ECO stage's own
view read one func hold path at FF -0.6 ps (a scan link into
``u_refiner.u_window_fetch.g_read[0].bank_data[0][131]`` with no cell to
swap), which sign-off's timing, with all 72 items passed, did not show.

Run RC15: the reach kept, the leaf still too long
-------------------------------------------------

RC15 is ``make signoff RUN=RC15 NUM_CORES=8`` in a fresh clone of commit
``74a11ce`` with an empty build folder. Its tree stage lifted no group
against the reach and read, on placement estimates:

::

   cts: slow  clk        all phases sinks  6840  mean  521.5  skew  74.9 ps
   cts: fast  clk        all phases sinks  6840  mean  317.9  skew  50.6 ps
   cts: slow  slew       8338 tree pins, worst 50.9 ps at clkbuf_4_4_0_u_mbist.g_macro\[1\].data_clock/A, 0 over 60 ps
   cts: slow  reach      0 leaf pins on 0 nets over 35 um from their driver

The registers that the lift no longer moves stay on their repeaters,
up to 57 ps after the median at slow: of the 132 registers later than
555 ps in the tree stage's database, 18 sit on such repeaters (ten of
them ``u_window_fetch.window_read_address`` bits, and the two stages of
``u_reg_port.u_request_sync``), hence the wider spread. ``misr[7]``
and ``misr[8]`` of ``u_mbist.g_macro[5]`` now hang on their repeater,
but the leaf did not get shorter: its BUFx12 at (173.9, 93.8) um still
drives eight MISR registers from x = 172.4 to 201.8 um and the repeater's
input. The ECO's view of the routed database read 111.4 ps on that leaf
at SS, and the sign-off verdict was:

::

   OPEN  electrical   16 of 19 items passed, 130 s
           fail slew/func/SS: 10 pins over; worst place8288/A 0.3562 ns (at most 0.32), _81578_/A 0.3549 ns (at most 0.32)
   OPEN  clocks       39 of 42 items passed, 489 s
           fail slew/func/TT: 105.92 ps (at most 60), u_mbist.g_macro[5].misr[12]$_SDFF_PP1_/CLK; 10 of 6914 pins over
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL dieppe (not signed off): 26 passed; failed: record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The routed leaf shows why the estimates read low. In RC14's final
database it runs 95 um, 94 of them on M2 and M3, with a branch 17 um
south of the driver and back. OpenROAD's router and its parasitic
estimate give the clock layers (M4 to M7 here) and the clock wire RC only
to clock nets that clock no register, so every leaf is routed and
estimated as a signal; more than half of RC14's 24,564 um of clock wire
lies on M2 and M3. A 35 um reach from the driver does not bound such a
leaf when its registers lie on both sides of the driver. The ECO's view
of RC15's routed database listed seven more clock nets over 57 ps at SS,
among them two SRAM chain nets at 65.5 and 72.4 ps.

Other figures of RC15: func setup +22.0 ps at SS, worst hold +6.6 ps at FF,
power 57.62 mW (macros 41.75 mW, so logic 15.87 mW; clock 4.65 mW), IR
VDD 1.64% and VSS 1.80% against 2.4%, 55,626 placed cells,
utilization 52.11%, SLVT 4.14%, 1,946 hold buffers (2.59%), 85 of them on
paths under 30 ps of setup at SS, scan shift through all 16 chains.
RC15's ``make signoff`` was stopped in the own clock-tree script to make
room for RC16, so its clock-tree, shift IR and hand-off figures were not
read.

Run RC16: clock drivers moved after routing
-------------------------------------------

Commit ``30b1081`` adds a stage after detailed routing,
``flow/clock_move.tcl``. It reads the routed database with its extraction
at SS and the func constraints, and plans a move for the driver of every
clock net whose worst load passes 57 ps, 3 ps under the mode
constraints' 60 ps as in the ECO's slew step. It makes the moves on the
global-routed database, each cell on the nearest free site so that no
other cell moves, updates the moved nets' global routes and routes the
block in detail again. A first version routed in detail on top of the
old wires instead. On a copy of RC15's routed database (6 threads) it
stopped with ``DRT-1231`` at the D pin of
``u_refiner.u_window_fetch.g_history[0].middle[147]``, at (13.9, 7.8) um,
far from every moved cell, after legalization had shifted neighbours.
With pin access computed again after legalization it read 3,329
violations at 30% of its first pass and was stopped. With each cell on a
free site and no other cell moved it stopped with ``DRT-1231`` at the
same pin.

RC16 is RC15's build continued at ``30b1081`` with ``make signoff
RUN=RC16 NUM_CORES=8``: the content digests redid only the new stage and
those after it. Of the eight nets over 57 ps, seven were planned and six
moved (one found no free site), and the new detailed route ended with 0
violations. The ECO's func view of the new database then read:

::

   eco: clock pins before the slew step: 1151 nets, worst 73.0 ps, limit 57.0 ps
   eco: clock pins after the slew step: 5 drivers to SLVT, worst 69.1 ps

The MISR leaf was no longer over 57 ps. Over it were three steps of SRAM
clock chains (64.4 ps, 65.1 ps and 73.0 ps), the phase 2 leaf whose
driver had moved (57.6 ps before, 63.3 ps after) and one new net at
57.1 ps. The chain steps have one load each, 49 to 65 um from their
driver and 16.7 to 19.8 fF, so the router took them round the macros;
moving a chain buffer only moves the long wire to the next step, and one
move landed on a free site farther from its target than before. RC16 was
stopped after its func ECO, and commit ``a54ac9a`` gives a net with one
load a BUFx8 repeater halfway along, on the nearest free site, and moves
any other driver to its loads' median point only where a free site lies
nearer that point.

Run RC17: repeaters on one-load clock nets
------------------------------------------

RC17 is RC15's build continued at ``1b09ddc`` with ``make signoff
RUN=RC17 NUM_CORES=8``, after two starts that stopped in the new stage
(``FLW-0905``: ``insert_buffer`` had not used the asked name, commit
``45da682``; ``FLW-0906``: a chain step's middle lies over a macro,
commit ``1b09ddc``). The stage planned six moves on RC15's routed
database and made them all: four BUFx8 repeaters on SRAM clock chain
steps, and the drivers of ``u_mbist.g_macro[5]``'s MISR leaf and of a
data leaf of ``u_mbist.g_macro[6]`` moved to their loads' median points. The new detailed route ended with 0
violations. The ECO's func view then read 64.9 ps at SS as the worst
clock net, ``clknet_4_4__leaf_u_mbist.g_macro[5].data_clock``, whose
driver was already SLVT and already near its loads' median point, so
the stage had left it. The sign-off verdict:

::

   OPEN  electrical   16 of 19 items passed, 113 s
           fail slew/func/SS: 10 pins over; worst place8288/A 0.3585 ns (at most 0.32), _81578_/A 0.3571 ns (at most 0.32)
   FAIL  clocks       42 of 43 items passed, 424 s
           fail pending/*: nothing fails under the pending row dieppe:clocks: remove the row
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 3809, recorded as 3771 (within 0.02)
           fail wire_length_um: 5.2038e+05, recorded as 4.9445e+05 (within 9.89e+03)
   SIGNOFF FAIL dieppe (not signed off): 26 passed; failed: clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The clock-pin slew at TT passes, worst 43.0 ps at
``u_refiner.u_window_fetch.projection_previous[127]/CLK``, 0 of 6,914
pins over, and ``signoff/pending`` no longer lists it. Other figures of
RC17: func setup +21.5 ps at SS (``vec_ready`` to
``u_vector_out.vec_data[11]``), worst hold +6.9 ps at FF, power 57.64 mW
(macros 41.75 mW, so logic 15.89 mW; clock 4.65 mW), IR VDD 1.64% and
VSS 1.80% against 2.4%, 55,630 placed cells, utilization 52.12%, SLVT
4.19%, 1,946 hold buffers (2.59%), 81 of them on paths under 30 ps of
setup at SS, scan shift through all 16 chains.

RC17's own scripts, read from its log after that record was made: the
clock-tree script failed on clock-path slew at one pin,
``clock_local_17983858576216479271/A``, 64.9 ps at SS and 60.6 ps at TT
(58.9 ps at FF), in func and in the shift and capture modes of phase 2,
on the clk spread (75.4 ps at SS against 75, 53.1 ps at FF against 50;
the ECO's late-branch step had taken SS from 85.2 to 75.3 ps) and on
mean arrivals later than RC5's (clk 514.5, 386.9 and 315.0 ps against
508.8, 375.2 and 299.2 ps at SS, TT and FF, and most phase clocks at FF).
Scan shift, utilization, SLVT share, input hold and chain balance
passed. The run was stopped in the shift IR script, so shift IR, the
test-pin arrival script and the hand-off views of RC17 were not made.

Causes read on RC17's database
------------------------------

The electrical miss sits on the ``QN`` net of
``u_mbist.g_macro[5].misr[31]``, an SDFHx1 whose output feeds six
XNOR2x2 feedback taps, a NAND2, the next flop's scan input and
``place8288``, a BUFx5 48 um away (21.2 fF of wire, 28.6 fF in all).
``report_net`` and the timer on the routed database with its SPEF:

::

   PIN place8288/A net _00842_
     OUTPUT u_mbist.g_macro\[5\].misr\[31\]$_SDFF_PP1_/QN SDFHx1_ASAP7_75t_L at 125.55 76.41
     INPUT  place8288/A BUFx5_ASAP7_75t_R at 173.718 92.34
   Wire capacitance: 21.15-21.15

The global route's estimate read 299.6 ps at that pin, and the routed
extraction 358.5 ps. The global-route stage's ``repair_design`` ran with
no margin, so it left a net 20 ps under the limit, and scan flops are on
the don't-use list, so nothing later could size the driver (the ECO's
slew step skips registers). On RC17's ``5_1_grt.odb``, 41 pins read over
90% of the limit and 226 over 80%; ``repair_design -slew_margin 20``
there inserted 39 buffers in 23 nets and resized 6 cells, and took the
pin to 35.8 ps. One of the six resized cells was a hold delay cell on
``scan_in[7]``, which the stage's later hold repair mends. The stage now
repairs to 80% of the limit (commit ``b0ee61f``).

The clock-tree script's pin is the far load of
``clknet_4_4__leaf_u_mbist.g_macro[5].data_clock``. Its BUFx12 stands
beside a dummy load east of window macros 5 and 6, and its other load
39 um west of them. The router took the net down to the macros' south
edge on M4, along it and up again, 95 um of wire for 18.5 fF. The clock
move stage had left it because the driver already stood at its loads'
median point. Loads more than 20 um from a central driver now take a
BUFx8 repeater halfway to their median point, a site within a tenth of
the way of either end is refused, and where the middle lies over a macro
the repeater may stand just outside the middle of that macro's edges, on
the shortest way (commits ``b0ee61f`` and ``1183cee``). The apply step,
run on RC17's global route up to detailed routing, placed this net's
repeater at (144.99, 77.22) um, 48 of the 95 um from the driver, and
split the phase 2 leaf of ``u_refiner.u_window_fetch.u_span_gate``
(57.6 ps) 23 of 64 um from its driver. It was not routed or timed.

Run RC18: release 1.3
---------------------

RC18 is ``make signoff RUN=RC18 NUM_CORES=8`` in a fresh clone of
``b0ee61f`` into an empty build folder, 120 minutes to the sign-off
verdict. While placement ran, the clone was moved to ``1183cee``, which
changes only ``flow/clock_move.tcl``; that script is read only by the
clock move stage, which began after the move, so every stage ran once
and on the content of ``1183cee``. The global route's repair at 80% of
the slew limit found 37 nets and inserted 51 buffers in 31 of them (8
and 11 in RC17). The clock move stage planned nine moves and made them
all, six of them repeaters: the two leaves with a central driver took
theirs 23 of 64 um and 48 of 95 um from the driver, the second just
south of window macro 6. The new detailed route ended with 0
violations, and the ECO's func view read:

::

   eco: clk at slow after the late-branch step: 58 cells to SLVT, mean 512.8 ps, 486.4 to 561.0 ps, spread 74.6 ps
   eco: clock pins before the slew step: 1157 nets, worst 52.1 ps, limit 57.0 ps
   eco: 0 slew swaps

The sign-off verdict:

::

   FAIL  electrical   19 of 20 items passed, 126 s
           fail pending/*: nothing fails under the pending row dieppe:electrical: remove the row
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 3809, recorded as 3771 (within 0.02)
           fail wire_length_um: 5.2023e+05, recorded as 4.9445e+05 (within 9.89e+03)
   SIGNOFF FAIL dieppe (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slew at SS is 303.2 ps at ``place7907/A`` against 320 ps, so
the row was removed (commit ``b93f1ef``). A ``--record`` run at
``b93f1ef`` on RC18's database, from a clone whose ``build/`` pointed at
RC18's build folder, ended in ``SIGNOFF PASS dieppe: 28 passed`` and
wrote RC18's figures to ``runs/signoff.csv`` (commit ``5485b1c``). The
``--release`` run at ``5485b1c`` ended in:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is signed off in RC18. Its figures against RC17:

.. list-table::
   :header-rows: 1

   * - figure
     - RC17
     - RC18
   * - worst slew at SS (limit 320 ps)
     - 358.5 ps, 10 pins over
     - 303.2 ps, 0 over
   * - clock-pin slew at TT (limit 60 ps)
     - 43.0 ps
     - 43.3 ps
   * - clock-path slew at every tree pin, SS (own script, limit 60 ps)
     - 64.9 ps, 1 pin over
     - 52.1 ps, 0 over
   * - func setup at SS, worst hold (FF)
     - +21.5 ps, +6.9 ps
     - +21.3 ps, +5.6 ps
   * - port-register skew, clk at SS (limit 47.2 ps)
     - 37.9 ps
     - 40.2 ps
   * - static IR at the workload (limit 2.4%)
     - VDD 1.64%, VSS 1.80%
     - VDD 1.64%, VSS 1.80%
   * - shift IR at 1.25 times (own script, limit 3%)
     - not made
     - VDD 1.20%, VSS 1.80%
   * - power, logic power
     - 57.64, 15.89 mW
     - 57.63, 15.87 mW
   * - placed cells, utilization, SLVT
     - 55,630, 52.12%, 4.19%
     - 55,671, 52.13%, 4.07%
   * - hold buffers, under 30 ps of SS setup
     - 1,946, 81
     - 1,945, 86
   * - clk spread SS / FF (release 1.2's 75 / 50 ps)
     - 75.4 / 53.1 ps
     - 74.7 / 55.1 ps

In the release run the design's own bench covers 99.4% of lines and
99.0% of branches and catches 93.3% of mutants (100% of control
mutants). Of the own scripts, scan shift, utilization, SLVT share, input
hold, chain balance, shift IR and test-pin arrival pass. The clock-tree
script passes on clock-path slew in every mode and corner and on the
spread at SS, and fails on the clk spread at FF (55.1 ps against
release 1.2's 50 ps) and on mean or latest arrivals later than RC5's
(clk 512.6, 385.4 and 313.7 ps against 508.8, 375.2 and 299.2 ps at SS,
TT and FF, reg_clk, and the phase clocks at FF). The hold-buffer script
passes on area (2.59%) and count and fails on 86 buffers under 30 ps of
setup at SS. These are release 1.2's own targets against release 1.1,
which no run since RC7 has met together, and none is a target of the
specification.

RC18's hand-off step stopped at the functional IR report, so ``make
signoff`` also failed there:

::

   ir_report: VDD solved at 57.628 mW, the sum of 55684 instance powers
   ir_report: FAIL, cannot run: ir/VSS.log does not give the 11.4 mV of the report

The solver's log gives ``Worstcase IR drop: 1.13e-02 V`` and sign-off's
item 11.4 mV, both rounded from 11.35 mV, and the script allowed them
0.01 mV apart. It now allows half a step of each rounding (commit
``ad51451``), and ``make handoff-test`` writes the report from the
signed-off folder and from a copy whose VSS log gives 1.16e-02 V, which
must fail. ``make handoff RUN=RC18`` at ``ad51451``, from a clone whose
``build/`` pointed at RC18's build folder, wrote the views again: the
read-back gave all nine mode and corner figures equal to sign-off's,
``readback: 0 misses`` and ``readback: PASS``, and ``manifest.tsv`` lists
22 files with commit ``ad514510b218`` and run RC18. ``make
handoff-test`` on those views ended in ``handoff test: PASS, the
read-back passes the views and fails every bad input``, the moved VSS
drop among the faults caught.

What is open
------------

Release 1.3 is signed off in RC18, and each of its three mends is met
there. Open are release 1.2's own targets that RC18 misses, listed in
``signoff/pending``: the clk spread at FF (55.1 ps against 50), the
insertion delay bound of RC5 (clk mean 3.8 ps later at SS, 10.2 ps at
TT and 14.5 ps at FF), and 86 hold buffers on paths under 30 ps of setup
at SS. Their causes were not read in RC18.

Weaknesses that stand: the clock move stage plans from one extraction
and does not iterate, so a net that the new route makes worse is caught
only by the ECO's SLVT step; the tree stage's estimates read leaf nets
low, since the router and the estimate treat leaves as signals, which is
why the move stage exists; the flow's stages read the port constraints
before parasitics, so their reference register differs from sign-off's;
the repair at 80% of the slew limit resizes a few hold delay cells, which
the hold repair after it mends again; the hand-off views of release 1.3
were written by a second hand-off run on RC18's database, not by RC18's
own; RC18's clone moved from
``b0ee61f`` to ``1183cee`` during placement, as given above.
