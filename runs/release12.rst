Release 1.2: clock tree, hold repair, power and hand-off
========================================================

Release 1.1 (run RC5) is signed off, but its clock tree spread clk over
274 ps at SS once routed, hold repair added 4,501 buffers, and its worst
setup path carried six of them. This record gives the cause found for each
class, the change, the trials that judged it at the tree stage and at
global route, and the clean run RC6. The trials ran on RC5's placed
database (``3_place.odb``, commit ``b48d68d``) with copies of the flow
scripts, each in a build folder of its own, on 4 to 6 threads.

Where the skew came from
------------------------

The clock-tree script (``scripts/metrics/clock_tree.py --estimate``) read
RC5's tree-stage database with the mode constraints, one corner a session.
99% of the 6,844 clk registers lay within 78.5 ps at SS, and 29 registers
more than 50 ps after the mean set the tail. The latest hung behind seven
``delaybuf`` cells that the tree builder's latency balancing put between a
phase gate and the ``_regs`` subtree of the stripe SRAM's wrapper clock:

::

   clock_tree:    1   654.0 ps (+114.4 from the mean) u_window_load.write_position[9]
   clock_tree:      tree: ... u_clock_reset.g_phase[0].u_phase_gate.u_icg > delaybuf_48_clk ..
                    delaybuf_53_clk > clock_local_... > delaybuf_54_clk > clkbuf_regs_4_clk > ...

Routed, the same registers kept their order: the arrivals moved 57.5 ps
earlier on average from the placement estimate to the extracted wires,
with a standard deviation of 8.5 ps, so the tree stage's estimates are a
fair guide to the routed spread.

The change: a trim step in the tree stage
-----------------------------------------

After the builder and the slew mend, ``flow/clock_tree.tcl`` times every
register on clk at slow and takes the median. A ``delaybuf`` or
``clock_delay`` buffer above registers later than the median plus 18 ps
comes out where its subtree's mean stays within the window without it. The
top of a subtree that lies early takes ``BUFx2_ASAP7_75t_R`` delay
buffers, about 22 ps each, and so do early registers that share a leaf
with others inside the window. A late group below a slew repeater moves
onto the repeater's input net where its slew stays within the mend limit.
The cells above an SRAM's clock chain stay, since the chain is tuned to
them. The step runs before the SRAMs are hung and again after the last
slew mend. The port-register delays of release 1.1, which brought early
port registers to the mean, are left out, since the trim does that for
every register. The lend to vector_out's input side and the hoist of late
port registers stay.

Hold repair at its cause
------------------------

``hold_classes_rc5.rst`` classes each of RC5's 4,501 hold buffers by the
worst hold path through it: 2,536 on scan links (a flop's QN straight to
the next flop's SI), 1,051 on internal paths, 888 on port inputs, 18 at
SRAM inputs and 8 others. In 2,501 of the scan links the capturing flop
was clocked later than the launching one, by a median of 80.5 ps at SS,
which is the tree's skew. Through most buffers 20 to 50 ps of hold slack
was left, so the repair's margin also cost buffers. On the tree of trial
T7, before repair, 1,817 SI pins stood under the flow's 15 ps margin and
only 429 of them under 0 ps. 106 of RC5's buffers sat on paths with under
30 ps of setup at SS, six of them on the worst func setup path.

``flow/repair_hold.tcl`` now repairs every endpoint but the scan inputs to
15 ps and the scan inputs to 10 ps, with the kit's ``HB*xp67_ASAP7_75t_R``
hold cells freed for the repair (the platform bars every ``xp`` cell). No
hold buffer goes where setup would keep less than 35 ps, except in a last
pass for port inputs whose budgets leave room for neither, such as
``vec_ready`` into ``u_vector_out``. The flow SDC gives every input an
ideal edge for hold (``set_input_transition -min 0``) and sign-off's BUFx4
for setup.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk spread at the tree stage, SS / FF (ps)
     - latest port register after the mean, SS (ps)
     - hold buffers after the tree's repair
     - global route, setup / hold at SS, hold at FF (ps)
   * - RC5
     - release 1.1
     - 157.0 / 98.1
     - 40.8
     - 4,262
     - -6.7 / +16.3, +8.5
   * - T7
     - first trim (deepest cell first, subtree padding only), hold guard 35 ps
     - 89.6 / 49.5
     - 56.0
     - 3,642
     - +9.1 / -7.0, -15.7
   * - T8
     - trim with leaf padding and repeater lifts; hold repair with HB cells and a 10 ps scan-link margin
     - 72.1 / 43.1
     - 55.8
     - 1,850
     - +12.1 / -18.1, -26.5
   * - T9
     - T8's tree with the hoist, whose guard compares with the tree before the first move
     - 72.1 at SS before the hoist; stopped in the hoist
     - 55.8 (no move kept in 10 of 14 groups)
     - not run
     - not run

The flow's timing reads both corners in one session with the flow SDC, so
its setup figures include 30 ps of uncertainty and its hold figures are not
sign-off's. In T7 and T8 the hold left at global route was all on paths
from ``vec_ready`` into ``u_vector_out``: in T8, ``vec_valid`` had 31.1 ps
of setup at SS and stood 26.5 ps short of hold at FF, with the setup guard
refusing every buffer. Release 1.1 lent those registers up to 40 ps of
later clock and repaired hold with no setup guard. Commit ``98b3309``
brings the lend back after the trim, and ``ef1dd61`` lets the last hold
pass spend setup down to 0 ps, as release 1.1 did.

In T9 the hoist's push guard compared each move with the tree before the
first move, as the review of release 1.1 asked. It refused the only move
that brings four ``window_load`` skid registers from 55.8 ps late to the
mean, because earlier moves had pushed 228 other port registers to
27.7 ps, and sign-off allows 47.2 ps. Commit ``d3715ef`` compares with the
tree before each move again, as in release 1.1, and the weakness stays
listed.

Run RC6: the tree met, hold repair stopped
------------------------------------------

RC6 was a clean ``make signoff`` of commit ``078ea16`` on 8 threads. Its
placement equalled the trials' (the trim's first round read the same
505.2 to 588.7 ps as T9). At the tree stage, on placement estimates, the
clock-tree script read every judged clock within its limits:

::

   clock_tree: clk           func     slow     6844   531.7    510.8   560.2    49.4  75.0 ... PASS
   clock_tree: clk           func     fast     6844   310.5    298.2   331.8    33.6  50.0 ... PASS
   clock_tree: shift_clk0    shift    slow     1727   610.3    587.7   636.1    48.4  75.0 ... PASS
   cts: slow port registers 685, earliest 20.8 ps before the mean, latest 27.6 ps after it

The hoist kept the move of the four ``window_load`` skid registers from
55.8 ps late to 12.1 ps early. The tree's repair then added 1,843 hold
buffers (2.48% of cell area), but left ``u_vector_out.vec_data`` 14.0 ps
short of hold at FF:

::

   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   repair: 1843 hold buffers, 187.8 um2, 2.48% of cell area
   timing: fast setup     71.5 ps  hold    -14.0 ps

Once ``HB*xp67`` is free, the repair takes the hold cell with the most
delay, about 110 ps at SS for ``HB4xp67``, and the setup of the
``vec_ready`` paths has no room for it even in the pass without a setup
guard. Release 1.1 repaired those paths with plain buffers. RC6 was
stopped during global route. Commit ``b9f6bea`` makes the last pass use
plain buffers again.

Trial RC6b: RC6's database resumed with the fix
-----------------------------------------------

To see the fix before the clean run ended, RC6's build folder was brought
to commit ``b9f6bea`` and ``make signoff`` resumed on 6 threads. The
stage digests reran the tree's repair and every later stage from RC6's
tree. It is not a clean run. After the tree's repair, hold stood at -0.9 ps
at FF in the flow's view (from -14.0 ps); after global route, setup read
-26.6 ps at SS in the flow's view, on ``vec_ready`` into
``u_vector_out.vec_data``, and the ECO's func run, which times the mode
constraints as sign-off does, read -20.1 ps before its swaps and +19.1 ps
after 62 of them. Sign-off of RC6b passed every check but the record
(the workload's power moved from 58.852 to 57.481 mW), with func setup
+19.2 ps at SS and hold at least +6.5 ps in every mode and corner. Its
detailed routing ran on 6 threads, so RC7's figures below differ from it
by a few tenths of a picosecond.

Run RC7: release 1.2
--------------------

RC7 is a clean ``make signoff RUN=RC7 NUM_CORES=8`` of commit ``b9f6bea``
in a fresh clone with ``build/`` pointing at an empty folder. It took 124
minutes to the sign-off verdict. Every check passed but the record check,
which compares with release 1.1's figures:

::

   FAIL  record       17 of 18 items passed, 0 s
   SIGNOFF FAIL dieppe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failed item is ``power_mw``: 57.478 mW against the recorded
58.852 mW, beyond the 2% that the record allows. A ``--record`` run at
``b9f6bea`` with ``build/`` pointing at RC7's folder wrote RC7's figures
(commit ``f8c7992``)::

   SIGNOFF PASS dieppe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the ``--release`` run at ``f8c7992``, which applies the release bars
and compares with that record, gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths (``signoff_paths.txt``): func setup at SS +19.3 ps from
``vec_ready`` to ``u_vector_out.vec_data[15]``, and hold at FF +5.8 ps in
every mode on a scan link,
``u_refiner.u_window_fetch.projection_previous[53]`` (QN) to
``u_refiner.u_match_array.u_previous_tree.total[0]`` (SI).

.. list-table:: Release 1.2's targets on RC7, after routing and the ECO
   :header-rows: 1

   * - target
     - RC5
     - RC7
     - met
   * - clk spread at the flops in func, SS / FF (at most 75 / 50 ps)
     - 156.2 / 98.0 ps
     - 74.7 / 39.2 ps
     - yes
   * - each shift and capture phase clock, SS / FF
     - up to 147.4 / 91.1 ps
     - up to 68.5 / 35.8 ps (``shift_clk2``)
     - yes
   * - insertion delay no later than RC5's, mean and latest, each clock
     - clk 508.8 / 622.9 ps at SS
     - clk 499.5 / 545.2 ps; ``shift_clk3`` mean 591.9 ps against 587.2
       at SS (1.1 to 4.7 ps later at every corner); ``test_clk`` 0.1 to
       0.5 ps later
     - no
   * - SRAM clock pins ahead of the clk flops' mean, SS
     - 30.4 to 91.0 ps
     - 20.0 to 81.9 ps
     - reported
   * - hold buffers (at most 2,250)
     - 4,501
     - 1,977 (2.63% of cell area)
     - yes
   * - hold buffers on paths under 30 ps of SS setup (none)
     - 106
     - 84
     - no
   * - logic power, sign-off's power less the macros' (10% lower)
     - 17.15 mW (clock 4.85, leakage 0.68)
     - 15.78 mW, 8.0% lower (clock 4.75, leakage 0.29)
     - no
   * - func setup at SS (at least +20 ps)
     - +7.2 ps
     - +19.3 ps
     - no
   * - hold in every mode at SS, TT and FF (at least +5 ps)
     - +2.0 ps
     - +16.6, +13.2 and +5.8 ps
     - yes
   * - inputs, ideal edge and BUFx4, every corner (no negative hold)
     - -0.95 ps (SS), -1.87 ps (FF), ideal edge
     - +5.5 ps ideal, +8.0 ps BUFx4 (``reg_wdata``, shift and capture FF)
     - yes
   * - hand-off read-back within 1 ps of sign-off, 9 modes and corners
     - func FF hold -0.7 ps against +2.2 ps
     - 0 misses, all nine equal to sign-off's; ``make handoff-test`` passes
       on RC7's views once its wrong-corner check was corrected (below)
     - yes

What limits the misses
----------------------

* Insertion delay. The trim moves the registers to the median of the
  placement estimate, which raises the early ones. ``shift_clk3`` joins
  the register domain, whose clock the trim does not time, and its mean
  rose by up to 4.7 ps. ``test_clk`` in func clocks only the phase
  counter, behind 27 delay buffers that no step of this release changed,
  and moved by half a picosecond with the routing. A bound of RC5's own
  figures leaves no room for routing noise. One attempt.
* Hold buffers under 30 ps of setup. Of the 84 buffers, 41 lead into
  ``u_vector_out`` (33 of them straight to ``vec_data``) and
  ``u_luma_out``'s select gates, on the paths from the ready inputs, where
  the port budgets leave a window narrower than a hold buffer's delay at
  SS. The other 43 lead into internal logic gates and were not traced
  further. The repair refuses them at a 35 ps guard (T7, T8), hold then
  fails, so the last pass places them with no guard. Three attempts (T7,
  T8, RC7).
* Logic power. The Vt recovery stage gave 5.8% alone on RC5 (V1), and
  with the trimmed tree and the hold cells 8.0%. The clock tree's power
  fell only from 4.85 to 4.75 mW: the trim removed 15 delay buffers and
  added 124, and the flops' clock pins, which no tree change removes,
  carry most of it. Two attempts.
* Func setup at SS, 0.7 ps short. The worst path is the same ``vec_ready``
  window, which the ECO brought from -20.1 ps (RC6b's reading) to
  +19 ps by swapping 62 cells. Raised repair margins are one attempt.

After RC7: second attempts on the missed targets
------------------------------------------------

RC7 missed four of release 1.2's own targets: the insertion delay bound
(T1), hold buffers on paths under 30 ps of SS setup (T2), the logic power
cut (T3) and func setup at SS (T4). T2 had had three attempts. For the
other three a cause was read off RC7's databases and sign-off's tables, a
change was tried on a copy of RC7's databases, and the changes went into
run RC8 (below).

Insertion delay (T1): the test clock's trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's shift constraints at SS, timed on RC7's final database, show
every phase clock starting at the ``test_clk`` port and reaching the core
root multiplexer ``_89466_`` through the port buffer, two builder buffers,
the test-mode gate ``_89465_`` (``AND2x2_ASAP7_75t_R``) and two more
builder buffers, about 170 ps that no func clock passes. The phase counter
(``test_clk`` in func) shares only the port buffer, and then 27 delay
buffers of its own. The ECO's func run now steps those cells to SLVT
(``fast_test_trunk`` in ``flow/eco_helpers.tcl``); a flavour swap keeps
the footprint, so no wire changes.

Trial TB1 ran the ECO, Vt recovery and finish stages on a copy of RC7's
``5_2_route.odb`` and ``5_2_route.spef`` on 4 threads, with the step above,
RC7's 7 ps hold margin and on-chip variation set in the func run (which
changed none of the func run's figures, so it was not kept). Six cells
were stepped. ``signoff run --only timing,power`` passed its nine checks
(func setup +19.3 ps at SS, hold +5.8 ps, power 57.481 mW against RC7's
57.478 mW), and the own clock-tree script passed every clock, mode and
corner:

::

   clock_tree: shift_clk3    shift    slow     1729   563.4    545.6   598.4    52.8  75.0    587.2   628.3  ...  PASS
   clock_tree: shift_clk3    shift    fast     1729   338.2    325.1   356.8    31.7  50.0    345.6   377.3  ...  PASS
   clock_tree: test_clk      func     slow        2   695.0    695.0   695.0     0.0     -    698.5   698.6  ...  PASS
   clock_tree: test_clk      shift    slow        8   608.0    577.2   695.0   117.7     -    644.9   698.6  ...  PASS

``shift_clk3``'s mean moved from 591.9 to 563.4 ps at SS, the phase
counter from 699.0 to 695.0 ps; clk in func is unchanged (74.7 ps spread,
mean 499.5 ps).

Func setup (T4): the ECO's hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RC7's ECO func run stopped at +18.8 ps of SS setup in its own view
(sign-off +19.3 ps): the swap of ``input137`` to SLVT would have taken
the ``vec_ready`` paths to +24.3 ps but left 6.1 ps of hold at FF against
the run's 7 ps margin, and was undone. A probe that loads both corners as
the ECO does, with sign-off's own parasitics on RC7's final database, read
those paths' hold at 10.0 ps against sign-off's 10.4 ps, and the worst
hold at 5.78 ps against sign-off's 5.78 ps. The ECO's hold margin is now
6 ps, 1 ps above the release's 5 ps.

Trial TB2 repeated TB1 with the 6 ps margin (the scripts of commit
``aec6f03``). The func run kept 38 swaps (RC7 63) and ended at +22.6 ps
in its own view; ``signoff run --only timing,power`` passed its nine
checks with func setup +23.1 ps at SS, hold +5.8 ps (the same scan link
as RC7) and power 57.481 mW.

Logic power (T3): smaller tree buffers under an SLVT trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's instance powers of RC7 put 4.07 mW of the 15.78 mW of logic
power in the builder's ``BUFx8`` and ``BUFx12`` clock buffers: 399 leaf
``BUFx8`` drive 11.4 registers on average, and 413 branch ``BUFx12`` 7.5
pins. A probe on RC7's final database with sign-off's parasitics and
activity (P1) swapped them in place and summed the instance powers as
sign-off does:

.. list-table::
   :header-rows: 1

   * - swap
     - logic power (mW)
     - clock buffers (mW)
     - register clock arrival at SS, mean (ps)
     - worst register clock-pin slew at SS (ps)
   * - none (RC7)
     - 15.782
     - 4.666
     - 535.0
     - 46.9
   * - 399 leaf ``BUFx8`` to ``BUFx4``
     - 15.314
     - 4.205
     - 545.6
     - 58.8
   * - and 413 branch ``BUFx12`` to ``BUFx8``
     - 15.042
     - 3.936
     - 559.3
     - 58.8

The arrivals here are the late (derated) ones, so they read higher than
the clock-tree script's. Smaller buffers cut enough power for T3 but add
latency and slew, so the tree stage now steps the builder's buffers below
the phase gates one size down only where no pin that they or their driver
feed passes 38 ps on placement estimates, and wins the latency back where
every register of a clock passes: the clock ports' trunks, the core root
multiplexer, the buffers from it to the phase gates, the phase gates and
the top two buffer levels of each phase tree step to SLVT.

Trial TA ran the tree stage on RC7's placement (``3_place.odb``) on 8
threads. 39 trunk cells stepped to SLVT, and 596 of the 776 buffers below
the phase gates one size down (180 kept their size at the slew limit).
The tree came out earlier and wider than RC7's on placement estimates:

::

   TA   cts: slow  clk        all phases sinks  6840  mean  511.8  skew  62.9 ps
   TA   cts: fast  clk        all phases sinks  6840  mean  309.8  skew  40.8 ps
   RC7  cts: slow  clk        all phases sinks  6840  mean  527.1  skew  49.4 ps
   RC7  cts: fast  clk        all phases sinks  6840  mean  308.4  skew  33.6 ps

The own clock-tree script on TA's tree-stage database named the late
registers: ``u_mbist.g_macro[8]``'s signature registers, 33.8 to 45.5 ps
after the mean at SS, below the signature gate, two builder delay buffers
that the trim does not take out and a slew repeater. In RC7 the latest
registers at the tree stage were 28.5 ps after the mean, and 45.7 ps once
routed, so TA's tree would likely have missed the 75 ps bound once
routed. Commit ``22f209a`` therefore lets the trim give the nearest
smaller buffer above each register later than its window the old size
back, and ends the round so that the next one times the tree anew. TA
was stopped during the tree's repair; its first attempt had stopped in the
second trim, where a chain of two leaf pads looked for the first pad
under the name it had asked for, which ``insert_buffer`` does not keep
(the trim now follows the wire to it), and its second attempt stopped when
its script was edited during the run.

Run RC8 (commit ``22f209a``, the power step, the trim's restore rule, the
test-clock trunk and the 6 ps hold margin) was started as a clean
``make signoff`` on 8 threads. At its tree stage the restore rule gave 22
and then 12 buffers their size back, and clk spread over 57.4 ps at SS
and 39.2 ps at FF on placement estimates (RC7 49.4 and 33.6 ps), mean
507.1 ps (RC7 527.1 ps). The own clock-tree script on that database named
one register, ``u_mbist.g_macro[8].failed``, 41.7 ps after the mean, alone
on a slew repeater below ``clkbuf_2_1_0_u_mbist.g_macro[8].signature_clock``,
and the next one 30.9 ps after it. Without that register the spread was
46.7 ps.

Clock spread (T1): faster branches above late registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RC7's latest registers moved from 28.5 ps after the mean at the tree stage
to 45.7 ps once routed, so RC8's lone late register was likely to take clk
past 75 ps once routed. A fix at the tree stage would have needed another
tree-stage trial before the clean run, so the ECO's func run now reads
every clk register's arrival at slow on the routed database, as sign-off
measures it, and steps to SLVT each buffer or clock gate above a register
more than 32 ps after the mean whose registers all lie more than 12 ps
after it (``fast_late_branches``). Cells above an SRAM clock pin stay.

Trial TB3 ran the ECO's func run of commit ``190b5c8`` on RC7's routed
database. It stepped three cells above ``u_window_fetch.g_history[1]``'s
five latest registers (a ``clock_local`` repeater, a trim pad and the leaf
buffer) and read clk's spread at slow from 74.7 ps (the own script's RC7
figure) to 55.6 ps:

::

   eco: clk at slow before the late-branch step: 6844 registers, mean 499.6 ps, 470.5 to 545.3 ps, spread 74.7 ps
   eco: clk at slow after the late-branch step: 3 cells to SLVT, mean 499.6 ps, 470.5 to 526.1 ps, spread 55.6 ps

TB3 was stopped after that run's first setup round; no sign-off ran on it.

Runs RC8 and RC9
~~~~~~~~~~~~~~~~

RC8 is a clean ``make signoff RUN=RC8 NUM_CORES=8`` of commit ``22f209a``
and RC9 one of commit ``190b5c8`` (RC8's flow with the late-branch step),
each from a fresh clone into an empty build folder, partly side by side.
RC8 reached its sign-off verdict in 93 minutes and RC9 in 103. Their
stages gave the same figures up to detailed routing (RC9's ECO read RC8's routed spread, 71.9 ps, before
its step). Both trees added 1,781 hold buffers at the tree's repair and
routed with no overflow (global route usage 17.46%).

.. list-table:: Release 1.2's targets, RC7 against RC8 and RC9
   :header-rows: 1

   * - target
     - RC7
     - RC8
     - RC9
   * - clk spread at SS / FF (75 / 50 ps)
     - 74.7 / 39.2 ps
     - 71.9 / 48.2 ps
     - 59.9 / 44.7 ps
   * - each shift and capture phase, SS / FF
     - up to 68.5 / 35.8 ps
     - up to 72.0 / 44.9 ps (``shift_clk2``)
     - up to 59.9 / 40.4 ps (``shift_clk2``)
   * - insertion delay no later than RC5's
     - missed (``shift_clk3`` +4.7 ps, ``test_clk`` +0.5 ps at SS)
     - met at every clock, mode and corner (clk mean 480.5 ps at SS,
       ``shift_clk3`` 546.8 ps, ``test_clk`` 694.6 ps)
     - met at every clock, mode and corner (clk mean 480.2 ps at SS)
   * - hold buffers (at most 2,250), and under 30 ps of SS setup (none)
     - 1,977, 84 under 30 ps
     - 1,853, 70 under 30 ps
     - 1,853, 66 under 30 ps
   * - logic power, 10% under 17.15 mW
     - 15.78 mW (8.0%)
     - 15.42 mW (10.1%; clock 4.44 mW)
     - 15.45 mW (9.9%; clock 4.45 mW)
   * - func setup at SS (+20 ps)
     - +19.3 ps
     - +24.8 ps
     - +25.0 ps
   * - hold, every mode and corner (+5 ps)
     - +5.8 ps
     - +7.6 ps
     - +7.6 ps
   * - clock-path slew at every tree pin, every corner (60 ps)
     - 59.2 ps at SS
     - 61.3 ps at SS on one pin
     - 61.5 ps at SS on two pins

Every sign-off check of RC8 and of RC9 passed, the record check too
(power 57.121 and 57.150 mW against RC7's 57.478 mW):
``SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
RC9's late-branch step stepped six clock cells and read clk's routed
spread at slow from 71.9 to 59.8 ps in the ECO's view (59.9 ps by the own
script), but its SLVT cells and the swaps after them cost 0.03 mW, so RC9
missed the power cut by 0.1 point where RC8 met it. The own clock-tree
script failed RC8 on one clock pin and RC9 on two. ``u_mbist.g_macro[9].failed``
read 61.3 ps (RC8) and 61.5 ps (RC9) at SS against the mode constraints'
60 ps, alone at the end of a
long leaf wire from the ``BUFx16f`` of ``clkbuf_2_2__f_u_mbist.g_macro[9].signature_clock``
(the builder's own buffer, which the power step leaves as it is), and in
RC9 the input of a slew repeater below ``clkbuf_1_0__f_u_clock_reset.g_phase[2].u_phase_gate.gated_clock_regs``
read 60.2 ps. Both nets are long wires whose routed slew reads far over
the tree stage's estimate, which the mend holds to 45 ps. The
requirement asks for the tree to meet that limit at the slow corner and
for ``make signoff`` to fail where a pin is over it, so neither RC8 nor
RC9 is released, and release 1.2 stays commit ``b9f6bea`` (run RC7).

Clock-path slew: the drivers of slow clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``0f8fa23`` adds a last step to the ECO's func run: every load of
a clock net is timed at slow, and the driver of each net with a pin over
57 ps (3 ps under the limit, for the difference between the flow's
extraction and sign-off's) steps to SLVT. Trial TB4 ran the ECO, Vt
recovery and finish stages of that commit on a copy of RC9's
``5_2_route.odb`` and ``5_2_route.spef`` on 4 threads:

::

   eco: clock pins before the slew step: 1200 nets, worst 61.6 ps, limit 57.0 ps
   eco: clock slew clkbuf_1_0__f_u_clock_reset.g_phase\[2\].u_phase_gate.gated_clock_regs BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL ... at 60.2 ps
   eco: clock slew clkbuf_2_2__f_u_mbist.g_macro\[9\].signature_clock BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL ... at 61.6 ps
   eco: clock pins after the slew step: 2 drivers to SLVT, worst 59.9 ps

On TB4's final database ``signoff run --only timing,power`` passed its
nine checks (func setup +25.0 ps at SS, hold +8.2 ps, power 57.153 mW, so
logic power 15.46 mW, 9.9% under 17.15 mW), and the own clock-tree script
passed every clock, mode and corner, with the worst clock-path slew at
59.7 ps at SS, clk spread 65.1 / 44.7 ps at SS / FF and every insertion
delay within RC5's. A stronger driver on the same wire won only 1.8 ps,
so TB4 meets the limit by 0.3 ps. TB4 is not a clean run, and the head
(``0f8fa23``, and ``1f0cfac`` after it) has not been built clean.

Logic power (T3) again: the Vt stage's setup floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RC9 missed the power cut by 0.02 mW. The Vt stage's own func view at
slow had read the same worst setup as sign-off within 0.05 ps in RC7,
RC8 and RC9 (19.3, 24.8 and 25.0 ps), while its floor kept 5 ps over the
release's 20 ps. Commit ``1f0cfac`` sets the floor to 22 ps and adds a
30 ps band. Trial TB5 ran the Vt and finish stages of that commit on TB4's
ECO database on 4 threads. The swap run kept 15,084 swaps and ended at
22.0 ps, and ``signoff run --only timing,power`` passed its nine checks
with func setup +22.0 ps at SS, hold +7.6 ps and power 57.125 mW, so
logic power 15.43 mW, 10.04% under 17.15 mW (TB4 15.46 mW). The cut is
met by 0.007 mW, which routing noise in a clean run can take away.

What is open after RC9
~~~~~~~~~~~~~~~~~~~~~~

* Release 1.2 is still RC7, which misses T1's insertion bound, T2's
  buffers under 30 ps, T3 and T4.
* The head's flow, built clean, should give RC9's tree and routing and
  TB5's ECO and Vt stages, since the stages up to detailed routing are
  unchanged and ran alike in RC8 and RC9. TB4 met T1 and the clock-path
  slew rule by the own clock-tree script, and TB5, which changed only
  data cells and registers after it, met T3 (by 0.007 mW) and T4. Both
  miss T2's buffers under 30 ps (66 in RC9, from the ready inputs' window
  as in RC7; T2 has had attempts T7, T8, RC7, RC8 and RC9). RC8, without the
  late-branch step, met T3 at 15.42 mW. TB4 and TB5 ran only the timing
  and power checks, and TB4 the own clock-tree script too; RC9, which
  differs from them by two cells' flavour and the Vt stage's swaps, passed
  every sign-off check.
* The clock-path slew margin is 0.3 ps on TB4. The lasting fix is at the
  tree stage, where the mend reads a long leaf wire's slew at placement
  estimates far under its routed value.
* The tree stage's power step leaves u_mbist.g_macro[8]'s failed register
  41.7 ps after the mean at placement estimates; the ECO's late-branch
  step corrects it once routed.

Weaknesses of release 1.2
-------------------------

* ``make handoff-test`` first failed on RC7's views: its wrong-corner case
  required a hold miss at FF, which RC5's views showed, while RC7's worst
  func hold at FF lies on an internal scan link and stays 5.79 ps with the
  SS file. The read-back did fail that case (exit 1) on the reference
  registers. The check now accepts either miss, and the test passes on
  RC7's views.

* The hoist's push guard compares with the tree before each move (T9).
* The trim's delay buffers carry names from ``clock clicks``, so two runs
  of one commit name them differently. RC6 and T9 gave the same figures,
  and RC7's stages matched RC6b's reports exactly up to detailed routing,
  whose result depends on the thread count (RC6b on 6 threads).
* The Vt recovery stage times the SDC on the database before its swaps,
  so its port budgets use the old mean clock arrival; sign-off of RC7 read
  them on the final database.
* What sign-off leaves unjudged is as in release 1.1: DRC on a sample of
  windows, LVS without device extraction, SRAM timing from typical views
  with a 10% derate, and the crossing entries given with a reason.
* The ECO's late-branch and slew steps change flavours only. A slow clock
  pin at the end of a long wire gains little from a stronger driver, so
  TB4 met the 60 ps clock-path limit by 0.3 ps.
* The trim's chained leaf pads had looked for the first pad under the
  name that ``insert_buffer`` was asked for; RC7 never needed a chain of
  two, and trial TA did. The trim now follows the wire, and a pad whose
  clock pin is not found is reported and skipped.
* The trim's restore rule ends a round when it acts, so a round with
  restores does no removals or pads; RC8 and RC9 used two of the first
  trim's eight rounds and one of the second's six so.
