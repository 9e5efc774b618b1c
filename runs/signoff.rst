Sign-off of the routed design
=============================

Runs F1 and F2 are whole ``signoff run signoff/dieppe.toml --record`` runs
(sign-off 1.6d) on the final database of R1 (``6_final.odb`` and
``6_final.gds`` from commit ``2dc46a5``'s flow), in the func, shift and
capture modes at the SS, TT and FF corners. F2 ran with the constraints
and configuration of commit ``4a9992b`` and is the one recorded in
``runs/signoff.csv``.

Run F1
------

F1 took 11 minutes 47 seconds. Its verdict::

  SIGNOFF FAIL dieppe (not signed off): 17 passed; failed: gatesim, rtl, macros, power, ir, drc, lvs, exceptions; open: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure but ``exceptions`` was a row of signoff/pending under which
nothing failed any more ("nothing fails under the pending row ...: remove
the row"). The ``exceptions`` failure named three lines of the capture SDC
that had been edited while the run went on, and did not recur in F2. F1
also found the paths from ``test_mode`` through the reset synchronizers'
test bypass to ``vec_valid``, ``luma_tvalid`` and ``reg_ack`` timed against
the phase clocks' output budgets in shift and capture (down to -6.1 ns).
The shift and capture SDCs now bound those paths by the 10 ns for which the
specification stops ``test_clk`` around a change of ``test_mode``.

Run F2
------

F2 took 10 minutes 56 seconds::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  placement    4 of 4 items passed, 34 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  grid         7 of 7 items passed, 63 s
  PASS  bench        17 of 17 items passed, 77 s
  PASS  design       14 of 14 items passed, 77 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  equiv        6 of 6 items passed, 105 s
  PASS  parasitics   3 of 3 items passed, 168 s
  PASS  electrical   19 of 19 items passed, 169 s
  OPEN  slack        70 of 72 items passed, 174 s
          fail setup/func/SS: -0.029179 ns (at least 0), u_refiner.u_window_fetch.middle_first_select[6]$_SDFF_PN0_/QN to u_refiner.u_window_fetch.projection_next[86]$_DFF_P_/D; 23 of 15190 endpoints miss, by 0.3351 ns in all
          fail hold/func/FF: -0.002941 ns (at least 0), vec_ready to u_vector_out.vec_data[28]$_DFFE_PP_/D; 7 of 15000 endpoints miss, by 0.01397 ns in all
  PASS  corners      14 of 14 items passed, 180 s
  PASS  crossings    11 of 11 items passed, 188 s
  PASS  macros       19 of 19 items passed, 239 s
  PASS  lvs          7 of 7 items passed, 263 s
  PASS  power        4 of 4 items passed, 317 s
  PASS  gatesim      24 of 24 items passed, 354 s
  PASS  ir           2 of 2 items passed, 534 s
  OPEN  clocks       39 of 42 items passed, 553 s
          fail slew/func/TT: 62.722 ps (at most 60), u_refiner.u_window_fetch.read_rotation[6]$_DFF_P_/CLK; 1 of 6788 pins over
          (the same pin in shift and capture)
  PASS  constrained  26 of 26 items passed, 553 s
  PASS  exceptions   3 of 3 items passed, 553 s
  PASS  sdc          31 of 31 items passed, 554 s
  PASS  rtl          6 of 6 items passed, 562 s
  PASS  mutants      2 of 2 items passed, 565 s
  PASS  drc          3 of 3 items passed, 577 s
  OPEN  routing      4 of 5 items passed, 647 s
          fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: g_stripe[0].u_sram.rdata[0] and inst:g_stripe[1].u_sram.g_256x64.u_macro at 245.712 122.520 um
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF OPEN dieppe (not signed off): 25 passed; open: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed, in part: DRC ran on 92 of the die's 459
windows, and 74,014 markers in 18 rules that stock blocks break too were not
judged; ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to
the cells' pins and extracted no device; the macros are black boxes taken
as their LEF pins; paths through the macros are estimates, since their
timing views are typical only; mutants 93.3% (all) and 100% (control) by
the design's own bench, with survivor 14 as before.

Figures of F2 (``report.json``)::

  power_mw               58.87   (macro_power_mw 41.71, clock_power_mw 4.80, leakage_power_mw 0.70)
  ir_drop_mv             8.38    (ir_drop_pct 1.33, limit 2.4 at the workload's power)
  clock_latency_ns       0.734
  clock_skew_ns          0.115
  port_skew_ns           0.068
  clock_slew_ps          62.7
  setup_slack_ns         -0.029179
  hold_slack_ns          -0.002941
  synth_cells            51479
  die_area_um2           44151   (264.60 x 166.86 um)
  core_area_um2          42306   (260.28 x 162.54 um)
  wire_length_um         518489

The macro power reads 41.71 mW, against the 41.5 mW that the specification
gives the 13 macros. Sign-off's per-instance table (``power/instances.tsv``)
gives the 13 macros 0.0 mW of internal power and 0.0 mW of leakage from the
project's Liberty copies, and 0.209 mW of switching power, which is the
power of the nets that the macros' read-data outputs drive, charged to
their driver; the stated 41.5 mW comes on top of that. So each macro
draws exactly its stated figure, and the 0.21 mW is wiring.

The worst setup and hold path of each mode is in ``runs/signoff_paths.txt``
(written by ``scripts/signoff_excerpts.py`` from F2's timing folder).

The project's own checks on the final database
----------------------------------------------

Run by hand on the same final database, each with its own result line:

- scan shift simulation (``tests/scan/run.sh`` on ``6_final.v``):
  ``scan shift: PASS, 16 chains reproduce 424 bits each on their own phase``
- chain balance: ``16 chains, 6774 flops, lengths 423 to 424``, 0.24%, PASS
- SLVT share: ``SLVT 11.45% of 57176 cells, target at most 32%: PASS``
- hold buffers: ``3158 buffers, 230.22 um2 of 7686.63 um2 of cells, 3.00%,
  target under 10%: PASS``
- utilization: ``50.98%, target 52% within 1 points (51 to 53%): FAIL``
- clock tree (``scripts/metrics/clock_tree.py`` on F1's SS parasitics):
  skew and insertion delay reported for every clock, mode and corner, and
  ``NOT JUDGED``, since no mode SDC sets a clock-path slew limit and the
  specification gives no skew or insertion limit
- shift-mode static IR (``scripts/ir/shift_ir.py`` on F1's SS parasitics,
  extracted from the same final database as F2's): shift power 47.07 mW (5.57 mW of cells and the
  specified 41.5 mW of macros), target 1.25 times the larger of that and
  F1's functional 58.87 mW, so 73.59 mW::

    VDD: worst 5.601 mV at the shift power, 8.757 mV (1.39%) at the target power, limit 18.9 mV (3%): PASS
    VSS: worst 5.187 mV at the shift power, 8.110 mV (1.29%) at the target power, limit 18.9 mV (3%): PASS

Die and core at 52%
-------------------

From the measured final areas (7,686.6 um2 of cells, 177.3 um2 of taps,
13,703.7 um2 of macros, 21,567.6 um2 in all), 52% utilization gives a core
of 41,476 um2, 257.61 x 161.00 um at 1.6:1, and a die of 261.93 x 165.32 um
with the 2.16 um margin of this floorplan. The routed core is 260.28 x
162.54 um (50.98%).

The reset gating of ``vec_valid``
---------------------------------

The design review's gating of the ready and valid outputs by the
asserting reset, bounded to 330 ps from the ``rst_n`` pin to the
``vec_valid`` pin, meets its bound on the extracted routed design: in F2's
func mode at SS, ``rst_n`` to ``vec_valid`` has +42.7 ps of slack
(``timing/func/SS/sta.tsv``). It read -31 to -35 ps after repair (C3, C5)
and -0.9 ps at global route (G2).
