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
