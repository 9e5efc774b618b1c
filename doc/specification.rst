Dieppe-MCDI specification
=========================

Dieppe-MCDI is the motion-compensated deinterlacing refiner of a broadcast
MPEG-2 to HEVC transcoder. For every 8x8 block of the output frame it turns
the decoder's half-pel field vectors into quarter-pel candidates, projects
the previous and the next field along each candidate, keeps the candidate
whose two projections agree best, and writes the four missing luma lines of
the block. The refined vector of each block also goes to the HEVC encoder's
motion estimator. The transcoder carries four refiners, and each one serves
four 1080i60 channels.

The block is one flat level, ``dieppe``, in ASAP7 at 1.06 GHz (943 ps), with
13 SRAM macros and about 50,000 cells.


Picture geometry
----------------

A 1080i field has 1920 pixels by 540 lines. The current field has parity
``p_c`` (0 when it holds the even frame lines, the top field, and 1 when it
holds the odd ones). The previous and next fields both have the opposite
parity ``p_o = 1 - p_c``, so they hold exactly the lines that the current
field lacks.

The output frame is cut into blocks of 8 pixels by 8 frame lines: ``16W``
blocks across and ``H`` block rows, with ``W = 15`` and ``H = 135`` for
1080i. Both come from the ``FIELD_SIZE`` register, so you can run smaller
pictures in test. Block ``(bx, by)`` covers frame rows ``8by .. 8by+7``.
Its rows ``j`` with ``(j - p_o)`` even are missing and are written by the
refiner, and the other four rows are current field lines.

A macroblock covers 2 x 2 blocks, so a macroblock row holds ``8W`` seeds
(120 for 1080i) and a field has ``ceil(H/2)`` macroblock rows (68).

Channels change only between fields. Every stream (window loads, seeds,
luma and vectors) follows the same channel order, one whole field at a
time. The refiner keeps the vectors of one block row above the current one,
and that row is not used across a field boundary.


Vectors
-------

A candidate vector ``v = (vx, vy)`` is the motion per field period, from the
current field toward the next one. ``vx`` is in quarter pixels and ``vy`` in
quarter field lines, both signed. The previous field is sampled at ``-v``
and the next field at ``+v``.

Every candidate is clamped to ``-252 <= vx <= 252`` and ``-52 <= vy <= 52``,
so that each projection stays inside the window (63 pixels and 13 field
lines of range). ``clamp`` below means this clamp on each component.


Windows
-------

Each window holds 256 pixels by 32 field lines of the previous field and the
same area of the next field, plus a stripe of the current field. Window
``w`` of block row ``by`` serves the 16 blocks ``bx = 16w .. 16w+15``.

.. list-table::
   :header-rows: 1

   * - area
     - window coordinates
     - picture coordinates
   * - previous and next field
     - column ``X = 0..255``, row ``R = 0..31``
     - column ``128w - 64 + X``, field row ``4by - 14 + R``
   * - current field stripe
     - column ``S = 0..143``, row ``T = 0..5``
     - column ``128w - 8 + S``, field row ``4by - 1 + T``

Areas outside the picture are filled by the frame-store DMA with the
nearest picture pixel. The refiner does not test the picture edges.

A window word is a tile of 8 pixels by 2 field lines. Tile column
``tc = X >> 3`` and tile row ``tr = R >> 1`` are stored in bank ``tc[0]`` at
address ``16 tr + (tc >> 1)``. In a tile, pixel ``(i, l)`` (column ``8tc+i``,
row ``2tr+l``) occupies bits ``[64l + 8i +: 8]``.

A stripe word holds 8 pixels of one current field line. Word ``18T + c``
holds columns ``S = 8c .. 8c+7``, pixel ``i`` in bits ``[8i +: 8]``, so a
stripe uses 108 of the 256 words of its macro.


Projections
-----------

For block ``(bx, by)`` in window ``w = bx / 16``, with ``k = bx mod 16``,
output pixel ``(x, j)`` (``x, j = 0..7``) lies in the window at quarter-unit
position

* ``QX = 4 (64 + 8k + x)``
* ``QY = 56 + 2 (j - p_o)``

where ``QY`` counts quarter field lines of the opposite parity. A sample of
field ``F`` at quarter position ``(qx, qy)`` is bilinear:

* ``X0 = qx >> 2``, ``fx = qx & 3``, ``Y0 = qy >> 2``, ``fy = qy & 3``
* ``S = ((4-fx)(4-fy) F[Y0][X0] + fx(4-fy) F[Y0][X0+1] + (4-fx)fy F[Y0+1][X0] + fx fy F[Y0+1][X0+1] + 8) >> 4``

The projections of candidate ``v`` are ``P(x,j) = S_prev(QX - vx, QY - vy)``
and ``N(x,j) = S_next(QX + vx, QY + vy)``. With the clamp above, ``X0 + 1``
stays within 255 and ``Y0 + 1`` within 31. The horizontal and vertical
weights can be applied one after the other, since the sum is the same
polynomial.

The current pixel ``C(x,j)`` exists for the four rows ``j = p_c + 2m``
(``m = 0..3``). It is stripe pixel ``S = 8 + 8k + x`` of stripe row
``T = m + 1``.


Costs
-----

For each candidate the match array computes three sums of absolute
differences:

* ``SAD_b = sum |P - N|`` over all 64 pixels of the block (at most 16,320)
* ``SAD_p = sum |P - C|`` and ``SAD_n = sum |N - C|`` over the 32 pixels of
  the current rows (each at most 8,160)


Candidate rounds
----------------

Each block runs 16 candidates in three dependent rounds. Round 1 holds eight
seeds, in this order:

.. list-table::
   :header-rows: 1

   * - index
     - candidate
   * - 0
     - ``(0, 0)``
   * - 1
     - ``clamp(2 s0)``
   * - 2
     - ``clamp(2 s1)``
   * - 3
     - left block's refined vector
   * - 4
     - upper block's refined vector
   * - 5
     - upper-right block's refined vector
   * - 6
     - upper-left block's refined vector
   * - 7
     - ``clamp(s0 + s1)``

``s0`` and ``s1`` are the two half-pel seed vectors of macroblock
``bx >> 1`` in macroblock row ``by >> 1``, in half pixels and half field
lines. The doubling and the sum are exact, with no 16-bit wrap before the
clamp, so a seed of 20,000 gives the largest vector and not a wrapped one. A neighbour that lies outside the
field (left of ``bx = 0``, above ``by = 0``, right of ``bx = 16W - 1``) gives
``(0, 0)``. The refined vector of a block is its final best vector ``v*``,
whatever interpolation mode was chosen for it.

Round 2 tries ``b1 + (2, 0)``, ``b1 + (-2, 0)``, ``b1 + (0, 2)`` and
``b1 + (0, -2)``, each clamped, in that order, where ``b1`` is the best
vector after round 1. Round 3 tries the same four steps of 1 around ``b2``,
the best after round 2. A step that the clamp cuts back onto the best
vector, or any other repeated vector, is evaluated again and cannot replace
the best.

The best vector is the one with the lowest ``SAD_b``. A later candidate
replaces the best only when its ``SAD_b`` is strictly lower, so the earliest
candidate wins a tie, and a vector kept from an earlier round wins against
its neighbours.


Interpolation mode
------------------

With ``v*`` and its own costs ``SAD_b*``, ``SAD_p*`` and ``SAD_n*``, let
``bi = SAD_b*``, ``pc = 2 SAD_p*``, ``nc = 2 SAD_n*`` and ``T`` the
``INTRA_THRESHOLD`` register.

.. list-table::
   :header-rows: 1

   * - mode
     - condition (first that holds)
     - missing pixel
   * - 0, bidirectional
     - ``bi <= T`` and ``bi <= pc`` and ``bi <= nc``
     - ``(P + N + 1) >> 1``
   * - 1, previous only
     - ``min(pc, nc) <= T`` and ``pc <= nc``
     - ``P``
   * - 2, next only
     - ``min(pc, nc) <= T`` and ``pc > nc``
     - ``N``
   * - 3, intra-field
     - otherwise
     - edge-directed line average

In mode 3, missing row ``j = p_o + 2m`` lies between the current line above
it, stripe row ``Tu = m + 1 - p_c``, and the one below it, ``Tl = Tu + 1``.
With ``U`` and ``L`` those rows and ``s = 8 + 8k + x``:

* ``d(e) = |U[s+e] - L[s-e]|`` for ``e = -1, 0, +1``
* the direction ``e`` with the lowest ``d`` is taken; ``e = 0`` wins any
  tie, and ``e = -1`` wins a tie against ``e = +1``
* the pixel is ``(U[s+e] + L[s-e] + 1) >> 1``


Throughput
----------

Four 1080i60 channels need ``4 x 60 x 240 x 135 = 7.78`` million blocks a
second, one block every 136 cycles of 943 ps. With 16 match lanes a
candidate takes 64 / 16 = 4 cycles, so the 16 candidates issue for 64
cycles. Each round waits for the candidate loop of the one before, at most
14 cycles, and the next block's round 1 waits for this block's ``v*``,
because it is the next block's left neighbour. The projections of ``v*``
for the missing lines are fetched again in a fifth slot of 4 cycles:

``64 + 4 + 3 x 14 = 110`` cycles a block, within the 112 that the
specification allows and 19% under the 136 needed.

The candidate loop runs from the candidate vector through tile address,
SRAM read, alignment, horizontal and vertical interpolation, absolute
differences, the adder tree, accumulation over the candidate's four cycles
and the comparison, back to the next round's candidate. It is at most 14
registered stages.

A window load (1,079 beats) arrives while the 16 blocks of the window
before it run (about 1,760 cycles), so the double buffer hides it when the
DMA keeps up. When the next window is not complete once the current one is
done, the refiner waits for it.

The match lanes are set by the package parameter ``LANES``. Only 16 and 8
give a whole number of cycles per candidate. The first synthesis at 16
lanes is counted, and 8 lanes would be taken only if that count came nearer
50,000 cells.


Memories
--------

.. list-table::
   :header-rows: 1

   * - index
     - macros
     - kit cell
     - use
   * - 0 to 7
     - 8
     - ``fakeram_256x128``
     - previous field (0 to 3) and next field (4 to 7); index ``4f + 2b + k``
       for field ``f``, buffer ``b`` and bank ``k``
   * - 8, 9
     - 2
     - ``fakeram_256x64``
     - current field stripe, buffers 0 and 1
   * - 10, 11
     - 2
     - ``fakeram7_256x32``
     - refined vectors of the block row being refined and of the one above,
       used alternately (row ``by`` writes macro ``10 + by[0]``)
   * - 12
     - 1
     - ``fakeram7_128x64``
     - seeds, a ring of 128 entries

A vector word holds ``vx`` in bits ``[15:0]`` and ``vy`` in bits
``[31:16]``, sign-extended. Every macro reads on the rising clock edge and
gives its data in the same cycle, 218 ps after the edge, and holds it until
its next access. The refiner relies on that hold: it skips a read whose tile
row is already on the macro's output. It registers every read before
using it.

The window buffers fill in turn. Window loads are counted from reset; load
``n`` goes into buffer ``n mod 2``, which the refiner reads while it works on
window ``n``. A load may start only when its buffer has been released.

Seeds fill the ring in arrival order: seed number ``n`` (counted from reset)
is written at entry ``n mod 128``. An entry is free again once the last
block that uses it has read it, so the decoder can send the next macroblock
row while the second block row of the current one runs.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - port
     - 0.943 ns
     - func
   * - ``reg_clk``
     - port, asynchronous to ``clk``
     - 4.0 ns
     - func
   * - ``test_clk``
     - port
     - 2.5 ns
     - shift and capture
   * - ``shift_clk0`` to ``shift_clk3``
     - phase gates on ``test_clk``
     - 10 ns, rising at 0, 2.5, 5 and 7.5 ns
     - shift
   * - ``capture_clk0`` to ``capture_clk3``
     - the same gates, open
     - 2.5 ns
     - capture

The core clock passes a root multiplexer (``clk``, or ``test_clk`` when
``test_mode`` is 1) and then four phase gates, one for each shift phase. In
func mode all four gates are open, so their four clocks are the same
``clk``. In shift mode a two-bit phase counter on ``test_clk`` opens gate
``k`` for one ``test_clk`` cycle in four, so the phases rise 2.5 ns apart.
In capture mode all four gates are open. The register domain has its own
root multiplexer (``reg_clk``, or ``test_clk`` in test) and one phase gate,
on phase 3.

Unit clock gates sit below the phase gates. Their test enable is tied to
``test_mode``, so they are open in shift and capture. No unit gate drives
more than about 400 registers.

The phase counter counts only while ``test_mode`` and ``scan_en`` are both 1,
and returns to 0 at the first ``test_clk`` edge with ``scan_en`` at 0. A
shift therefore always starts on phase 0, whatever the length of the shift
before the capture.

Uncertainty is 30 ps for setup and 8 ps for hold on every clock, with 5%
on-chip variation at the slow (SS, 0.63 V, 100 C) and fast corners.


Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

Both ports are static within a mode. You must stop ``test_clk`` low for at
least 10 ns before and after each change of ``scan_en`` or ``test_mode``, so
that the new value reaches every scan flip-flop and phase gate before the
next edge.


Resets
------

Each domain has its own active-low reset: ``rst_n`` for the core and
``reg_rst_n`` for the register port. Each asserts asynchronously and
releases through a two-stage synchronizer on its own clock. Registers behind
it reset synchronously, because no scan flip-flop of the kit has an
asynchronous reset. In shift and capture modes the synchronizers are
bypassed, so the reset ports act directly.

Each reset must be held low for at least 16 ns, which is four ``reg_clk``
cycles and seventeen ``clk`` cycles. That is long enough for the other
domain to see it through its own synchronizer and to close any register
access in flight.

A core reset alone:

* clears every core register: the window and seed pointers, the block
  position, ``FIELD_SIZE``, ``INTRA_THRESHOLD``, the status and the BIST
  controller (memory contents are kept but no longer valid)
* holds ``win_tready``, ``seed_tready``, ``luma_tvalid`` and ``vec_valid``
  low from the moment it asserts, so no stream transfer completes after it
* ends a register access in flight to the core, and answers accesses to
  core registers just after its release, as the interface's Register port
  section gives

After a core reset, the refiner expects the first window load and the first
seed of a new field, and each upstream unit must restart its stream there.

The ready, valid and acknowledge outputs are gated after their flip-flops
by the asynchronously asserted reset of their domain. The assertion must
reach the output pin within one period of the port's clock less the outside
budget (330 ps for ``vec_valid``), so the receiver sees the output low at
its second clock edge after the assertion at the latest. A handshake can
therefore still complete at the first edge after an assertion and never at
a later one. A stream beat taken at that first edge is discarded, which does
no harm because every upstream unit restarts its stream after a core reset.

A register port reset alone clears the register port and holds ``reg_ack``
low. An access already in flight is dropped without an acknowledge. Its
write, if it had reached the core, may or may not take effect. The core keeps
working.


Scan and test
-------------

Sixteen chains of scan flip-flops, four for each shift phase, are stitched
by placement and balanced within 5% of each other. Which phase a register
takes is decided after global placement: the core registers are split into
four regions of equal count, each unit clock gate's registers are kept
together, and each group is connected to its phase gate. In func mode the
four phase clocks are the same clock, so this changes no function. The
register domain takes phase 3, and the split allows for its count. Reset
synchronizers, crossing synchronizers and the phase counter stay out of the
chains.

Memory BIST runs at speed on ``clk`` in func mode. You start it and read its
results through the register port.


Units and internal interfaces
-----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``window_load``
     - receives window loads, writes the window and stripe macros of the
       free buffer, keeps each buffer's state
   * - ``seed_load``
     - receives seeds and writes them into the seed ring
   * - ``refiner``
     - the candidate loop: ``seeder``, ``window_fetch``, ``match_array``,
       ``select`` and ``interpolator``
   * - ``seeder``
     - block sequencing, round 1 seeds and the round 2 and 3 candidates,
       the neighbour vectors
   * - ``window_fetch``
     - tile addresses, macro reads, alignment and bilinear interpolation,
       16 lanes for each field
   * - ``match_array``
     - absolute differences and the pipelined adder trees of the three costs
   * - ``select``
     - the best candidate of each round and the mode decision
   * - ``interpolator``
     - the missing lines of the block in the chosen mode
   * - ``luma_out``, ``vector_out``
     - output streams, registered at the east edge, with two-entry skid
       buffers
   * - ``reg_port``
     - the register port in the ``reg_clk`` domain, its crossing to the core
       and the core registers
   * - ``mbist``
     - March C- controller for all 13 macros, with a signature register for
       each macro
   * - ``clock_reset``
     - root multiplexers, phase gates, phase counter and reset
       synchronizers
   * - ``sram_macro``
     - the wrapper of every macro, with its BIST multiplexer

All core units run on phase clock 0 in the RTL. The scan step moves each
register to its phase clock after placement.

Window buffers
  ``window_load`` fills buffers 0 and 1 in turn. ``window_full[b]`` rises
  in the cycle after the last beat of a load into buffer ``b`` is written,
  with ``window_parity[b]`` and ``window_field_start[b]`` from its
  descriptor. The refiner works on buffer ``window_read_buffer``, which
  starts at 0 after reset and toggles with each one-cycle
  ``window_release``, sent when the 16 blocks of the window have read all
  that they need. The release clears ``window_full`` of that buffer.
  ``window_load`` writes only a buffer that is not full, and the top
  connects each macro to the refiner when its buffer is
  ``window_read_buffer`` and to ``window_load`` otherwise.

Window reads
  Read port ``2f + k`` (field ``f``, bank ``k``) gives the refiner the raw
  macro output of the buffer that it reads, one cycle after
  ``window_read_enable`` with its address. The stripe port works the same
  way.

Seed ring
  ``seed_written_count`` counts seeds written since reset, and seed ``n``
  lies at entry ``n mod 128``. The refiner reads entry ``n`` only once
  ``seed_written_count`` has passed ``n``, and counts in
  ``seed_freed_count`` the seeds that no block needs any more, in order.
  ``seed_load`` accepts a seed only while fewer than 128 are held, and
  writes only in a cycle in which the refiner does not read
  (``port_busy`` at 0). Both counters wrap at 16 bits.

Block results
  The refiner hands each block's missing lines (``luma_block_data``, row
  ``m`` in bits ``[64m +: 64]``) and its vector word on two independent
  valid and ready pairs. ``luma_block_first`` marks the first block of a
  field and ``luma_block_row_end`` the last block of a block row.

Hold
  ``hold`` is ``bist_busy``. While it is 1 the loaders take no beat and the
  refiner starts no block.

Control timing
  ``FIELD_SIZE`` is taken when block (0, 0) of a field starts, and
  ``INTRA_THRESHOLD`` in the cycle of each block's mode decision. The parity
  and the ``field_start`` mark of a window are taken from its descriptor
  when its first block starts. A seed is freed when the block that uses it
  last starts. The vector word of a block is handed to ``vector_out`` about
  11 cycles before its luma lines are handed to ``luma_out``, and
  ``block_done`` pulses when the luma lines are ready. The next block starts
  only once both result registers are free. How many results each output
  still presents after the other stalls is given in the interface's Vector
  link section.


RTL freeze
----------

The RTL was first frozen at commit ``dc995d0``, in which ``seed_load``
takes its accepted count's increment from the register and selects it with
``accept``. Sign-off of that RTL's routed database (run F2) then missed
setup and hold on two structures that only a change to the RTL could
mend, and the freeze moved to commit ``3afbcd5`` for them:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason (run F2)
   * - ``window_fetch``
     - each of the 16 blend pixels takes its own copy of the line select
       register (``select_register``), kept as a module of its own so that
       synthesis does not merge the copies
     - one select register drove about 1,600 AND terms through a BUFx10
       and a BUFx12f, and ``projection_next`` missed setup at SS by 29.2 ps
   * - ``vector_out``, ``luma_out``
     - ``vec_ready`` and ``luma_tready`` select between two next states
       through a kept AO22 cell for each register bit (``ready_select``)
     - synthesis folded ``vec_ready`` into an OR2 of fanout 15 and two
       more levels, so its setup-critical and hold-critical branches shared
       one net, and func hold missed by 2.9 ps at FF

Neither change adds a register stage. The copies of the select register
replace the single register in the same pipeline stage, so the candidate
loop keeps its 14 registered stages, and the bench measured a block
interval of 108 cycles before and after the change. The bench passes all
17 items, and coverage and mutants stand at the figures of the
verification summary.

The release candidate run RC1 of commit ``4b5baaf`` then failed the
crossings check on one more structure, and the freeze moved once more, to
commit ``2caee2d``, for the change below:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason (run RC1)
   * - ``clock_reset``
     - ``test_mode`` reaches both root multiplexers and the three reset
       synchronizers' bypasses through a kept buffer (``u_held_mode``),
       and only they take its output
     - the mode constraints hold ``test_mode`` at those cells' inputs, not
       at the port. Repair buffering had put the held inputs on the trunk
       of ``test_mode``'s buffer tree, and the crossing search then read
       every unit clock gate's test enable below that trunk as held too:
       the static entry for ``test_mode`` matched none of the 44 crossings.
       With the held inputs moved to a net of their own on RC1's database,
       the same check found all 44

The buffer changes no function: ``held_test_mode`` equals ``test_mode``.

For release 1.3 the freeze moved to commit ``cc75eec``, for one change that
a new layout carries:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - ``refiner``
     - ``STATUS.idle`` also requires both window buffers' full flags to be
       clear
     - ``idle`` read 1 while a complete window waited in its buffer for
       its seeds, because the seeder marks a window as held only once its
       first block starts. The bench's ``reg_reset`` run fails without
       the change

The change touches only the status bit's logic. The bench's other runs
pass on the changed RTL, and the workload run measures 108 cycles as
before.

From commit ``cc75eec`` on, a change to ``rtl/`` is made only as an
engineering change order: a patch that the flow applies to a copy, with
the frozen RTL left as it is, so that the signed-off database can be
rebuilt.
