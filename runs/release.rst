Release candidate run RC5
=========================

Run RC5 is one ``make signoff RUN=RC5`` in a fresh clone of commit
``b48d68d``, with ``build/`` pointing at an empty folder, on 8 threads,
from synthesis to GDS, the ECO runs for func, shift and capture, the
fill, ``signoff run signoff/dieppe.toml``, every own script and the
hand-off views, all from that one commit. A first start of RC5 at
``c67c44f`` was stopped during synthesis, since that commit still held the
pending row for slack, which the run would have failed as stale. The
changes since RC3 and the runs behind them are in ``closure_rc4.rst``.

Verdict
-------

::

  SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared RC5 with RC3's record and passed 18 of 18.

Figures (``report.json`` of RC5 and the own scripts in the same run):

.. list-table::
   :header-rows: 1

   * - figure
     - RC5
     - RC3
   * - setup, func SS / TT / FF
     - +7.2 / +103.4 / +136.9 ps
     - +12.5 ps at SS
   * - setup, shift and capture SS
     - +444.7 ps
     - +446.4 ps
   * - hold, func SS / TT / FF
     - +5.2 / +10.3 / +2.2 ps
     - -1.0 / +1.0 / -1.4 ps
   * - hold, shift and capture SS / TT / FF
     - +21.2 / +13.1 / +2.0 ps
     - +1.7 ps at FF
   * - port-register skew, SS / TT / FF (limit 47.2 ps)
     - 35.8 / 24.0 / 18.3 ps
     - 36.4 / 24.5 / 18.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 43.9 ps
     - 43.8 ps
   * - clock-path slew, every tree pin, worst corner (own script)
     - 58.8 ps at SS
     - 59.2 ps at SS
   * - crossings from ``test_mode`` (static entry)
     - 42
     - 44
   * - electrical, worst slew and capacitance
     - 293.9 ps at SS (limit 320), 15.5 fF at FF (limit 23.0)
     - passed
   * - IR drop, functional (limit 2.4% in this check)
     - VDD 7.78 mV (1.24%), VSS 8.01 mV (1.27%) at 58.85 mW
     - 8.02 mV (1.27%) at 58.86 mW
   * - global route
     - usage 17.76%, overflow 0
     - overflow 0
   * - routing, DRC, LVS
     - 0 routing violations, 0 opens, 0 shorts; 258 deck rules; LVS passed
     - the same
   * - cells: synthesis / placed
     - 51,499 / 57,698
     - 51,499 / 57,671
   * - die, utilization
     - 260.98 x 164.70 um (42,984 um2), 52.52%
     - 42,984 um2, 52.52%
   * - SLVT share, hold buffers
     - 11.19%; 4,501 (4.24% of cell area)
     - 11.20%; 4,474 (4.21%)
   * - coverage, mutants
     - lines 100%, branches 100%; mutants 96.7%, control 100%
     - mutants 96.7%, control 100%

The worst setup and hold path of each mode are in ``signoff_paths.txt``,
written by ``scripts/signoff_excerpts.py`` from RC5's timing folder. The
routed picture is ``doc/images/dieppe_routed.png``, scaled from the finish
stage's ``6_final.png`` of RC5.

The record and the release
--------------------------

Two more sign-off runs read RC5's database from other clones whose
``build/`` pointed at RC5's build folder. The first, with ``--record``, at
``b48d68d``, wrote RC5's figures to ``runs/signoff.csv`` (commit
``39f7a3c``)::

  SIGNOFF PASS dieppe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second, with ``--release``, at ``39f7a3c``, compared the figures with
that record and applied the release bars::

  SIGNOFF PASS dieppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore commit ``b48d68d``, whose database RC5 built and
signed off.

Own scripts and hand-off in RC5: every own script passed (scan shift,
utilization, SLVT share, hold buffers, chain balance, clock-path slew,
shift IR, test-pin arrival). Shift-mode IR with random fill (own script,
SS extraction): VDD 7.667 mV (1.22%), VSS 7.973 mV (1.27%) at 1.25 times
the functional power, limit 18.9 mV. The hand-off read-back found 0
misses, ``manifest.tsv`` lists 18 files and names commit ``b48d68dc06e5``
and run RC5, and ``make signoff`` ended with ``make: signoff passed``.
The func-mode Liberty model sessions, without input drivers, read setup
+7.2, +110.2 and +141.7 ps and hold -1.0, +5.1 and -2.8 ps at SS, TT and
FF; sign-off, with the drivers, passes hold at every corner, and a parent
that times the model must add its own drivers (``doc/integration.rst``).

Not judged, or judged in part
-----------------------------

- DRC judged sign-off's sample of the die's windows, and LVS traced metal
  and vias to the cells' pins without device extraction.
- Timing through the SRAM macros rests on their typical-only views with a
  10% derate, so those paths are estimates (sign-off's note on the slack
  check says so).
- Sign-off lists two crossing entries as given with a reason and not
  verified (``other/rst_n``, ``static/test_mode``).
- The ECO's shift and capture runs time the fast corner alone; hold in
  those modes at SS and TT rests on sign-off (+21.2 and +13.1 ps).
- The flow's repair stages load both corners, so their port budgets count
  from other reference registers than sign-off's one-corner views
  (``closure_rc4.rst``); the scan inputs carry a 25 ps margin for it.
- The smallest margins are 2.0 ps of hold in shift and capture at FF and
  2.2 ps in func at FF, and 7.2 ps of setup in func at SS.
- The hand-off's flat SDC files count every corner's port delays from the
  reference register that sign-off takes at SS, where sign-off takes one
  for each corner. Timed at FF with those files on RC5's views (an OpenSTA
  session on 2 threads), func hold read -0.7 ps from ``win_tvalid`` and
  -0.04 ps from ``vec_ready``; referred to sign-off's FF register, the
  same paths read +2.2 and +2.9 ps. ``doc/integration.rst`` tells the
  user how to move the reference; the hand-off script still writes one
  reference for every corner, and its read-back does not set on-chip
  variation as sign-off does.
- The three SPEF files of the hand-off are equal, since sign-off extracts
  one set of wire parasitics for every corner.
- ``dieppe_ir_func.rpt`` gives the drop "at the workload power of
  58.90 mW" beside a workload total of 58.852 mW in the same report.

Release candidate run RC3
=========================

Run RC3 is one ``make signoff RUN=RC3`` in a fresh clone, with ``build/``
pointing at an empty folder, on 7 threads (RC2's sign-off ran beside it on
8). The clone began at commit ``a241adc`` and was fast-forwarded to
``962ed47``, which changes ``flow/eco.tcl`` alone, while detailed routing
ran, so the ECO stage and every stage after it ran from ``962ed47``; the
stages before it read no file that differs between the two commits. It is
therefore not a clean run of one commit, and RC3 is a release candidate,
not a release. The changes since RC1 and the trials behind them are in
``closure_rc2.rst``.

Verdict
-------

::

  SIGNOFF FAIL dieppe (not signed off): 25 passed; failed: crossings, clocks, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Crossings and clocks failed only because their pending rows had nothing
left to hold; every one of their items passed. The record held RC1's
figures. Slack is the one open class: func hold -1.0 ps at SS and -1.4 ps
at FF, ``scan_in[6]`` to ``u_refiner.u_window_fetch.g_history[1].middle[87]``
(SI), chain 6's first register; 2 of 15,247 endpoints at FF, 2.8 ps in
all.

Figures (``report.json`` of RC3 and the own scripts in the same run):

.. list-table::
   :header-rows: 1

   * - figure
     - RC3
     - RC1
   * - setup, func SS
     - +12.5 ps
     - +10.2 ps
   * - hold, func SS / TT / FF
     - -1.0 / +1.0 / -1.4 ps
     - +0.4 / +5.8 / -4.8 ps
   * - hold, shift and capture FF
     - +1.7 ps
     - +1.7 / +2.0 ps
   * - port-register skew, SS / TT / FF (limit 47.2 ps)
     - 36.4 / 24.5 / 18.6 ps
     - 59.5 / 49.3 / 42.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 43.8 ps
     - 59.5 ps
   * - clock-path slew, every tree pin, worst corner (own script)
     - 59.2 ps at SS
     - 63.3 ps at SS
   * - crossings from ``test_mode`` (static entry)
     - 44
     - 0 (entry failed)
   * - IR drop, functional
     - 8.02 mV (1.27%) on VSS at 58.86 mW
     - 8.02 mV (1.27%) at 58.78 mW
   * - cells: synthesis / placed
     - 51,499 / 57,671
     - 51,625 / 57,602
   * - die, utilization
     - 261.09 x 164.70 um (42,984 um2), 52.52%
     - 261.09 x 164.70 um (43,002 um2), 52.50%
   * - SLVT share, hold buffers
     - 11.20%; 4,474 (4.21% of cell area)
     - 11.01%; 4,434 (4.17%)

The worst setup and hold path of each mode are in ``signoff_paths.txt``.

The record and the release
--------------------------

Two more sign-off runs read RC3's database from a second clone whose
``build/`` pointed at RC3's build folder. The first, with ``--record``, at
commit ``6dcdf4b`` (pending rows for crossings, clocks and the own clock
slew removed; the slack row with RC3's figures), wrote RC3's figures to
``runs/signoff.csv`` (commit ``0dff707``)::

  SIGNOFF OPEN dieppe (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second, with ``--release``, at commit ``0dff707``, compared the
figures with that record and applied the release bars::

  SIGNOFF FAIL dieppe (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Slack fails on the same two hold endpoints as above; every other check
passes, the record among them.

Own scripts and hand-off in RC3: every own script passed. Shift-mode IR
with random fill (own script, SS extraction): VDD 7.668 mV (1.22%), VSS
7.973 mV (1.27%) at 1.25 times the functional 58.86 mW, limit 18.9 mV.
The hand-off read-back found 0 misses in 18 views, and ``manifest.tsv``
names commit ``962ed4756da5`` and run RC3. ``make signoff`` ended with
``make: signoff failed``, since sign-off did not pass.

Release candidate run RC1
=========================

Run RC1 is one ``make signoff RUN=RC1`` in a fresh clone of commit
``4b5baaf``, with ``build/`` pointing at an empty folder, on 8 threads. It
rebuilt synthesis, floorplan, scan, placement, the clock tree, repair,
global and detailed routing, the threshold-voltage ECO, the fill and the
GDS, then ran ``signoff run signoff/dieppe.toml``, every own script and the
hand-off views. Every stage up to the clock tree gave the same figures as
the runs in ``build/s3`` (C6: the same slew rounds, 660 port registers from
16.4 ps before to 34.2 ps after the mean at SS).

Verdict
-------

::

  SIGNOFF FAIL dieppe (not signed off): 25 passed; failed: slack, record; open: crossings, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 71 of 72 items: func hold at FF -4.8 ps, ``scan_in[4]`` to
       ``u_refiner.u_window_fetch.span[57]``/SI, 6 of 15,247 endpoints,
       11.96 ps in all: ``scan_in[0]``, ``[4]``, ``[8]`` and ``[10]`` to the
       first flop of their chains, and ``win_tdata[45]`` and ``[123]`` by
       0.2 and 0.1 ps
   * - record
     - the figures of F2 stood in ``runs/signoff.csv``; core and die area,
       wire length, setup slack and excepted endpoints moved by more than 2%
   * - crossings (open)
     - the static entry for ``test_mode`` matched no crossing
   * - clocks (open)
     - port skew 59.5 ps at SS and 49.3 ps at TT against 47.2 ps
       (``u_refiner.u_window_fetch.span[202]``, three registers at SS)
   * - every other check
     - passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
       rtl, structure, placement, macros, grid, routing, power, ir, drc,
       lvs, corners, parasitics, electrical, sdc, constrained, exceptions,
       goals

The slack misses are new in RC1. Func mode times the scan inputs against
``clk``, and the ECO's flavour swaps took the hold TNS only from -41.7 ps
to -9.0 ps. (Correction, from the work in ``closure_rc2.rst``: this record
first said that the flow's SDC times the scan inputs against ``test_clk``
only, so that no repair stage saw the path. The flow's SDC times them
against ``clk`` as well, with ``-add_delay``, and repair did pad
``scan_in[4]`` with four hold buffers; the path missed because sign-off
read ``span[57]``'s clock 66.6 ps after the reference register's at FF,
later than the flow's estimate.) The ready delay buffer at global route closed
F3's 8.4 ps on ``vec_data``: no path from ``vec_ready`` misses in RC1.

The record and the release
--------------------------

Two more sign-off runs read RC1's database in the same clone, with the
pending rows of commit ``9103716``. The first, with ``--record``, wrote
RC1's figures to ``runs/signoff.csv``::

  SIGNOFF OPEN dieppe (not signed off): 25 passed; open: crossings, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second, with ``--release``, compared the figures with that record and
applied the release bars, under which an open item fails::

  SIGNOFF FAIL dieppe (not signed off): 26 passed; failed: crossings, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore commit ``4b5baaf`` with its database not signed
off.

Figures
-------

From ``build/signoff/full/report.json`` of RC1 unless an own script is
named.

.. list-table::
   :header-rows: 1

   * - figure
     - RC1
   * - setup slack at SS (func, shift, capture)
     - +10.2, +505.3, +505.3 ps
   * - hold slack at FF (func, shift, capture)
     - -4.8, +1.7, +2.0 ps
   * - hold slack at SS and TT (func)
     - +0.4 ps, +5.8 ps
   * - clock latency, skew, port skew
     - 0.694 ns, 0.123 ns, 59.5 ps
   * - clock-pin slew at TT
     - 59.5 ps
   * - power at the workload
     - 58.78 mW (macros 41.73 mW)
   * - functional static IR
     - 8.02 mV (1.27%)
   * - shift-mode static IR (own script, 1.25 x 58.78 mW)
     - VDD 7.695 mV (1.22%), VSS 7.968 mV (1.26%), limit 18.9 mV: PASS
   * - die, core
     - 261.09 x 164.70 um (43,002 um2), 256.77 x 160.38 um
   * - utilization (own script)
     - 52.50%: PASS
   * - cells after synthesis, in the final database
     - 51,625, 57,602
   * - SLVT share, hold buffers (own scripts)
     - 11.01%, 4.17% (4,434 buffers): PASS
   * - scan chains (own scripts)
     - 16 of 431 to 432 flops, 0.23%; each shifts 432 bits on its own
       phase: PASS
   * - clock-path slew at every tree pin (own script)
     - 63.3 ps at five clock pins of the BIST's macro 5 at SS against 60 ps:
       FAIL; within at TT and FF
   * - latest scan_en and test_mode arrivals at SS (own script)
     - ``scan_en`` 666.7 ps at the scan enables; ``test_mode`` 452.5 ps at
       the unit gates' SE and 267.2 ps at the root multiplexers; both 430.1
       ps at the phase gates' ENA; against the 10 ns stop: PASS
   * - routing, DRC
     - 0 router violations; DRC judged rules clean (71,707 stock markers)
   * - coverage, mutants (the design's own bench alone)
     - lines 99.4%, branches 99.0%; mutants 93.3% (all) and 100% (control).
       With the test-mode bench, ``report.json`` gives 100.0%, 100.0% and
       96.7%
   * - block interval (bench ``workload``)
     - 108 cycles

Flow stages of RC1
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow SDC, flow parasitics)
   * - repair after the tree
     - setup -17.4 ps at SS (reset gating of ``vec_valid``), hold +15.1 ps
       (SS) and +4.9 ps (FF)
   * - global route
     - usage 17.80%, overflow 0; 32 ready select pins took a delay
       buffer; setup -16.8 ps, hold +15.1 ps (SS) and +6.3 ps (FF)
   * - detailed route
     - 0 violations, 14 minutes 18 seconds
   * - ECO (func mode, extracted)
     - 39 swaps; setup +12.2 to +10.0 ps at SS, hold at FF -4.1 ps before
       and after (TNS -41.7 to -9.0 ps); 58,870 nets and 2,780,322 shapes
       before and after

The hand-off views of RC1 (``make handoff``, run by ``make signoff``) are
18 files listed in ``build/handoff/manifest.tsv`` against commit
``4b5baaf478c3`` and run RC1. The read-back found 0 misses: every one of
the 481 ports in the LEF, no unmatched SDC object, every loaded net
annotated, and the GDS with top cell ``dieppe`` and the bounding box
261.090 x 164.700 um. The func-mode Liberty models, each written in a
session of its own, read setup +12.2, +99.1 and +125.7 ps and hold -5.0,
-4.0 and -9.9 ps at SS, TT and FF, each hold from a ``scan_in`` port to
its chain's first flop.

The worst setup and hold path of each mode is in ``signoff_paths.txt``,
written by ``scripts/signoff_excerpts.py`` from RC1's timing folder. The
routed picture is ``doc/images/dieppe_routed.png``, scaled from the finish
stage's ``6_final.png``.

Not done or not verified
------------------------

- The ECO for the last hold miss needs a buffer on the routed database,
  which the stage does not insert (``runs/eco.rst``).
- A flavour step on the drivers of clock pins over 57 ps was tried in the
  ECO on R2's database: it found two drivers and made them faster, and the
  second step found two drivers still over in the flow's timing that had
  no faster flavour. It was not judged by sign-off and is not part of the
  flow.
- DRC judged sign-off's sample of the die's windows, LVS traced metal and
  vias to the cells' pins without device extraction, and timing through
  the SRAM macros rests on their typical-only views with a 10% derate, so
  those figures are estimates.
