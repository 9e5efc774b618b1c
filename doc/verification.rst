Dieppe-MCDI verification
========================

The RTL is held to the reference model in ``model/``, which was written from
the specification before the RTL. The model's generator writes the test
cases in ``tests/cases/``, and the self-checking testbench in ``tb/`` compares
every luma beat and every vector word with them. The bench was written from
the specification by an engineer who did not write the RTL.


Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - four channels, full rounds, noisy video, streams never starving; prints
       ``FIGURE block_cycles`` (longest interval between two block results
       from the 17th block on) and gives the activity for power
   * - ``backpressure``
     - every ``luma_tready`` and ``vec_ready`` pattern of two and three cycles,
       random input gaps, every beat once and in order
   * - ``fractions``
     - every vertical fraction and tile-row parity, both field parities, four
       tile rows read, vectors that the clamp cuts
   * - ``modes``
     - all four interpolation modes and the tie rules
   * - ``late_window``
     - window loads and seeds that arrive late, so the refiner waits on a
       buffer swap
   * - ``bist``
     - memory BIST through the register port, the 13 signatures, register
       access during the BIST, no stream beat taken while it runs
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic at the minimum length and longer, an
       access in flight, accesses during and just after the reset
   * - ``reg_reset``
     - first, from power-up, ``STATUS.idle`` reads 1 while the first window
       load arrives, 0 once it is complete and waits for its seeds, 0 while
       the blocks run and 1 after the last result; then, after a core
       reset, ``reg_rst_n`` alone in mid-access, the core keeps working
   * - ``reset_offsets``
     - each reset asserted at several offsets inside a cycle with every
       handshake pending, none completing afterwards
   * - ``reset_both``
     - both resets together from random traffic, and ``rst_n`` swept across
       every ``reg_clk`` cycle of a register access
   * - ``registers``
     - reset values, access types, errors, write-one-to-clear, field size
       taking effect at the next field
   * - ``channels``
     - eight fields of different sizes, parities and thresholds back to back,
       with random gaps and back-pressure
   * - ``shift_phases`` (test-mode bench)
     - in shift mode, core outputs move only on phase 0 and the register
       port only on phase 3, and every shift starts on phase 0

Every run checks that each domain leaves reset only after two edges of its
own clock.


Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - command
   * - reference model self-checks, each shown to fail on a deliberately
       wrong model
     - ``python3 model/test_model.py`` (``--all-mutants``)
   * - four-state simulation: no control output unknown after reset
     - ``tests/xcheck/run.sh``
   * - unconstrained-endpoint count of the flow checks, shown to fail on
       netlists with one and two open endpoints and on a warning without a
       count
     - ``tests/endpoints/run.sh``
   * - scan shift through every chain of the stitched or the final
       netlist, each chain moving only on its own phase
     - ``tests/scan/run.sh``


Results on the frozen RTL
-------------------------

In the release candidate run RC1 (``runs/release.rst``), on the RTL frozen
at ``3afbcd5`` and the routed design: the bench passes all 17 items on the
RTL and measures a block interval of 108 cycles; gate-level simulation
passes 24 of 24 items, every run on the synthesized and on the final
netlist from three random starts and from all ones, the ``bist`` run with
the expected signatures of all 13 macros among them; coverage reaches
99.4% of lines and 99.0% of branches by the design's own bench; the mutant
check catches 93.3% of all mutants and 100% of those in control logic. The
scan shift simulation passes on the final netlist: each of the 16 chains
reproduces 432 bits on its own phase.

In the later release candidate run RC3 (``runs/release.rst``), on the RTL
frozen at ``2caee2d``: the bench passes all 17 items and measures 108
cycles; gate-level simulation passes every run on both netlists; the
mutant check catches 29 of its 30 sampled mutants (96.7%) and all 20 in
control logic, and the design's own bench alone, which binds at a
release, covers 99.4% of the lines and 99.0% of the branches and catches
93.3% of the mutants and all control mutants; the final netlist's outputs, register next states and
clocks are proved equal to the RTL and to the synthesized netlist; the
scan shift simulation passes on the final netlist.

In run RC7 (``runs/release12.rst``), which release 1.2 signs off, on the same RTL: the
bench passes all 17 items and measures 108 cycles; gate-level simulation
passes 24 of 24 items on both netlists from three random starts and from
all ones; coverage reaches 888 of 888 lines and 396 of 396 branches; the
mutant check catches 29 of its 30 sampled mutants (96.7%) and all 20 in
control logic, and the design's own bench alone, which binds at a
release, covers 99.4% of the lines and 99.0% of the branches and catches
93.3% of the mutants and all control mutants; the final netlist's 200 outputs, 6,989 register next states
and 6,981 register clocks are proved equal to the RTL, and its 6,915 next
states and 6,914 clocks to the synthesized netlist; the scan shift
simulation passes on the final netlist, each of the 16 chains reproducing
432 bits on its own phase.


In run RC12 (``runs/release13.rst``), on the RTL frozen at ``cc75eec``,
whose sign-off failed on the clock tree: the bench passes all 17 items and
measures 108 cycles; gate-level simulation passes 24 of 24 items on both
netlists; coverage reaches 100% of lines and branches with every bench,
and 99.4% and 99.0% by the design's own bench; the mutant check catches
29 of its 30 sampled mutants (96.7%) and all 20 in control logic, and
93.3% and all control mutants by the design's own bench; equivalence of
the final netlist with the RTL and the synthesized netlist passes, with
``scan_en`` at 0; the scan shift simulation passes on the final netlist.


Known weaknesses
----------------

One mutant survives the mutant check: the signature register of macro 6
clocked on the falling edge of ``clk``. Every input of that register changes
only at rising edges, so it holds the same values half a cycle early. It
differs only when a signature is read while a BIST runs, and the
specification defines no value for such a read.

The testbench runs only in func mode, and test-mode behaviour of the RTL
is covered by the test-mode bench alone, which does not count at a release.
