Hand-off views of run F2
========================

The hand-off views were built from run F2's final database (the
``6_final.odb`` and ``6_final.gds`` of commit ``2dc46a5``'s flow) and F2's
sign-off folder, with::

  make handoff RESULTS=<F2 results folder> SIGNOFF_OUT=<F2 sign-off folder> RUN=F2

The scripts were those of commit ``1b44d06``. The read-back confirmed
that the database and the GDS are the files that sign-off read (SHA-256
``2c36d0b0406a`` and ``f54a437273a6``). The views, their hashes and the
commit that wrote them are listed in ``build/handoff/manifest.tsv``. None
of them is committed.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - view
     - result
   * - ``dieppe.lef``
     - 264.600 x 166.860 um, 481 signal pins (west M4 176, M6 26; east M6
       118, M4 48; south M5 84, M7 29), VDD with 27 M8 and 43 M9 shapes,
       VSS with 27 M8 and 44 M9 shapes, obstructions on M1 to M7
   * - ``lib/dieppe_{SS,TT,FF}.lib``
     - func mode, one corner a session, 265 ``set_driving_cell`` lines left
       out
   * - ``dieppe.v``, ``dieppe_logic.v``
     - 187,465 instances, of which 130,276 taps, fill and decap are left out
       of the second
   * - ``sdc/dieppe_{func,shift,capture}.sdc``
     - flat, 3, 5 and 5 clocks
   * - ``dieppe_chains.txt``
     - 16 chains, 6,774 flops, 423 to 424 long, every flop found in the
       final netlist and every scan flop of the netlist on a chain
   * - ``dieppe_ir_func.rpt``
     - VDD 10.475 mV (1.66%), VSS 9.938 mV (1.58%) at 1.25 x 58.87 mW, PASS
   * - ``dieppe_ir_shift.rpt``
     - shift power 47.07 mW, VDD 8.757 mV (1.39%), VSS 8.110 mV (1.29%) at
       1.25 x 58.87 mW, PASS

The shift IR was run again on the SPEF that F2 extracted, and gives the
figures that ``runs/signoff.rst`` records from F1's SPEF. The two
extractions are of the same database.

The sessions that wrote the models, without input drivers, read::

  handoff: SS setup -29.2 ps, hold -3.1 ps
  handoff: TT setup 81.2 ps, hold -1.4 ps
  handoff: FF setup 130.5 ps, hold -3.6 ps

With the drivers kept, the same session at SS reads hold +1.8 ps, as
sign-off does. The ideal edge at the clock ports moves the internal hold,
which the models leave out. The FF figure is F2's ``vec_ready`` path, which
sign-off read at -2.9 ps with a BUFx4 driver on the port.

Read-back
---------

The first complete build failed its read-back with 356 misses, for two
causes. The SPEF had been read on the Verilog netlist with the SPEF's own
divider ``|``, as sign-off reads it on the database. The synthesis keeps
``u_clock_reset.u_east_reset_sync`` as a module of its own, and its 48 nets
and 22 pins, whose names hold a ``/``, were then not found::

  [WARNING STA-1650] .../spef/dieppe_SS.spef line N, net u_clock_reset.u_east_reset_sync/stage1 not found.
  MISS spef/dieppe_SS.spef: 308 drivers without full parasitics

The read-back now reads the SPEF on the netlist with the default divider,
which finds every net, and counts as a miss only a driver whose net has a
load. The 296 drivers left without a wire are 277 dummy loads of the clock
tree, the 16 unread bits ``reg_wdata[31:16]`` and three clock-tree buffers
that drive only such dummy loads. The final read-back log reads, in part::

  database .../6_final.odb is the file that sign-off read (SHA-256 2c36d0b0406a)
  GDS .../dieppe.gds is the file that sign-off read (SHA-256 f54a437273a6)
  netlist dieppe.v linked, 187465 instances, 481 ports
  sdc/dieppe_func.sdc read, 3 clocks
  spef/dieppe_SS.spef annotates every loaded net but 0, 296 unloaded drivers have no wire
  func at SS, setup -29.2 ps, hold 1.8 ps
  shift at SS, setup 392.7 ps, hold 1.8 ps
  capture at SS, setup 392.7 ps, hold 1.8 ps
  func at TT, setup 75.6 ps, hold 2.3 ps
  func at FF, setup 128.7 ps, hold -2.4 ps
  dieppe.lef supply pin VSS GROUND shapes M8 27 M9 44
  dieppe.lef supply pin VDD POWER shapes M8 27 M9 43
  lib/dieppe_SS.lib cell dieppe, 492 pin names, 0 of 481 netlist ports missing
  dieppe.lef, 0 of 481 netlist ports missing
  dieppe.gds: top cells ['dieppe'], 227 cells, dbu 0.00025 um
  dieppe.gds: bounding box (0.000, 0.000) to (264.600, 166.860) um
  0 misses
  PASS

Every SDC file read with no unmatched object. The slack that the read-back
prints is a sanity check of the flat constraints on the Verilog netlist,
and it equals F2's sign-off figures at SS and TT to 0.1 ps. At FF it reads
setup 128.7 ps and hold -2.4 ps, against sign-off's 127.8 ps and -2.9 ps.
That difference was not traced. The three SPEF files are the same file,
since ASAP7 has one set of extraction rules.

The read-back was also seen to fail on a bad copy of the views: the
abstract without its ``scan_out[15]`` pin, and the func SDC with one
``set_case_analysis`` on a pin that the netlist lacks. It ended with exit
status 1::

  readback: MISS func_TT: [WARNING STA-0363] pin 'u_nowhere.missing_flop/SE' not found.
  readback: MISS dieppe.lef: no pin scan_out[15]
  readback: 4 misses
  readback: FAIL

The SDC miss is counted once in each of the func sessions (SS, TT, FF).

Test-pin arrival
----------------

``scripts/metrics/test_pin_arrival.tcl`` on F2's final database with F2's
SS parasitics, at SS with 5% late derate::

  scan_en at the scan flip-flops' SE: 6774 pins, latest 718.4 ps at u_mbist.g_macro[8].read_data[43]$_DFF_P_/SE, earliest 148.2 ps, limit 10000 ps: PASS
  test_mode at the unit clock gates' SE: 45 pins, latest 481.1 ps at u_mbist.g_macro[8].u_data_gate.u_icg/SE, earliest 114.7 ps, limit 10000 ps: PASS
  test_mode at the root multiplexers' select: 3 pins, latest 273.3 ps at _90690_/A1, earliest 190.2 ps, limit 10000 ps: PASS
  scan_en and test_mode at the phase gates' ENA: 5 pins, latest 610.5 ps at u_clock_reset.g_phase[2].u_phase_gate.u_icg/ENA, earliest 425.5 ps, limit 10000 ps: PASS
  test_pin_arrival: PASS, every test pin settles within the 10000 ps that test_clk stays stopped

The script was seen to fail once, with the limit set to 10 ps
(``ARRIVAL_LIMIT_PS=10``), which it reports with exit status 1::

  test_pin_arrival: FAIL: scan_en at the scan flip-flops' SE arrives at 718.4 ps; test_mode at the unit clock gates' SE arrives at 481.1 ps; test_mode at the root multiplexers' select arrives at 273.3 ps; scan_en and test_mode at the phase gates' ENA arrives at 610.5 ps

What was not checked
--------------------

* No parent level exists, so the abstract and the models were not placed,
  routed or timed in a chip. The models were read back for their pins
  only, and their arcs were not compared with flat timing.
* The GDS was read for its top cell and bounding box only. DRC and LVS
  stand as sign-off ran them in F2.
* ``make signoff`` now runs the shift IR twice, once among its own checks
  and once inside ``make handoff`` on the same inputs.
