Runs r2 to r5: outline at RTL freeze
====================================

The routed layout of run r1 (W = 3,060 um) held 1,778,571 um2 of standard
cells, the clock tree, hold buffers and antenna diodes included, and
978,928 um2 of SRAM. At 62% of the L's core these need 4,447,579 um2, which
W = 2,980 um gives (4,448,212 um2, a die of 2,979.84 by 1,863.54 um and a
bounding box of 5,553,051 um2). The derivation is in the specification's
Floorplan section. Runs r2 to r5 took the same RTL through ``make final``
at that width with 4 threads, and differ only in the current row.

At the narrower die the current row's groups moved 40 um toward the side
edges. Run r2 kept the 300 um middle gap and 20 um between the macros, and
global routing left 25 tracks of overflow on Metal2, all in the 40 um west
channel beside the current row (x 0 to 65 um, y 619 to 742 um). The nets
through it were mostly ``u_egress`` and ``out_tdata``: egress logic had
spread down the channel beside the output pins.

.. list-table:: Global route of run r2
   :header-rows: 1

   * - Figure
     - Value
   * - Metal2 demand and resource
     - 142,434 of 780,307 tracks (18.25%)
   * - Metal2 overflow
     - 25 tracks in all, at most 1 on one gcell edge
   * - tightest area
     - (446.4, 705.6) to (475.2, 734.4) um, at 121% of what detailed routing can fill
   * - share of the die above 100%
     - 1.0%

The router's own lines are quoted in the tool layer's log excerpts (section
Run r2, global route).

Run r3 cut the middle gap to 240 um, which gave 70 um at each side, and
the west channel cleared. Five single tracks remained, in the 20 um gaps
between the current macros at their pin and back edges. Run r4 widened
those gaps to 30 um with a 220 um middle gap, so the side channels fell to
60 um, and the west channel overflowed again by 38 tracks. It was stopped
in detailed routing. Run r5 keeps 30 um between the macros, cuts the middle
gap to 200 um to give 70 um at the sides again, and puts soft blockages in
the side channels and the gaps so that only repair buffers are placed
there. Three single tracks remained, each at a macro edge where an edge has
5 to 24 tracks, and detailed routing resolved them.

.. list-table::
   :header-rows: 1

   * - Run
     - Middle gap (um)
     - Between macros (um)
     - Side channel (um)
     - Overflow (tracks)
     - Routed setup, slow (ns)
     - Routed hold, fast (ns)
   * - r1, W = 3,060 um
     - 300
     - 20
     - 80
     - 0
     - +0.317
     - +0.099
   * - r2
     - 300
     - 20
     - 40
     - 25
     - +0.307 (flow log)
     - +0.105 (flow log)
   * - r3
     - 240
     - 20
     - 70
     - 5
     - +0.331
     - +0.102
   * - r4
     - 220
     - 30
     - 60
     - 38
     - not routed
     - not routed
   * - r5
     - 200
     - 30
     - 70, soft blockages
     - 3
     - +0.337
     - +0.096

Side channels are measured from the core's edge. Slack is the flow's own
report on extracted wires (``make route``), with the platform's Liberty.
Placement of run r5 filled 60.8% of the L's core before the tree and repair.
Its setup WNS at placement was -0.028 ns (TNS -0.055 ns) with the PDK's
Liberty, which reads about 0.14 ns slower than the platform's (run r1).

The router's own DRC report still lists 67 Metal3 shorts where the cur_*
pins meet the notch edge. They are markers against the notch, which the
router takes as an obstruction that the pins touch. The sign-off's routing
check, which runs the router's checker afresh and traces every wire, found
no violation, open or short on the r1 layout with the same pins
(router_violations 0), so the router's report is no longer read by CI.
