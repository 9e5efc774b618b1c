Dieppe-MCDI runs
================

Each row is one run of the flow that decided something. Timing is at the
slow corner (SS, 0.63 V, 100 C) on the flow SDC, with ideal clocks before
the clock tree. Hold is not reported before the clock tree. Areas are
standard cells without macros (13,703.7 um2).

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
