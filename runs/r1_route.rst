Run r1: clock tree, routing and GDS
===================================

The placed design of run p3 was taken through the clock tree, repair on the
SDC re-read after the tree, global and detailed routing with antenna repair,
fill with plain fill cells and the GDS merge, by ``make final`` with 4
threads: about 66 s for floorplan and placement, 71 s for the tree, 100 s for
routing and 50 s for the GDS.

The clock script keeps leaf clusters within IHP's fanout of 8, bounds skew
at 0.25 ns and puts the SRAM clock pins on a branch of their own behind the
memory and histogram gates. After routing the SRAM clock pins see the clock
about 0.44 ns before their read registers (1.86 ns against 2.30 ns), against
about 0.16 ns without the lead. scan_en has its own buffer tree.

The first global route with the usual layer adjustments (0.65, 0.5 and
0.15) overflowed by 1,564 tracks, mostly on Metal2 in the gaps of the SRAM
rows and along the pin edge of the current row. Adjustments of 0.1 on
Metal2, 0.2 on Metal3, 0 on Metal4 and 0.15 on Metal5, set just before
global routing so that placement does not read them, cleared it.

A first sign-off timing run on a layout repaired to a 0.02 ns setup margin
failed at the slow corner, because sign-off takes the maximum RC as 1.12
times the extracted capacitance:

.. code-block:: text

   FAIL  slack        76 of 78 items passed, 448 s
         fail setup/func/slow_1p08V_125C: -0.21545 ns (at least 0),
         u_slot_mem.u_slot2_cur_odd.dout[11]$_DFFE_PP_/Q to u_mbist.failed$_DFF_PP0_/D;
         14 of 20409 endpoints miss, by 1.12 ns in all

With the routed repair keeping 0.3 ns in hand, the same run on the final
layout passed every timing check in every mode and corner:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  corners      18 of 18 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          40 of 40 items passed
   figures: period_ns=6.25 setup_slack_ns=0.022243 hold_slack_ns=0.08321

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after the tree, estimated wires
     - slow
     - +0.179
     - +0.233
   * - after the tree, estimated wires
     - fast
     - +1.679
     - +0.100
   * - after routing, extracted wires
     - slow
     - +0.317
     - +0.238
   * - after routing, extracted wires
     - fast
     - +1.880
     - +0.099
   * - sign-off timing, every mode
     - slow and fast
     - +0.022
     - +0.083

The router leaves 67 markers, all Metal3 shorts where the cur_* pins meet
the notch edge at x = 1836 um. The router takes the notch of the polygon die
as an obstruction, and the pins abut it from inside the die. They are listed
in signoff/pending. KLayout DRC and LVS, the stricter antenna deck, power,
IR drop, gate-level simulation and equivalence of the routed netlist were not
run.

The placement figure of run p3 (-0.115 ns) was timed with the PDK's copy of
the cell Liberty, which reads about 0.14 ns slower than the flow's copy that
the later stages and sign-off use. The two stages' figures are therefore not
on the same library.
