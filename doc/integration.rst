Dieppe-MCDI integration notes
=============================

The transcoder carries four refiners. Each one is a hard block named
``dieppe`` with its own GDS, LEF, Liberty, netlist, SPEF and SDC files for
each mode, built by ``make`` from this repository. This page gives what you
need to place the block on the chip and to connect it.


Placement on the chip
---------------------

The block is a landscape rectangle of aspect ratio 1.6 at 52% utilization.
Its pins are grouped by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``clk``, ``rst_n``, ``win_*`` (frame-store DMA), ``seed_*`` (MPEG-2
       decoder)
   * - east
     - ``luma_*`` and ``vec_*`` (HEVC encoder)
   * - south
     - ``reg_*`` (register port), ``test_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

Signals use M1 to M7 inside the block. The power grid has a mesh on M8 and
M9, fed from VDD and VSS bumps on a 50 um pitch for each rail, offset by
25 um in x and y. The static IR figures of the block assume those bump
positions, so you must keep them when you place the block under the chip's
bump array.


Port timing
-----------

The block's SDC files give the delays outside as a share of the clock that
times each port, counted from the mean clock arrival at the block's
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``win_*``
     - ``clk``
     - 40%
   * - ``seed_*``
     - ``clk``
     - 45%
   * - ``luma_*``
     - ``clk``
     - 50%
   * - ``vec_*``
     - ``clk``
     - 65% (613 ps each way)
   * - ``reg_*``
     - ``reg_clk``
     - 40%
   * - test ports
     - ``test_clk``
     - 40%

The vector link leaves 330 ps inside the block, and about 170 ps of that
are used by ``vec_ready`` on its way to the output register's load enable.
The motion estimator lies across the die, so the chip's route of the vector
link must stay within its 613 ps.


Clocks and resets
-----------------

``clk`` (1.06 GHz) and ``reg_clk`` (250 MHz) are asynchronous to each other.
``test_clk`` (400 MHz) is used in shift and capture only. Each reset is
active low, asserts asynchronously and must stay low for at least 16 ns.
The two resets are independent, and the specification gives what each
one does alone.


Start-up
--------

1. Assert ``rst_n`` and ``reg_rst_n`` for at least 16 ns with the clocks
   running, then release them.
2. Optionally run the memory BIST: write 1 to ``BIST_CONTROL``, poll
   ``STATUS`` until ``bist_done`` is 1, and read ``BIST_FAIL`` and the 13
   signatures. The BIST destroys the memory contents, so reset the core
   afterwards.
3. Write ``FIELD_SIZE`` if the format is not 1080i, and
   ``INTRA_THRESHOLD`` if the default does not suit.
4. Start the window loads, the seeds and the output streams of the first
   field. Each stream must follow the same channel order, one whole field
   at a time.


Scan test
---------

Set ``test_mode`` to 1 with ``test_clk`` stopped low, and give one
``test_clk`` pulse with ``scan_en`` at 0. The phase counter has no reset,
and that pulse sets it to 0. Shift with ``scan_en``
at 1: each of the 16 chains moves on one edge in four, chain ``4k + p`` on
phase ``p``, so the four phases of all four refiners on the chip rise
2.5 ns apart. Stop ``test_clk`` low for 10 ns, set ``scan_en`` to 0, wait
10 ns, give the capture edges, and stop again before ``scan_en`` returns to
1. Every shift starts on phase 0. The chain and phase definitions are part
of the hand-off.
