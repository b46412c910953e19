Run r8: the base layout of release 2.0
=====================================

Run r8 placed and routed release 2.0 from scratch at full size with the 1.0
flow and floorplan, on the RTL of freeze 2.0 (commit 54bbb1d), with spare
clusters and decaps added, at commit 61eec9b with THREADS 4 (``make route``
and ``make final``, about 6 minutes to the routed database). Trials t1 to t5
came before it, each from synthesis in a checkout of its own state, and were
judged at global route and on the flow's routed timing report.

.. list-table:: Trials and run r8 (flow's report, slow corner setup and fast corner hold, func)
   :header-rows: 1

   * - Run
     - Spares
     - Decaps
     - Setup (ns)
     - Hold (ns)
     - Global route overflow
   * - t1
     - none
     - none
     - +0.300
     - +0.107
     - 1 track, Metal5, (2030, 706) um
   * - t2
     - placed after global placement
     - 2,100 pF before detailed routing, movable
     - +0.070
     -
     - 2 tracks
   * - t3
     - as r8
     - 2,100 pF before detailed routing, fixed, two sites from other cells
     - +0.061
     -
     - 1 track
   * - t4
     - as r8
     - none
     - +0.388
     -
     - 1 track, (965, 612) um
   * - t5
     - as r8
     - none, channel blockages 20 um deeper
     - +0.400
     - +0.105
     - 1 track, (965, 612) um
   * - r8
     - 63 clusters
     - 2,099 pF after the repair, then a last routing pass
     - +0.388
     - +0.098
     - 1 track, (965, 612) um

Decaps before detailed routing
------------------------------

In t2 and t3 every round of the repair on extracted wires was undone, and
setup stayed at the routed figure. The log gives the cause:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 5 sites (2.40x3.78 um) at (477.12, 147.42) um between rebuffer12200 and decap_busy_202
   [INFO RCX-0912] Round 1 undone: DPL-0002.

The kit's decap cells are of class CORE SPACER, so the repair's own
legalization and fill in each round treat them as fillers. Fixing the
decaps and keeping two sites free beside each cell (t3) did not change
that. In r8 the decaps are placed after the repair, and a last detailed
routing pass reroutes any wire that touches their Metal1. That pass found
no new violation. It left the 67 known markers of the ``cur_*`` pins
against the notch, which the sign-off's own routing check does not count.
The repair then ran as in t4, which has no decaps:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.218, total -1.288, hold slack 0.026, pins at or over limits 29.
   [INFO RCX-0911] Round 1 kept: setup slack 0.349, total 0.000, hold slack 0.097, pins at or over limits 0.
   [INFO RCX-0918] With 12 % on capacitance for fill: setup slack 0.115, total 0.000, hold slack 0.099, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 0.290, total 0.000, hold slack 0.099, pins at or over limits 0.
   [INFO RCX-0911] Round 3 kept: setup slack 0.306, total 0.000, hold slack 0.099, pins at or over limits 0.

.. list-table:: Decaps of run r8 (``decaps.txt`` in the flow's reports)
   :header-rows: 1

   * - Region
     - sg13g2_decap_8
     - sg13g2_decap_4
     - Capacitance (pF)
   * - lane band and the 30 um strips beside the histogram macros' pins
     - 22,948
     - 3,728
     - 881.4
   * - the rest of the core
     - 31,636
     - 5,259
     - 1,217.2
   * - total
     - 54,584
     - 8,987
     - 2,098.6

Spares
------

The first version placed the clusters after the first global placement,
before the ports were placed, and its control-unit clusters then lay far
from the units' final places. The clusters are placed after the global
placement with the ports instead, and the spare flops are spliced into the
chains stitched before it. The spare flops first took the net that reset
most clk flops, which by then was a leaf of eight flops of the reset tree.
Each spare flop now takes the nearest leaf of the tree whose root resets
most clk flops (``_1908_``, the test-mode reset mux), and the nearest leaf
of the ``scan_en`` tree, through the buffers and pairs of inverters that
placement put on it.

.. code-block:: text

   spare flops: RESET_B from the tree of _1908_ (538 clk flops)
   spare flops: SCE from the tree of scan_en (7999 clk flops)
   spare flops stitched into the chains: 126
   spare clusters: 63

Of the 63 clusters, 22 lie in the two rows of the lane band, 11 along the
north strip, 13 in the two rows of the histogram band (six and seven), 5
beside the control units and 12 where a register was over 180 um from every
cluster after global placement (the placement log of r8).
The own checks on the final DEF:

.. code-block:: text

   PIN CHECK PASS: die, 351 pins with 480 shapes and 131 straps on TopMetal1, TopMetal2 as in release 1.0
   SPARE DISTANCE PASS: 8729 registers within 210 um of 63 clusters

The farthest register is 195.2 um from a cluster, a reference read register
at (542.6, 141.8) um. The chains hold 577 to 590 flops on ``clk`` and 37 on
``reg_clk``.

Global route
------------

One track of overflow remains at one gcell edge in every trial. In r8 and
t4 it lies at (965, 612) um, at the mouth of the 30 um channel between
``u_slot0_cur_odd`` and ``u_slot1_cur_even``, just under the current row's
pin edge, where the channel's north-south wires turn and the read
registers' pins take the lower layers. Extending the channels' soft
blockages 20 um below the row (t5) moved it to (1606, 562) um and left one
track. The detailed router resolves it. The item stays open.

The router reports the edge as over the capacity that it keeps after its
layer adjustments, with free tracks there (``GRT-9010 1 gcell edges exceed
the adjusted capacity by 1 tracks; all have free tracks``). Trial g1, on
2026-12-24 in a copy of run f10's clone, gave the global route 100
congestion iterations in place of the flow's 30
(``GLOBAL_ROUTE_ARGS``). The router went from 1,723 tracks after its first
pass to 1 track at its 17th extra iteration and stopped at its 20th with
that track, as in r8, so the count of iterations is not what leaves it.
