Closing what release candidate RC1 left open
============================================

Release candidate RC1 (commit ``4b5baaf``, ``release.rst``) ended with
three open sign-off classes and one own check over its limit: crossings
(the static entry for ``test_mode``), slack (func hold at FF on four
scan inputs and two window inputs), clocks (port skew of chain ends below
the span gate) and the own clock-tree slew check (five clock pins of the
BIST's macro 5). This record gives the cause found for each, the change,
the trials behind it and the figures of release candidate RC2.

Trials ran on 4 threads from RC1's placement (``3_place.odb`` of RC1,
copied into a trial folder, stages run through the flow's ``run`` target)
or on RC1's final database. ``--only crossings`` runs judged a database
with the configuration of commit ``2caee2d``.

Crossings: the static entry for ``test_mode``
---------------------------------------------

The func mode holds ``test_mode`` at 0 by case analysis on the inputs of
the root multiplexers and of the reset bypasses that only ``test_mode``
drives, never at the port, so that the unit clock gates' test enables stay
free (OpenSTA passes no clock edge through an ICG whose SE is held). On
RC1's database OpenSTA, with the func constraints, reads the logic value at
all 44 unit gates' SE pins as X, yet the crossing search listed no crossing
from ``test_mode`` at all, while the same configuration took 42 on the
database of run F2x.

The difference lies in where repair buffering put the held inputs. On RC1's
netlist one net on the trunk of ``test_mode``'s buffer tree (``net135``,
behind the input buffer) carries an AND2 input of the core root
multiplexer and the INV of its select, both held, and every unit gate's SE
pin hangs below that net through buffers. On F2x's netlist the held inputs
sat on side branches. Counting the unit gates' SE pins that lie on or
below a net that carries a held input, counted on the final netlists
through buffers only: RC1 44 of 44, F2x 3 of 45, and the crossing search found
45 - 3 = 42 on F2x and 0 on RC1. The search therefore reads a held input's
value for its whole net and everything that the net drives through
buffers.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - test_mode crossings
     - static entry
   * - X0
     - RC1, as routed
     - 0
     - fails
   * - X1
     - RC1, the hold buffer at the ``test_mode`` port removed
     - 0
     - fails
   * - X2
     - RC1, every logic input on ``test_mode``'s buffer tree moved to a
       net of its own behind one new buffer
     - 44
     - passes
   * - X3
     - F2x, as routed
     - 42
     - passes

Fix (commit ``2caee2d``, after the freeze, recorded in the
specification's RTL freeze section): ``clock_reset`` feeds both root
multiplexers and the three reset synchronizers' bypasses from a kept
buffer (``u_held_mode``), so that the held inputs have a net of their own
that no buffering can share with the unit gates' test enables. The bench
passed 17 of 17 items and the own cross-check passed on that RTL.

Clocks: late port registers and the chains' ends
------------------------------------------------

RC1's port-skew check failed on ``span[202]``, the last register of
chain 8, 59.5 ps after the mean at SS (limit 47.2 ps), and the func hold
misses on ``scan_in[0]``, ``[4]``, ``[8]`` and ``[10]`` ended on the first
registers of those chains. Func mode times ``scan_in`` and ``scan_out``
against ``clk``, so the chains' ends are port registers there, and the
tree step had left them out of its port-register alignment. Both flow SDC
and func SDC already time the scan ports against ``clk`` (the flow SDC with
``-add_delay`` beside ``test_clk``), so the hold repair did see those
paths: ``scan_in[4]`` reached ``span[57]`` through four hold buffers, and
the path missed in sign-off because ``span[57]``'s clock came 66.6 ps after
the reference register's at FF, later than the flow's estimate.

The tree's placement estimate (clock wires on M5) reads the span gate's
registers far earlier than sign-off: 34.2 ps after the mean at SS for the
latest port register in C6, 59.5 ps in RC1's sign-off, and 52.1 ps for
``span[202]`` with the platform's default clock wire in a later session on
the same tree. A delay buffer cannot make a register earlier, and two
earlier attempts to move registers up the tree (C7, C8 in
``closure_classes.rst``) lost their gain to the final slew mend.

Changes (commits ``3764311``, ``4968757``, ``17dd188``):

- the chains' ends join the port registers of the tree step, so that early
  ones take delay buffers like other input-side port registers;
- after the final slew mend, each group of port registers on one tree net
  more than 20 ps after the mean at either corner (estimates) moves up its
  branch, without leaving its clock gate: onto the net above its buffer,
  onto a buffer of its own from two levels up, or the same one level
  higher. Each candidate is made and measured, and kept only where the
  group comes within 10 ps of the mean at both corners, every tree pin
  that it touches stays within the mend limit of 45 ps, and the worst
  setup slack at the group's inputs stays at 10 ps or where it was.

Trials, in order:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T1
     - first form of the move (a buffer of its own from the net above
       the buffer)
     - stopped: the script file was edited while the run read it
   * - T2
     - the same form, with the distant-leaf rule below
     - no gain: a buffer from the net above the leaf buffer has the same
       depth (``span`` registers 31.1 ps late before, 25.4 after); a
       buffer from two levels up brought two ``span`` registers to 0.3 ps
       early. Each trial read the means afresh, about a minute each;
       stopped
   * - T3
     - four candidates up to two levels skipped, all port registers
     - stopped: the script file was edited while the run read it
   * - T4
     - the form above, chains' ends only
     - no move: every scan register takes ``scan_en``, so no chain end
       counted as free of data ports until the clock, reset and mode
       ports were skipped (then 23 of 32 on RC1's placement)
   * - RC2, first try
     - chains' ends only, from the RTL of ``2caee2d``
     - 10 of 11 late groups moved to within 3.0 ps of the mean; four
       window_load skid registers, data port registers below a repeater
       of the slew mend, stood 56.2 ps late at SS; stopped after the tree
       step, since sign-off would fail them
   * - RC2, second try
     - every late port register group, from the same placement
       (``17dd188``)
     - 36 groups over 20 ps; the reset synchronizers (47.9 ps late),
       the BIST signature registers and 7 of 8 vector_out groups moved
       to within 8.7 ps; the four window_load registers 56.3 ps late
       found no candidate: onto the net above, slew 58.2 ps; on a buffer
       from two levels up, 13.5 to 20.2 ps early, refused by the 10 ps
       window; stopped after the tree step
   * - RC2
     - a move may overshoot the mean by 25 ps where it at least halves
       the group's distance from it (``7a5c9a0``), clean checkout, 8
       threads
     - 22 moves kept, the 56.3 ps window_load group among them (now 13.5
       to 20.2 ps early); the tree step's report then read the latest
       port register 54.2 ps late at SS: the three vector_out registers
       of ``clknet_3_2``, 28.1 ps late before the other seven vector_out
       groups moved onto their gate tree's first net and loaded it. The
       run went on to sign-off (below)
   * - RC3
     - a move that pushes any other port register more than 3 ps later,
       past the 20 ps start, is undone (``a241adc``), clean checkout, 7
       threads beside RC2
     - below

RC2's sign-off (``make signoff RUN=RC2`` of ``7a5c9a0``, clean checkout,
8 threads)::

  SIGNOFF FAIL dieppe (not signed off): 24 passed; failed: crossings, electrical, record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - RC2
   * - crossings
     - every entry passes; the check fails only because the pending row
       ``dieppe:crossings`` has nothing left to hold (remove the row):
       the kept buffer closed the class
   * - slack
     - func hold at FF -1.6 ps, ``scan_in[0]`` to
       ``g_read[0].bank_data[0][37]``/SI, 2 of 15,247 endpoints (RC1:
       -4.8 ps on 6); setup +13.0 ps (func, SS)
   * - clocks
     - port skew 51.2 ps at SS on ``vec_data[22]`` (3 of 624 registers,
       the group that the other vector_out moves had pushed; the tree
       step's estimate read 54.2 ps), 35.8 ps at TT, 27.5 ps at FF;
       clock-pin slew at TT 44.3 ps (RC1 59.5)
   * - electrical
     - one pin, ``_89401_/B``, 322.5 ps at SS against the Liberty's 320 ps
       (below)
   * - record
     - the record held RC1's figures; excepted endpoints 3,771 against
       3,777
   * - own clock-tree check
     - passes: worst clock-path slew 57.6 ps at SS (RC1 63.3 ps on the
       BIST's macro 5); the distant-leaf rule added 14 repeaters in the
       first mend round (53 leaf pins on 14 nets over 35 um)

Electrical: one slew at SS
--------------------------

``_89401_/B`` is an input of the stripe macros' write enable, behind a
BUFx3 (``place7101``, L flavour) and a long wire. The flow's repair had
judged the net within its limit on its own extraction. The ECO stage now
starts with a slew pass (commit ``962ed47``): the driver of each pin over
95% of its limit at SS steps to the next faster flavour, kept only where
the pin's slew falls and hold through the driver stays at the margin.
Tried on RC2's routed database (flow extraction)::

  eco: slew  place7101   BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL  slew at _89401_/B 322.5 -> 309.7 ps  hold 111.1 -> 108.3 ps
  eco: 1 slew swaps
  eco: wires before 58931 nets, 2752297 shapes; after 58931 nets, 2752297 shapes; 0 unrouted

The flow's extraction read the same 322.5 ps as sign-off before the swap.

Release candidate RC3
---------------------

RC3 is ``make signoff RUN=RC3`` in a fresh clone of commit ``a241adc``
with ``build/`` pointing at an empty folder, on 7 threads (RC2's sign-off
ran beside it on 8). While its detailed routing ran, the clone was
fast-forwarded to ``962ed47``, which changes ``flow/eco.tcl`` alone, so the
ECO stage and every stage after it ran from ``962ed47``. No stage before
the ECO reads that file, and each stage's digest covers its own inputs
only, so those stages have the same inputs at both commits; a clean run of
``962ed47`` alone was not made.

The tree step moved 21 groups (the 56.3 ps window_load group to 13.5 to
20.2 ps early, seven of eight vector_out groups, the reset synchronizers
from 47.9 to 8.7 ps late) and left 15 groups of 20.3 to 35.3 ps; the
report then read the port registers from 11.3 ps before to 40.8 ps after
the mean at SS. In the ECO stage the slew pass swapped the same driver as
in the trial (``place7101``, L to SL, 308.1 to 295.9 ps on the flow's
extraction).

::

  SIGNOFF FAIL dieppe (not signed off): 25 passed; failed: crossings, clocks, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - RC3
   * - clocks
     - every item passes; fails only on the stale pending row. Port skew
       36.4 ps at SS (``vec_data[26]``), 24.5 ps at TT, 18.6 ps at FF,
       against 47.2 ps; clock-pin slew at TT 43.8 ps
   * - crossings
     - every item passes; fails only on the stale pending row
   * - electrical
     - passes
   * - slack
     - func hold -1.0 ps at SS and -1.4 ps at FF, ``scan_in[6]`` to
       ``g_history[1].middle[87]``/SI (chain 6's first register), 2 of
       15,247 endpoints at FF; setup +12.5 ps (func SS), shift and
       capture hold +1.7 ps at FF
   * - record
     - the record held RC1's figures; excepted endpoints 3,771 against
       3,777
   * - own checks
     - every one passes: clock-path slew 59.2 ps at SS (limit 60),
       utilization, Vt share, hold buffers, chain balance, scan shift,
       shift IR, test-pin arrival

The pending rows for crossings, clocks and the own clock slew were
removed after RC3 (commit ``6dcdf4b``); the slack row took RC3's figures.

Open after RC3
--------------

- Func hold on the scan inputs: RC3 misses by 1.0 ps at SS and 1.4 ps at
  FF on ``scan_in[6]`` to ``g_history[1].middle[87]``/SI. Read with the
  flow's SDC and placement estimates after the tree's repair (trial T5
  below), the same path had +39.3 ps at FF: the port's own delay, the
  driving cell into the long net from the ``scan_in`` pin, read 81.9 ps,
  where sign-off reads 13.7 ps at the pin, 30.2 ps in the one hold buffer
  that global route added and 7.4 ps of wire. The flow's estimate of that
  net is so much slower than the routed wire that no repair stage sees the
  miss; the ECO stage sees it (-3.0 ps at FF on its extraction) but cannot
  add delay, since the hold buffer is already of the slowest flavour. Not
  tried: hold repair of port-input paths on extracted parasitics with a
  buffer ECO and incremental routing, or a wire estimate for the port
  nets that matches their routing.
- T5 (dropped): a flow SDC with 10 ps of extra hold on the scan inputs
  against ``clk`` (a minimum input delay of -10 ps), run as a clean
  ``make signoff`` on a branch (commit ``51228ee``, not on ``main``). Every
  stage up to global route gave RC3's figures to the last digit (tree step
  the same 21 moves, repair and global route the same slacks), since the
  flow read those paths with far more than 25 ps of hold slack. The run
  was stopped after detailed routing.
- The guard against pushing other port registers compares each move with
  the state before it, so several moves on one net can add up: RC3's tree
  step report read the latest port register 40.8 ps late on estimates,
  later than any group that it had left (35.3 ps). Sign-off read the
  latest at 36.4 ps.
- RC3 is not a clean run of a single commit (above).

The work on this item continues in ``closure_rc4.rst``.
