Lane count
==========

The first synthesis of the full RTL counted the cells at the planned 8 lanes
and at 12 lanes, with the project's synthesis script at the slow corner and
clock gating on. The lane count is the value among 4, 5, 6, 8 and 12 whose
cell count comes nearest 110,000.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Buffers
     - Registers
     - Area (um2, macros included)
     - Distance from 110,000
   * - 8
     - 94,425
     - 839
     - 7,562
     - 2,208,562
     - 15,575
   * - 12
     - 120,800
     - 1,004
     - 8,709
     - 2,511,474
     - 10,800

The unit syntheses gave about 6,600 cells a lane, so 4, 5 and 6 lanes lie
further away still. LANES is therefore set to 12, which brings the pair
interval to about 593 cycles against the 912 allowed at two passes.

Both counts come from ``make synth`` on the RTL of the first complete
integration, the 12-lane count from a copy of the RTL with only the package
parameter changed. The figures are synthesis estimates before scan insertion
and layout repair, which add cells.
