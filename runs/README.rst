Runs
====

One row for each run that decided something. Timing is setup at the slow
corner in mode func, with 190 ps of uncertainty and 5% derates, before the
clock tree (ideal clocks, placement parasitics), except where a row says
otherwise. Overflow is from a first
global route after placement. Area is placed standard cells, macros apart.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (mm2)
     - Record
   * - s1
     - LANES 8
     - synthesis
     - -1.17 (estimate, ideal wires)
     -
     -
     -
     -
     - 1.23
     - lane_count.rst
   * - s2
     - LANES 12
     - synthesis
     - -1.03 (estimate, ideal wires)
     -
     -
     -
     -
     - 1.53
     - lane_count.rst
   * - p1
     - LANES 8
     - placement
     - not kept
     -
     - not run
     - 8,217
     - not run
     - not kept
     - p1_p2_floorplan.rst
   * - p2
     - LANES 8
     - placement, lane fence
     - -0.446
     -
     - not run
     - 31,408
     - not run
     - not kept
     - p1_p2_floorplan.rst
   * - p3
     - LANES 12
     - placement
     - -0.115
     - -1.246
     - not run
     - 128
     - not run
     - 1.722
     - p3_placement.rst
   * - r1
     - LANES 12
     - GDS
     - +0.022 (sign-off, all modes)
     - 0
     - +0.083 (sign-off, all modes)
     - 0
     - 67
     - 1.78
     - r1_route.rst
   * - m1
     - LANES 12
     - mutants
     -
     -
     -
     -
     -
     -
     - m1_mutants.rst

Pictures of run p3: placement.png (the placed design), placement_density.png
and lane_band_density.png (placement density over the whole L and over the
lane band).
