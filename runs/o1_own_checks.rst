Run o1: own checks of the layout at RTL freeze
=============================================

The project's own checks were run on the routed layout of run r5, the one
that run f1 signed off, with 4 threads (``make final-checks
final-equivalence utilization-check power-taps-check ir-map clock-check
power-check``). Each check was first seen failing on a bad input, as
scripts/README.rst shows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - four-state reset of the control outputs, final netlist
     - 100 samples, 0 unknown
     - none unknown
   * - scan shift, final netlist
     - 16 chains, 8,656 flops, 0 errors
     - every flop on a chain, no bit lost
   * - BIST through the TAP, final netlist
     - three runs, 16 fail bits clear each time, 11 pairs checked
     - every macro passes
   * - IDCODE, final netlist
     - 0x1B3E1001 after trst_n, after a reset by TMS and through Pause-DR
     - 0x1B3E1001
   * - equivalence of the final netlist with the RTL
     - no answer within the 3,600 s budget (exit 2), a failure
     - equal, scan held off
   * - utilization over the L's core
     - 62.05% (1,781,069 um2 of cells, 978,928 um2 of SRAM)
     - 60% to 63%
   * - supply taps
     - ten points on the straps, equal to the sign-off's sources
     - as the specification places them
   * - IR drop at 1.25 times full load
     - 0.828% VDD (9.94 mV), 0.756% VSS, worst at the inner corner of the notch
     - 2%
   * - clk skew, slow and fast corner
     - 0.363 ns and 0.171 ns
     - 0.40 ns
   * - latest flop, slow corner
     - clk 2.503 ns, reg_clk 0.359 ns, tck 0.935 ns
     - 2.5 ns, missed by 3 ps
   * - SRAM clock lead, slow corner
     - 0.399 to 0.503 ns, mean 0.434 ns, 20 ports
     - 0.2 to 0.6 ns
   * - power, full load (workload)
     - 64.29 mW
     -
   * - idle power
     - 3.84 mW, 6.0% of full load
     - under 15%
   * - half-load power
     - 33.06 mW, 51.4% of full load
     - under 60%

Power is at the typical corner (1.20 V, 25 C) from the activity of the
final netlist over each run's window, without glitches. The full-load figure
is within 1.2% of the sign-off's own (63.57 mW in run f1). Idle power is
mostly the clock tree up to the clock gates (2.07 mW), whose leaves stop.
The IR map (ir_map.png) scales the sign-off's static drop at full load, and
the drop is lowest at the two west taps and the middle south tap.

The clock tree came out deeper than on run r1 (latest clk flop 2.503 ns
against 2.303 ns, skew 0.363 ns against 0.245 ns at the slow corner), and
the insertion target is missed by 3 ps. It is listed in signoff/pending as
clock_insertion, and the clock check passes only while the row is there.
Setup and hold at sign-off are met with it. A shallower tree (larger root
buffers, or the SRAM branch taken from a point nearer the root) would be the
next layout change, and needs a new sign-off run.

The equivalence check of the final netlist found no answer in its hour,
where the final netlist of run r1 had been proved in 75 s. The router's
repair had rebuilt 1,761 logic cones over three stages, which the
check must then prove anew. The flow now keeps the logic as synthesized
(SKIP_PIN_SWAP, ``-skip_pin_swap``), and a trial build of the same commit
was proved equal in 74 s. That layout is run r6, signed off as run f2.

Not run here: BIST at speed (the simulation has no timing) and any pattern
but March C- with all-zero and all-one words, which finds no swap of two
data bits.
