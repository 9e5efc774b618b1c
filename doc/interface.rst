Dieppe-MCDI interface
=====================

The refiner has three AXI4-Stream ports, a valid and ready vector link, a
request and acknowledge register port and the test ports. Every stream
output leaves from a flip-flop. A stream transfer happens at a rising edge
of ``clk`` where valid and ready are both 1.


Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``win_tdata``
     - in
     - 128
     - ``clk``
     - west
     - window load data
   * - ``win_tvalid``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``win_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``win_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a window load
   * - ``win_tuser``
     - in
     - 1
     - ``clk``
     - west
     - descriptor beat, the first of a window load
   * - ``seed_tdata``
     - in
     - 64
     - ``clk``
     - west
     - one macroblock's two seed vectors
   * - ``seed_tvalid``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``seed_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``seed_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last seed of a macroblock row
   * - ``seed_tuser``
     - in
     - 1
     - ``clk``
     - west
     - first seed of a field
   * - ``luma_tdata``
     - out
     - 128
     - ``clk``
     - east
     - two missing lines of one block
   * - ``luma_tvalid``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``luma_tready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``luma_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a block row
   * - ``luma_tuser``
     - out
     - 1
     - ``clk``
     - east
     - first beat of a field
   * - ``vec_data``
     - out
     - 32
     - ``clk``
     - east
     - refined vector of one block
   * - ``vec_valid``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``vec_ready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 250 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - south
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     -
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access complete, one cycle
   * - ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - south
     - error status, valid with ``reg_ack``
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid with ``reg_ack``
   * - ``test_clk``
     - in
     - 1
     -
     - south
     - test clock, 400 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 1 in shift
   * - ``scan_in``
     - in
     - 16
     - ``test_clk``
     - south
     - chain inputs, chain ``4k + p`` on phase ``p``
   * - ``scan_out``
     - out
     - 16
     - ``test_clk``
     - south
     - chain outputs


Window loads
------------

A window load is one descriptor beat with ``win_tuser`` at 1, then 512
tiles of the previous field, 512 tiles of the next field and 54 stripe
beats, 1,079 beats in all, with ``win_tlast`` on the last. Loads arrive in
the order of the windows that they serve: window ``0`` to ``W-1`` of block
row 0, then of block row 1, and so on.

.. list-table::
   :header-rows: 1

   * - beats
     - content
   * - 0
     - descriptor: bit 0 ``field_start`` (1 on the first load of a field),
       bit 1 ``parity`` (``p_c`` of the current field), other bits 0
   * - 1 to 512
     - previous field tiles: beat ``1 + 32 tr + tc`` holds tile ``(tc, tr)``
   * - 513 to 1024
     - next field tiles, in the same order
   * - 1025 to 1078
     - stripe words ``2b`` in bits ``[63:0]`` and ``2b + 1`` in bits
       ``[127:64]``, for beat ``1025 + b``

Tile and stripe word layouts are given in the specification. ``win_tready``
is low while the buffer that the next load would fill is still in use, and
while the core is in reset. A stripe beat takes two cycles, so the DMA can
send a whole load in 1,133 cycles. A load whose ``win_tlast`` does not fall on its
1,079th beat, or whose first beat lacks ``win_tuser``, sets
``STATUS.order_error``. A ``win_tuser`` on any later beat also sets
``STATUS.order_error``. The refiner then counts beats as specified and does
not resynchronize.

A descriptor with ``field_start`` at 1 on a load that is not the first of a
field by the refiner's count, or at 0 on one that is, also sets
``STATUS.order_error``. The refiner always takes the block position from its
own count and ``FIELD_SIZE``.


Seeds
-----

Each beat holds the two half-pel seed vectors of one macroblock, signed:
``s0x`` in bits ``[15:0]``, ``s0y`` in ``[31:16]``, ``s1x`` in ``[47:32]`` and
``s1y`` in ``[63:48]``. A field has ``ceil(H/2)`` macroblock rows of ``8W``
seeds. ``seed_tlast`` marks the last seed of each row and ``seed_tuser`` the
first seed of each field. A ``seed_tlast`` in the wrong place sets
``STATUS.order_error``. The check restarts its row count at every
``seed_tlast``, so after a misplaced mark ``order_error`` can be set again in
later rows and fields until a core reset. The refiner counts seeds itself,
so the data is not affected. ``seed_tuser`` is not checked. It marks the
seed at which ``W`` is taken for the ``seed_tlast`` check.

``seed_tready`` is low while the ring of 128 entries is full, and while the
core is in reset.


Luma out
--------

Each block gives two beats, in block raster order. Beat 0 holds missing
rows ``m = 0`` (bits ``[63:0]``) and ``m = 1`` (bits ``[127:64]``), and beat 1
rows ``m = 2`` and ``m = 3``. Row ``m`` is frame row ``8by + p_o + 2m``, and
its pixel ``x`` is in bits ``[8x +: 8]`` of the row's 64 bits.
``luma_tuser`` marks the first beat of a field and ``luma_tlast`` the last
beat of each block row.

``luma_tready`` acts in the cycle in which it is sampled: a beat is taken
exactly at an edge where ``luma_tvalid`` and ``luma_tready`` are both 1, and
every beat is sent once, whatever the pattern of ``luma_tready``.


Vector link
-----------

One word for each block, in block raster order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - ``vx``, quarter pixels, signed
   * - ``[19:12]``
     - ``vy``, quarter field lines, signed
   * - ``[21:20]``
     - interpolation mode, 0 to 3
   * - ``[31:22]``
     - ``SAD_b* >> 4``, truncated

``vec_ready`` acts in the cycle in which it is sampled, like
``luma_tready``. The vector link and luma out are independent: either may
stall while the other runs, and the refiner stops only when a block's
results cannot be handed to both. With ``vec_ready`` held low from word
``n``, luma out still presents blocks ``n + 1`` and ``n + 2``. With
``luma_tready`` held low from block ``n``, the vector link still presents
word ``n + 1``. The refiner then stops.


Register port
-------------

An access starts when ``reg_req`` is 1 at a ``reg_clk`` edge, with
``reg_write``, ``reg_addr`` and ``reg_wdata`` held until ``reg_ack``.
``reg_ack`` is 1 for exactly one cycle, with ``reg_err`` and ``reg_rdata``.
The access completes at that edge. You may hold ``reg_req`` at 1 for a new
access from the next cycle on. Only one access is in flight at a time.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - R
     - 0x4D434449
     - constant; answered in the register domain, even while the core is
       in reset
   * - 0x04
     - ``FIELD_SIZE``
     - RW
     - 0x0000870F
     - bits ``[3:0]`` windows per block row ``W`` (1 to 15), bits
       ``[15:8]`` block rows ``H`` (1 to 135); taken at the start of each
       field
   * - 0x05
     - ``INTRA_THRESHOLD``
     - RW
     - 0x00000300
     - bits ``[15:0]``, the threshold ``T`` of the mode decision; taken for
       each block at its decision
   * - 0x06
     - ``STATUS``
     - R, W1C
     - 0x00000001
     - bit 0 ``idle``, bit 1 ``order_error`` (sticky, write 1 to clear),
       bit 2 ``bist_busy``, bit 3 ``bist_done``, bit 4 ``bist_fail``.
       ``idle``: no block in progress and no complete window waiting or in
       use. A block counts as completed here once its results are in the
       output registers. A window load still
       arriving and seeds in the ring do not clear it. ``bist_done`` clears
       when a BIST starts and at a core reset. Writes to bits other than
       ``order_error`` are ignored.
   * - 0x07
     - ``BLOCK_COUNT``
     - R
     - 0
     - blocks whose luma lines are complete since reset, wrapping. A block
       is counted when luma out presents its lines, or up to one block
       earlier while luma out is stalled.
   * - 0x08
     - ``BIST_CONTROL``
     - W
     -
     - writing bit 0 as 1 starts the memory BIST
   * - 0x09
     - ``BIST_FAIL``
     - R
     - 0
     - bit ``i`` set when macro ``i`` read a wrong word in the last BIST
   * - 0x10 to 0x1C
     - ``BIST_SIGNATURE0`` to ``12``
     - R
     - 0xFFFFFFFF
     - signature of macro ``i``

Any other address completes with ``reg_err`` at 1 and ``reg_rdata`` 0.
Writes to read-only registers complete with ``reg_err`` at 1 and change
nothing. Every address but ``ID`` is in the core, and an access to it
completes with ``reg_err`` at 1 while the core is in reset.

Reserved bits are ignored on a write and read as 0. A write, or any access
that ends with an error, returns ``reg_rdata`` 0. ``BIST_CONTROL`` reads as
0. An access to a core register that the core serves completes at the fifth
``reg_clk`` edge after the edge that takes its request, or at the sixth when
a synchronizer resolves late. An access to ``ID`` completes at the next
edge. After ``reg_rst_n`` rises, the port takes a request from the third
``reg_clk`` edge on.

When ``rst_n`` falls while an access to a core register is in flight, the
access completes by the third ``reg_clk`` edge after the fall: normally, at
the first or second edge, if the core had already answered it, and otherwise
with ``reg_err``. An access to a core register whose request is taken while
``rst_n`` is low, or at one of the first three ``reg_clk`` edges after it
rises, ends with ``reg_err`` at the next edge, or at the second when it is
taken at the first edge after the fall. One taken at the fifth edge or later
is served, and at the fourth either.

``FIELD_SIZE`` written while a field runs takes effect at the start of the
next field. Write it before the next field's first seed, because that
field's ``seed_tlast`` marks are checked against the ``W`` held when its
first seed is taken. A write of ``W`` outside 1 to 15 or ``H`` outside 1 to 135
completes with ``reg_err`` and changes nothing.


Memory BIST
-----------

Writing ``BIST_CONTROL`` starts March C- on all 13 macros at once, at speed
on ``clk``:

``{up/down(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up/down(r0)}``

The address runs over 256 words; the seed macro takes part only at addresses
0 to 127. Each read or write takes one cycle, so a run takes 2,560 cycles
and a few more to empty the read pipeline. The ``0`` word is the background
``D0 = 0x0F0F0F0F_33333333_55555555_00FF00FF`` (bits 127 to 0) and the
``1`` word is its inverse, both cut to the macro's width from bit 0.

Every read is compared with the word written before it, and a mismatch sets
the macro's bit in ``BIST_FAIL``. Every read also steps the macro's
multiple-input signature register, of the kind described in the reference
document *Testing of PLA and PAL*, section *Methods using signature*. With
``d`` the word read, zero-extended to 128 bits:

* ``fold = d[31:0] ^ d[63:32] ^ d[95:64] ^ d[127:96]``
* ``sig = {sig[30:0], 0} ^ (sig[31] ? 0x04C11DB7 : 0) ^ fold``

Each signature starts at 0xFFFFFFFF when the BIST starts. A fault-free macro
gives the signature that the reference model computes.

The BIST takes the macros from the refiner. While it runs, ``win_tready``
and ``seed_tready`` are low, from the cycle after the start, and the
refiner starts no block. A beat taken in the cycle of the start is written
after the BIST ends. A block already in progress when the BIST starts gives
undefined results. The memory
contents are lost. A BIST started after a core reset and before any traffic
needs no reset after it. After any other BIST, reset the core before
traffic. Any write to ``BIST_CONTROL``
while ``bist_busy`` is 1 completes with ``reg_err`` and is ignored. Every
register stays readable during the BIST.
