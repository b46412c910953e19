Run p3: first placement at 12 lanes
===================================

The full RTL at 12 lanes was synthesized (119,640 cells, 116,527 without
buffers), floorplanned on the L at W = 3,060 um and H = 1,912.68 um, swapped
to scan flops, stitched into 16 chains and placed with repair, all by
``make place`` with 4 threads. A rebuild from an empty build folder took
about two minutes and gave the same figures.

The placement report gave a setup WNS of -0.115 ns and a TNS of -1.246 ns,
and a design area of 2,700,471 um2 at 47% utilization. The first global
route of the placed design overflowed by 128 tracks on 124 gcell edges,
with no edge short of tracks. The router's own lines are quoted in the tool
layer's log excerpts (section Run p3, placement).

The 47% is taken over the bounding box. Over the L, cells and macros take
57.6% of the core (floorplan check). The worst paths run from a group
register of the reference broadcast in ``lag_array`` through placement
buffers into a 12 by 12 multiplier of a lane (``even_im``), 5.81 ns of data
path. The broadcast register drives four lanes across about 1 mm, and the
buffers on that net take about 0.7 ns. A register at each lane's multiplier
input would give the multiplier the whole period, and is the first RTL change
to make if repair after the clock tree does not close these paths.

Every SRAM read path has DOUT wired straight to the D pin of its read
register. The worst is +0.194 ns on the two-port macros and +0.329 ns on the
single-port ones, at ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 131,118
   * - cell area
     - 1.722 mm2, with 0.979 mm2 of SRAM
   * - utilization over the L
     - 57.6%
   * - setup WNS, TNS
     - -0.115 ns, -1.246 ns
   * - SRAM read slack
     - +0.194 ns (two-port), +0.329 ns (single-port)
   * - overflow after the first global route
     - 128 tracks on 124 edges, 0.0% of the die over capacity
   * - scan chains
     - 15 on clk of 574 or 575 flops, 1 on reg_clk of 37 flops
   * - floorplan check
     - 23 passed, 0 failed
   * - early sign-off
     - lock, sdc, constrained and exceptions passed
   * - equivalence of the placed netlist with the RTL
     - proved, with scan_en and test_mode held at 0

Not run: clock tree, hold at either corner, detailed routing and every
check after it.
