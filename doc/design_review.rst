Dieppe-MCDI design review
=========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and who worked concrete cases through it.
A second review of the plan followed. Each finding below gives the failing
case, its severity, the fix taken into the specification, and the test or
run that covers it. Bench runs are named by their ``+test`` argument.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An output stream that registers its incoming ready sends a beat
       twice or loses it when ``vec_ready`` or ``luma_tready`` changes from
       one cycle to the next.
     - high
     - ``luma_tready`` and ``vec_ready`` drive the load enables of the
       output register and its skid entry directly. Valid and data still
       leave from flip-flops.
     - bench ``backpressure``: every ready pattern of two and three cycles,
       every beat once
   * - R2
     - Six field lines that start on an odd line cover four tile rows. A
       fetch built for three rows computes the last frame row wrongly.
     - medium
     - Four tile-row reads per candidate, one in each of its cycles, and
       the projections of the final vector fetched again in a fifth slot
       (110 cycles a block).
     - bench ``fractions``: every vertical fraction and tile-row parity
   * - R3
     - A lane count other than 8 or 16 gives a fractional candidate time
       (12 lanes: 138 cycles a block, over 112).
     - medium
     - ``LANES`` is 16 or 8. The first synthesis at 16 lanes is counted,
       and 8 is taken only if that count comes nearer 50,000.
     - first synthesis, recorded in the run table
   * - R4
     - The cell ceiling with the default ratio of 1.5 would allow 150,000
       cells.
     - medium
     - The limits set a size ratio of 1.0, so the ceiling is 100,000.
     - sign-off ``size`` check
   * - R5
     - A reset asserted inside a cycle leaves a registered ready at 1 until
       the next edge, so a beat completes into logic that is in reset.
     - medium
     - Every ready, valid and acknowledge output is gated after its
       flip-flop by the asynchronously asserted reset of its domain, with
       that path bounded by ``set_max_delay``. The east outputs take their
       gate from a reset synchronizer of their own, placed at the east
       edge, because the path from the west ``rst_n`` pin through the core's
       reset tree missed its bound by 151 ps at placement.
     - bench ``reset_offsets``
   * - R6
     - Sign-off adds the stated macro power to the Liberty's own, so the
       IR check would count about 80 mW of macros instead of 41.5.
     - medium
     - The sign-off configuration names build-time copies of the macro
       Liberty files with internal power and leakage removed.
     - macro power figure of the first full sign-off run
   * - R7
     - Case analysis in the flow holds every phase gate open, and OpenSTA
       then passes no edge through it, so no core register is timed or
       repaired.
     - medium
     - The flow runs on one SDC that leaves ``test_mode`` and ``scan_en``
       free.
     - count of unclocked registers at placement, zero


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The sign-off mode SDCs set ``test_mode`` and ``scan_en`` at the
       ports, which holds the phase-gate and unit-gate enables at 1, so
       most core registers would be untimed in every mode.
     - high
     - The mode SDCs apply the case values at the root multiplexers'
       selects and at the scan-enable pins of the flip-flops, and leave the
       clock-gate enables free. The phase clocks are defined at the gate
       outputs.
     - count of unclocked registers in each mode, zero
   * - S2
     - The plan carried no field parity, so a bottom field would be
       interpolated two frame lines too low.
     - high
     - The window descriptor carries the parity of the current field. The
       specification gives the line positions for both parities in the
       projections, the costs and the intra-field average.
     - bench ``workload`` (alternating parity) and ``fractions`` (both
       parities)
   * - S3
     - The plan did not say when channels may change, so a decoder that
       interleaves macroblock rows of four channels would mix their vector
       histories without any error.
     - medium
     - Channels change only between fields, every stream follows the same
       channel order, and the first window load of a field is marked. A
       misplaced mark sets ``order_error``.
     - bench ``workload`` (four channels, whole fields) and ``registers``
   * - S4
     - The change of ``scan_en`` between shift and capture was untimed,
       and the phase counter ran on during capture, so an unload could start
       on a phase other than 0.
     - medium
     - ``test_clk`` must stop low for 10 ns around every change of
       ``scan_en`` or ``test_mode``. The phase counter returns to 0 at the
       first edge with ``scan_en`` at 0.
     - scan shift simulation of the final netlist
   * - S5
     - No minimum reset length was given, so a core reset of three cycles
       between two ``reg_clk`` edges could leave a register access waiting
       for ever.
     - medium
     - Each reset lasts at least 16 ns. The register domain sees the core
       reset through its own reset synchronizer, which asserts at once, and
       ends any access in flight with ``reg_err``.
     - bench ``core_reset`` and ``reset_both``
