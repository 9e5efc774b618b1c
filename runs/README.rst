Dieppe-MCDI runs
================

Each row is one run of the flow that decided something. Timing is at the
slow corner (SS, 0.63 V, 100 C) on the flow SDC, with ideal clocks before
the clock tree, placement or global-route parasitics up to global route,
and parasitics extracted from the routed wires from R1 on. Hold is not
reported before the clock tree. Areas are standard cells without macros
(13,703.7 um2). The sign-off run on the final database is recorded in
`signoff.rst`, and the hand-off views built from it in `handoff.rst`.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - record
   * - S1
     - first complete unit RTL, before a78cf18
     - synthesis
     - 48,479
     - 5,877
     -
     -
     -
     -
     -
     - `first_synthesis.rst`
   * - P2
     - a78cf18, first flow SDC
     - detailed placement
     - 52,076
     - 7,113
     - -1,452
     - -36,190
     -
     -
     -
     - `placement.rst`
   * - P3
     - 475ab61
     - detailed placement
     - 52,697
     - 7,159
     - -178
     - -542
     -
     - 0 (global route)
     -
     - `placement.rst`
   * - P4
     - de1f896, core sized for the finished area
     - detailed placement
     - 52,519
     - 7,180
     - -152
     - -501
     -
     - 0 (global route)
     -
     - `placement.rst`
   * - P5
     - 8fa2721
     - detailed placement
     - 52,597
     - 7,155
     - -120
     - -465
     -
     - 0 (global route)
     -
     - `placement.rst`
   * - C1
     - de1f896
     - timing repair after the clock tree
     - 56,782
     - 7,648
     - -391
     - -1,031
     - -77 (SS), -51 (FF)
     -
     -
     - `clock_tree.rst`
   * - C2
     - 8fa2721
     - timing repair after the clock tree
     - 56,385
     - 7,584
     - -423
     - -3,106
     - -52 (SS), -34 (FF)
     -
     -
     - `clock_tree.rst`
   * - G1
     - 8fa2721
     - global route
     - 56,690
     - 7,618
     - -448
     - -2,129
     - -42 (SS), -33 (FF)
     - 0
     -
     - `clock_tree.rst`
   * - P6
     - dc995d0 (RTL freeze)
     - detailed placement
     - 52,610
     - 7,191
     - -134
     - -160
     -
     - 0 (global route)
     -
     - `closure.rst`
   * - C3
     - dc995d0, trial tree and repair
     - timing repair after the clock tree
     - 56,892
     - 7,659
     - -31
     - -568
     - -32 (SS), -32 (FF)
     -
     -
     - `closure.rst`
   * - C4
     - dc995d0, trial: east synchronizer beside vec_valid
     - timing repair after the clock tree
     - 57,033
     -
     - -184
     -
     - +15 (SS), +12 (FF)
     -
     -
     - `closure.rst`
   * - C5
     - b4753d8
     - timing repair after the clock tree
     - 57,037
     - 7,672
     - -35
     - -602
     - +14 (SS), +0.3 (FF)
     -
     -
     - `closure.rst`
   * - G2
     - b4753d8
     - global route
     - 57,176
     - 7,687
     - -26
     - -308
     - -0.6 (SS), -13 (FF)
     - 0
     -
     - `closure.rst`
   * - R1
     - b4753d8
     - detailed route (extracted, before ECO)
     - 57,176
     - 7,687
     - -29
     -
     - -20 (SS), -13 (FF)
     -
     - 1
     - `closure.rst`
   * - E1
     - 9d2e278, ECO by Vt swaps (dropped: it left 78 nets without wires)
     - ECO on the routed database (extracted)
     - 57,176
     - 7,687
     - (+7, not valid)
     -
     - -20 (SS), -13 (FF)
     -
     - 1
     - `closure.rst`
   * - F1
     - 2dc46a5 (final database of R1)
     - whole sign-off run
     - 57,176
     - 7,687
     - -6,118 (shift, test_mode to vec_valid)
     -
     - -2.9 (FF)
     -
     - 1
     - `signoff.rst`
   * - F2
     - 4a9992b (test_mode bound in shift and capture), database of 2dc46a5
     - whole sign-off run, SIGNOFF OPEN
     - 57,176
     - 7,687
     - -29.2 (func)
     - -335
     - -2.9 (FF)
     -
     - 1
     - `signoff.rst`
   * - E2
     - 26e882d, ECO by Vt swaps on R1 (func SDC, extracted)
     - ECO on the routed database, then finish and sign-off's timing, routing and frozen checks
     - 57,176
     - 7,687
     - +2.3 (func, sign-off)
     - 0
     - +0.4 (func FF, sign-off)
     -
     - 1
     - `eco.rst`
   * - P7
     - 3afbcd5 (select copies, ready selects), core from R1's growth, stripe gap
     - detailed placement
     - 51,760
     - 7,158
     - -93
     - -137
     -
     - 0 (global route)
     -
     - `closure_classes.rst`
   * - C6
     - 97552cc (slew mend on every tree pin, margins 10 and 15 ps)
     - timing repair after the clock tree
     - 56,066
     - 7,623
     - -17 (reset gating of vec_valid)
     -
     - +15 (SS), +4.9 (FF)
     -
     -
     - `closure_classes.rst`
   * - C7
     - trial: late port registers moved up their branch (dropped)
     - timing repair after the clock tree
     -
     -
     - -17
     -
     - +9.6 (SS), -6.3 (FF)
     -
     -
     - `closure_classes.rst`
   * - G3
     - 97552cc
     - global route
     - 57,601
     - 7,743
     - -17
     -
     - -4.0 (SS), -8.4 (FF)
     - 0
     -
     - `closure_classes.rst`
   * - G4
     - trial: ready delay buffers at repair and global route, setup-guarded (dropped)
     - global route
     -
     -
     - -21 (vec_data)
     -
     - +15 (SS), +11 (FF)
     - 0
     -
     - `closure_classes.rst`
   * - R2
     - 97552cc
     - detailed route
     - 57,601
     - 7,743
     -
     -
     -
     -
     - 0
     - `closure_classes.rst`
   * - E3
     - ff3bdf6, ECO by Vt swaps on R2 (func SDC, extracted)
     - ECO on the routed database
     - 57,601
     - 7,743
     - +14.7 (func)
     - 0
     - -8.6 (func FF)
     -
     - 0
     - `closure_classes.rst`
   * - F3
     - ff3bdf6 configuration, database of E3
     - whole sign-off run, SIGNOFF FAIL (crossings, stale routing row, record)
     - 57,601
     - 7,743
     - +14.7 (func)
     - 0
     - -8.4 (func FF)
     -
     - 0
     - `closure_classes.rst`
   * - RC1
     - 4b5baaf, clean checkout, make signoff (release 1.0)
     - whole flow, ECO, sign-off, own scripts and hand-off; SIGNOFF FAIL (slack, record), open crossings and clocks
     - 57,602
     - 7,743
     - +10.2 (func)
     - 0
     - -4.8 (func FF, scan_in[4])
     - 0
     - 0
     - `release.rst`
   * - X0 to X3
     - RC1's and F2x's databases, configuration of 2caee2d
     - crossings only (``--only crossings``); 0 crossings from ``test_mode``
       on RC1 as routed and with its port hold buffer removed, 44 with the
       held inputs on a net of their own, 42 on F2x
     -
     -
     -
     -
     -
     -
     -
     - `closure_rc2.rst`
   * - T2
     - RC1's placement, tree step with the distant-leaf rule and a first
       form of the port-register move
     - clock tree (stopped); the move gained nothing at the same depth
     -
     -
     -
     -
     -
     -
     -
     - `closure_rc2.rst`
   * - T4
     - RC1's placement, 3764311 tree step
     - global route; no chain end moved (scan_en marked every chain end as
       a data port register)
     -
     -
     - +5.4
     -
     - -0.5 (FF)
     -
     -
     - `closure_rc2.rst`
   * - RC2
     - 7a5c9a0 (RTL 2caee2d), clean checkout, make signoff, 8 threads
     - whole flow and sign-off; SIGNOFF FAIL (stale crossings row,
       electrical, record), open slack and clocks
     - 57,663
     - 7,744
     - +13.0 (func)
     - 0
     - -1.6 (func FF, scan_in[0])
     - 0
     - 0
     - `closure_rc2.rst`
   * - RC3
     - a241adc, fast-forwarded to 962ed47 before the ECO stage, clean
       build folder, make signoff, 7 threads
     - whole flow, ECO, sign-off, own scripts and hand-off; SIGNOFF FAIL
       (stale crossings and clocks rows, record), open slack
     - 57,671
     - 7,744
     - +12.5 (func)
     - 0
     - -1.4 (func FF, scan_in[6])
     - 0
     - 0
     - `closure_rc2.rst`, `release.rst`
   * - D1
     - RC3's databases, read again
     - timing reads of one scan-input path at global route, routed and
       with the func constraints
     -
     -
     -
     -
     - +26.7 / +11.9 / -3.0 (FF, scan_in[6])
     -
     -
     - `closure_rc4.rst`
   * - RC4
     - 3e2836d, clean checkout, make signoff, 8 threads
     - whole flow, ECO, sign-off, own scripts and hand-off; SIGNOFF OPEN,
       slack open (shift and capture hold)
     - 57,698
     - 7,746
     - +7.2 (func)
     - 0
     - -0.06 (shift and capture FF, reg_wdata[1])
     - 0
     - 0
     - `closure_rc4.rst`
   * - T6
     - RC4's routed database, ECO of c67c44f
     - ECO for each mode, finish, `signoff run --only slack`
     -
     -
     - +7.2 (func)
     - 0
     - +2.0 (every mode)
     -
     -
     - `closure_rc4.rst`
   * - RC5
     - b48d68d, clean checkout, make signoff, 8 threads
     - whole flow, ECO for each mode, sign-off, own scripts and hand-off;
       SIGNOFF PASS, 29 passed
     - 57,698
     - 7,746
     - +7.2 (func)
     - 0
     - +2.0 (shift and capture FF, reg_wdata[1])
     - 0
     - 0
     - `closure_rc4.rst`, `release.rst`
   * - T7
     - b48d68d's placement, first trim of the clock tree, hold guard 35 ps
     - tree stage, repair, global route (trial)
     - not read
     - not read
     - +9.1 (flow SDC)
     - not read
     - -15.7 (FF, vec_ready into u_vector_out)
     - 0
     - not read
     - `release12.rst`
   * - T8
     - b48d68d's placement, trim with leaf pads and repeater lifts, hold repair with HB cells
     - tree stage, repair, global route (trial); 1,949 hold buffers
     - not read
     - not read
     - +12.1 (flow SDC)
     - not read
     - -26.5 (FF, vec_ready into u_vector_out)
     - 0
     - not read
     - `release12.rst`
   * - T9
     - T8's tree with the hoist's push guard against the tree before the first move
     - tree stage, stopped in the hoist (trial)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `release12.rst`
   * - RC6
     - 078ea16, clean checkout, make signoff, 8 threads
     - stopped in global route; clk spread 49.4 / 33.6 ps at the tree stage; 1,843 hold buffers
     - not read
     - not read
     - -26.9 (flow SDC, after the tree's repair)
     - not read
     - -14.0 (FF, vec_data)
     - not read
     - not read
     - `release12.rst`
   * - RC6b
     - RC6's tree resumed at b9f6bea, 6 threads (not a clean run)
     - whole flow from the tree's repair, sign-off, own scripts and hand-off;
       SIGNOFF FAIL on the record only
     - 55,253
     - 7,616
     - +19.2 (func)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - `release12.rst`
   * - RC7
     - b9f6bea, clean checkout, make signoff, 8 threads
     - whole flow, ECO for each mode, Vt recovery, sign-off, own scripts and
       hand-off; SIGNOFF FAIL on the record only, then SIGNOFF PASS under
       `--record` and `--release`
     - 55,253
     - 7,616
     - +19.3 (func)
     - 0
     - +5.8 (FF, scan link)
     - 0
     - 0
     - `release12.rst`
   * - TB1
     - RC7's routed database with the ECO's test-clock trunk step (7 ps hold margin)
     - ECO, Vt recovery, finish; `signoff --only timing,power` and the own clock-tree script (trial)
     - 55,253
     - not read
     - +19.3 (func)
     - 0
     - +5.8 (FF, scan link)
     - not read
     - not read
     - `release12.rst`
   * - TB2
     - TB1 with the ECO's 6 ps hold margin (aec6f03's ECO)
     - ECO, Vt recovery, finish; `signoff --only timing,power` (trial)
     - 55,253
     - not read
     - +23.1 (func)
     - 0
     - +5.8 (FF, scan link)
     - not read
     - not read
     - `release12.rst`
   * - TA
     - RC7's placement with the tree stage's power step (aec6f03's tree stage)
     - tree stage; stopped in the tree's repair (trial); clk spread 62.9 / 40.8 ps at the tree stage
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `release12.rst`
   * - TB3
     - RC7's routed database with the ECO's late-branch step (190b5c8's ECO)
     - ECO func run, stopped after its first setup round (trial); clk spread 74.7 to 55.6 ps in the ECO's view
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `release12.rst`
   * - RC8
     - 22f209a, clean checkout, make signoff, 8 threads
     - whole flow, sign-off, own scripts and hand-off; SIGNOFF PASS; own
       clock-tree script failed on one clock pin's slew (61.3 ps at SS);
       1,853 hold buffers
     - 55,059
     - 7,563
     - +24.8 (func)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - `release12.rst`
   * - RC9
     - 190b5c8, clean checkout, make signoff, 8 threads
     - whole flow, sign-off, own scripts and hand-off; SIGNOFF PASS; own
       clock-tree script failed on two clock pins' slew (61.5 ps at SS)
     - 55,059
     - 7,563
     - +25.0 (func)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - `release12.rst`
   * - TB4
     - RC9's routed database with the ECO's clock slew step (0f8fa23's ECO)
     - ECO, Vt recovery, finish; `signoff --only timing,power` and the own
       clock-tree script, which passed (trial)
     - not read
     - not read
     - +25.0 (func)
     - 0
     - +8.2 (FF)
     - not read
     - not read
     - `release12.rst`
   * - TB5
     - TB4's ECO database with the Vt stage's 22 ps floor and 30 ps band (1f0cfac's Vt stage)
     - Vt recovery, finish; `signoff --only timing,power` (trial); logic power 15.43 mW
     - not read
     - not read
     - +22.0 (func)
     - 0
     - +7.6 (FF)
     - not read
     - not read
     - `release12.rst`
   * - RC10
     - 02938c4 (idle mend, endpoint count, one bump array), clean checkout, make signoff, 8 threads
     - stopped in the tree stage (FLW-0506, an SLVT repeater on the trunk)
     - not read
     - not read
     -
     -
     -
     -
     -
     - `release13.rst`
   * - RC11
     - d07ce38, clean checkout, make signoff, 8 threads
     - stopped after the tree stage: phase 3 224 ps wide at slow on estimates, nine clock pins over 60 ps (repeater chain in the slew mend, oversized trim pad)
     - not read
     - not read
     -
     -
     -
     -
     -
     - `release13.rst`
   * - RC12
     - f4a4005 (b3ccc3c up to placement), clean checkout, make signoff, 8 threads
     - whole flow, sign-off and own scripts; SIGNOFF FAIL on clocks (98.8 ps at TT on one leaf), electrical (320.7 ps) and record; the hand-off views were not finished when the run was stopped
     - 55,738
     - 7,647
     - +21.8 (func)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - `release13.rst`
   * - RC13
     - 91aa78d, clean checkout, make signoff, 6 threads
     - stopped after the tree stage: the repeater chain of RC11 again (730.2 ps against a median of 522.2 ps)
     - not read
     - not read
     -
     -
     -
     -
     -
     - `release13.rst`
   * - RC14
     - be9f6d7 (SRAM clock chains 60 um apart), clean checkout, make signoff, 8 threads
     - whole flow, sign-off, own scripts and hand-off (read-back PASS); SIGNOFF FAIL on electrical (a pending row with nothing under it) and record, clocks open (74.0 ps at TT on RC12's MISR leaf)
     - 55,614
     - 7,637
     - +21.4 (func)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - `release13.rst`
   * - RC15
     - 74a11ce (the lift's reach measured on any net), clean checkout, make signoff, 8 threads
     - whole flow, sign-off and own scripts up to the clock-tree script, where it was stopped; SIGNOFF FAIL on record, clocks and electrical open (105.9 ps at TT and 356.2 ps at SS on the same MISR leaf)
     - 55,626
     - 7,641
     - +22.0 (func)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - `release13.rst`
   * - RC16
     - RC15's build continued at 30b1081 (clock move stage, first version), make signoff, 8 threads
     - clock move stage and func ECO, then stopped: the MISR leaf mended, three SRAM chain steps 64.4 to 73.0 ps at SS in the ECO's view
     - not read
     - not read
     -
     -
     -
     - 0
     - 0
     - `release13.rst`
   * - RC17
     - RC15's build continued at 1b09ddc (clock move stage with repeaters on one-load nets), make signoff, 8 threads
     - clock move stage to sign-off; clock-pin slew at TT passes (43.0 ps); SIGNOFF FAIL on record and on the pending row of clocks, electrical open (358.5 ps at SS at place8288/A, 10 pins)
     - 55,630
     - 7,641
     - +21.5 (func)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - `release13.rst`
   * - RC18
     - clean make signoff of b0ee61f, the clone moved to 1183cee during placement (only the clock move stage's script changed), 8 threads
     - SIGNOFF FAIL on record and on the electrical pending row alone (worst slew at SS 303.2 ps); --record at b93f1ef and --release at 5485b1c: SIGNOFF PASS, 29 passed; release 1.3
     - 55,671
     - 7,648
     - +21.3 (func)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - `release13.rst`
