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
