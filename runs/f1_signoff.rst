Run f1: full sign-off of the layout at RTL freeze
===============================================

``signoff run signoff/bmr.toml -j 4 --record`` was run on the routed, filled
layout of run r5 (W = 2,980 um) and its synthesized netlist, with every check
and every mode (func, capture, shift, bist) at the slow, typical and fast
corners. It took 66 minutes with four jobs and ended:

.. code-block:: text

   SIGNOFF PASS bmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before it, checks on the layout of run r1 had failed on two points, and each
was mended before r5 was built:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 14 unread inputs not listed under [[allow]]
         what = "unread_input": reg_wdata[10], reg_wdata[11], ...
   FAIL  crossings    16 of 17 items passed
         fail synchroniser/reg_req: in mode capture, reg_req to
         u_reg_port.u_req_sync.meta: stage 1 of 2 (u_reg_port.u_req_sync.meta)
         must feed one flip-flop of its own clock and nothing else, and feeds
         u_reg_port.u_req_sync.sync, u_slot_mem.u_slot0_ref_odd.dout[6]

The unread bits are those that no register has (reg_wdata 9 to 15 and 25 to
31), now allowed with that reason. The crossing came from the scan chain: in
capture the SRAM read registers load their scan input, and the stitcher had
put one after the request synchronizer's first stage. The stitcher now puts
each first stage's own second stage after it. The crossing search also found
the last flop of the reg_clk chain reaching scan_out[15], which was timed
against clk, so each chain's scan ports are now timed against its own clock.
No RTL change was called for: gatesim, equiv and rtl passed on the r1 layout
as they did on r5.

.. list-table:: Figures of run f1
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func and bist, slow corner
     - +0.083 ns
     - 0
   * - hold slack, every mode, fast corner
     - +0.068 ns
     - 0
   * - setup slack, capture and shift, slow corner
     - +14.17 ns at 40 ns
     - 0
   * - power, workload, typical corner
     - 63.57 mW (clock 13.61, macros 5.86, leakage 0.03)
     -
   * - static IR drop, VDD and VSS
     - 0.663% (7.95 mV) and 0.605%
     - 1.6%
   * - die, bounding box
     - 5,553,051 um2, 2,979.84 x 1,863.54 um
     - goal 5,553,000 to 5,553,100
   * - placed cells, cell area
     - 136,160, 1,781,069 um2
     -
   * - synthesized cells
     - 119,624
     - 220,000
   * - wire length, vias
     - 7.03 m, 1,038,282
     -
   * - DRC, LVS, routing
     - 0 markers (590 rules), 11 of 11, 0 violations
     - 0
   * - coverage
     - lines 100% (1,070), branches 99.2% (512 of 516)
     - 90%
   * - mutants
     - 26 of 30 (86.7%), control 18 of 20 (90%)
     - 85%, 70%
   * - pair interval, latency
     - 632 and 981 cycles
     - 912 and 1,194

The worst setup path runs from the read register of current SRAM
u_slot2_cur_odd to the histogram's current-data register (``dout[15]`` to
``hist_cur_rdata[47]``). The worst hold is at the fast corner.

The four branches not covered are the CORDIC's clamp, two odd-lead branches
of the lag array that no pass takes at 12 lanes, and the reset synchronizer's
test_mode bypass, which the functional bench never selects. The mutant
survivors are those of run m1 (runs/m1_mutants.rst). Mutant 22 was set aside
by the sign-off's rule this time rather than by its proof.

What the run did not check, by its own notes: the kit's extra DRC rules
(``extra_rules = false`` above 10,000 cells), metal density (no metal fill is
drawn in the block), the inside of the SRAM macros (the kit's, black boxes
in DRC and LVS), glitch power (the activity comes from a run without
delays), 1,506 of 29,349 compare points of the rtl check (multiplier
outputs, shown on 20,000 random cycles rather than proved), and the two
crossings taken on their reason (rst_n in capture, trst_n). The sign-off's
routing check skips some LEF58_ENCLOSURE rules, which the KLayout deck
covers. runs/signoff.csv holds the figures that the run recorded, written by
``--record``.
