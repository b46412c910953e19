Runs r6, f2 and o2: repair that keeps the synthesized logic
===========================================================

Run o1 found that the equivalence check of the final netlist of run r5
with the RTL gave no answer in its 3,600 s budget (exit 2). The final
netlist of run r1 had been proved in 75 s. In r5 the router's repair had
rebuilt logic cones after placement, after the tree and at global routing.
One of these repairs alone swapped pins on 298 instances and rebuilt 728
cones (the tool layer's log excerpts, section Run r5, repair).

Run r6 is the same RTL and floorplan with SKIP_PIN_SWAP set for the flow's
repair and ``-skip_pin_swap`` on the repair after placement, so that repair
only sizes cells and adds buffers. The final netlist was then proved equal
to the RTL in 74 s. The placed design met setup without the tree, and the clock tree came out
shallower, but the sign-off found four setup misses after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - setup WNS after placement (PDK Liberty)
     - -0.028 ns
     - +0.036 ns
   * - global-route overflow
     - 3 tracks
     - 6 tracks, single tracks at SRAM edges
   * - routed setup and hold, flow's report
     - +0.337 ns, +0.096 ns (fast)
     - +0.324 ns, +0.106 ns (fast)
   * - sign-off setup, func and bist, slow corner
     - +0.083 ns (run f1)
     - -0.235 ns, 4 endpoints (run f2)
   * - final netlist against the RTL
     - no answer in 3,600 s
     - equal, 74 s
   * - latest clk flop, slow corner
     - 2.503 ns (target 2.5)
     - 2.232 ns
   * - clk skew, slow and fast
     - 0.363 ns, 0.171 ns
     - 0.201 ns, 0.094 ns
   * - SRAM clock lead, slow
     - 0.399 to 0.503 ns
     - 0.349 to 0.466 ns, mean 0.403 ns
   * - utilization over the L's core
     - 62.05%
     - 61.94% (1,776,250 um2 of cells)
   * - power, full, half and idle (own check)
     - 64.29, 33.06, 3.84 mW
     - 64.33, 33.15, 3.98 mW
   * - idle and half-load ratios
     - 6.0%, 51.4%
     - 6.2%, 51.5%

The detailed router resolved the six overflowing tracks. The router's own
report again lists only the 67 markers of the cur_* pins against the notch.

Run f2 was the full sign-off of r6 (``signoff run signoff/bmr.toml -j 4
--record``). It was stopped after 36 minutes, once the slack check had
failed; the 15 checks that had ended before it passed (lock, design, size,
placement, structure, antenna, crossings, coverage, equiv, grid, bench, lvs,
parasitics, electrical, corners).

.. code-block:: text

   FAIL  slack        76 of 78 items passed, 2120 s
         fail setup/func/slow_1p08V_125C: -0.23493 ns (at least 0),
         u_slot_mem.u_slot2_cur_odd.dout[15]$_DFFE_PP_/Q to
         u_slot_mem.hist_cur_rdata[47]$_DFFE_PP_/D; 4 of 20409 endpoints miss,
         by 0.3489 ns in all

The path is the same as the worst of run f1, from the read register of a
current SRAM on the east side of the current row to the histogram's
read-data register in the north arm. Repair had left it at +0.32 ns in the
flow's own report, on a buffer of drive 1 that loads 244 fF (1.54 ns slew)
and an o21ai_1 that loads 153 fF (2.27 ns slew). The sign-off's 12% more
capacitance on such weak drivers took 0.56 ns. The repair on extracted
wires now puts 12% more wire capacitance on paths near its target
and keeps the logic as synthesized, and the layout
is built again as run r7 from the tree's database.

Before f2 stopped, run o2 repeated every own check of run o1 on r6 with 4 threads: the
four-state reset check (0 unknown in 100 samples), the scan shift (16
chains, 8,656 flops, 0 errors), the BIST run and the IDCODE read on the
final netlist (BENCH PASS each), the equivalence check, utilization, the
supply taps, the clock check at both corners, the power ratios and the IR
map, which needs a finished IR check, was not drawn. All that ran passed.
The hand-off views were written by ``make handoff``, and the pictures by
``make routed-pictures``.
