Runs p1 and p2: histogram rows and a lane fence
===============================================

Run p1 placed the design at 8 lanes on the plan's first arrangement, with the
histogram rows away from the west edge and 20 um between the two banks of a
row, and the west pins spread along the whole west edge. The first global
route overflowed by 8,217 tracks. The congestion report put most of it on
wires that crossed the lower histogram row near the west edge and squeezed
through the 20 um gap between its macros, to reach pins and logic on the
other side.

The fix moved both histogram rows against the core's west edge, opened the
gap between the two banks of a row to 100 um, and put the west pins along
the south arm with the output stream beside the north strip. Synthesis was
also set to keep module names on the cells, so that the placer sees the
units. The RTL changed between the two runs as well, so the drop in overflow
is not shown to come from the floorplan alone.

Run p2 tried a fence that held the lag lanes inside the lane band. It made
both figures worse, because the lanes could no longer spill round the
current row's gap, and the fence was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - Overflow (tracks)
   * - p1
     - first arrangement
     - not kept
     - 8,217
   * - p2
     - lane band fence
     - -0.446
     - 31,408
   * - p3
     - histogram rows at the west edge, 100 um gap, pins on the south arm,
       no fence (12 lanes)
     - -0.115
     - 128

The reports of p1 and p2 were not kept, so only the figures above remain.
