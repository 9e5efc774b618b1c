First synthesis at 16 lanes
===========================

The first synthesis of the complete RTL at 16 match lanes, with ORFS at the
slow corner (``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
adder map and ``SYNTH_ARGS = -noabc``), gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 48,479
   * - standard-cell area
     - 5,877 um2
   * - flip-flops
     - 6,597
   * - clock gates
     - 49
   * - SLVT share of cells
     - 15.5%

The count lies near the planned 50,000. At 8 lanes the match lanes and the
projection registers would halve, which takes the count further from
50,000, so 16 lanes stays, as the lane rule of the specification requires.
A later synthesis of the same design after the unit fixes gave 51,006
cells (run P3).
