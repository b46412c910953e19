Run e1: the ECO of release 1.1
==============================

``make eco-final`` at commit e1a4393 applied the patch of release 1.1 to a
copy of rtl/ and tb/, synthesized the copy with the settings of 1.0 (120,130
cells), and ran the ECO script on the final database of release 1.0 (run
f6's layout, final DEF checksum c1d82825f3a4) with four threads, in about
four minutes. It is trial e0i of runs/e0_trials.rst, whose frozen, electrical
and slack checks were run before the full sign-off, run f7
(runs/f7_signoff.rst).

The changed logic
-----------------

Simulating both synthesized netlists on the same random values found 355
pins whose function changed, and 20 new registers, none removed:

.. list-table::
   :header-rows: 1

   * - Pins
     - Logic
   * - 320 BIST_DIN (odd bits of every port)
     - write data of the checkerboard pass, from the new register
       ``din_odd``
   * - 16 D of ``fail``, 1 D of ``failed``
     - result, now fed by the check stages
   * - 13 D and 2 clock-gate enables in ``u_mbist``
     - the engine's sequence (second pass, settle cycle) and ``din``
   * - 2 D of ``u_tap.dr``, 1 D of ``u_reg_port.rdata_hold``
     - IDCODE version field and VERSION

Behind these pins the new netlist has 1,055 cells, its buffers left out.
Tracing the same pins back in the 1.0 database found 1,105 cells, of which
627 served only the changed pins and were removed: the 1.0 compare trees,
the write-data and expected-data drivers, the engine's next-state logic,
the version constants, and the buffers that 1.0's repair had given them.

Placement and routing
---------------------

Each new gate that matched a removed one closely took its site. Every other
gate of a compare tree took the free site of its macro's old logic nearest
to the read registers that it reads, two gates a site at most, so each tree
stays beside its macro's read registers and one mismatch bit per macro
crosses the die. The 16 check stages sit beside their macros. Each new flop
takes the nearest leaf of the engine's clock tree that has room under the
fanout limit of 8. The 13 that find none within 500 um, or none at all,
hang on a new branch: one buffer on the nearest net of the tree that has
room, and 23 buffers below it built by the tree builder. The 4 other new
flops sit with the engine.

.. image:: eco_changes.png
   :width: 100%

The picture shows the routed block with the cells that the ECO added in
green (written by ``make eco-pictures``). They lie along the pin edges of
the SRAM rows, where the read registers stand, and beside the engine in the
histogram region.

The 20 new flops joined the clk chains after the flop nearest to each, so
chains 0 and 8 grew to 579 flops and the 16 chains hold 8,676.

The incremental global route rerouted the nets whose pins changed, with
every other net held. The detailed router closed with no violation apart
from the 67 markers where the cur_* pins meet the notch, which the router
reports on release 1.0 too and the sign-off's routing check passes. The
repair on extracted wires added 655 buffers on the new nets, 11 delay cells
went before check stages, and no old cell was sized.

Frozen check and goals
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (from trial e0h)
     - Run e1
   * - cells_added
     - at most 1,790
     - 1,765
   * - cells_removed
     - at most 627
     - 627
   * - cells_resized
     -
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 4,380
     - 4,210

The cells added are the 1,055 cells of the synthesized difference, 20
registers, 24 clock buffers, 11 delay cells and 655 repair buffers (252 for
slew, 210 for hold, 97 for setup, 83 for load and 13 for fanout). The goals
were set from trial e0h (1,738 cells added, 4,251 nets rerouted) before the
clock branch was changed for the fanout limit. The frozen check leaves
fillers out. Of the 162,230 fillers of 1.0, 158,843 came back with their
names, sizes and places when the fillers were laid again by the same
command, 3,387 gave way to new cells or to a gap of another width, and
2,559 are new (161,402 in all). Ports, pins, pin
order and outline are unchanged, and the placement and clock tree changes
are exactly the except list (627 removed cells, 44 clock changes: the 24
buffers and the 20 new sinks).

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run v1)
     - Release 1.1 (run e1, checks of trial e0i)
   * - setup, func and bist, slow corner
     - +0.237 ns
     - +0.030 ns
   * - hold, every mode, fast corner
     - +0.097 ns
     - +0.085 ns

In trial e0h the worst setup path was an old one in the lane band
(``u_lag_array.line[1][8]`` to ``g_lane[0].even_re[17]``). Its wires were
the same as in 1.0, but its first nets carried up to 22 fF more, the
coupling of new wires beside them, which the sign-off counts as ground. It
is the worst setup path of run e1 too, at +0.030 ns. The check stages have
over a nanosecond of setup to spare. The worst hold is a scan path into
``u_mbist.fail[9]`` (+0.085 ns), and the check stages on the new clock
branch pass after their delay cells.

The own checks and the hand-off of this layout are runs o4 and h2
(runs/f7_signoff.rst).
