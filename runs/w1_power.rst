Runs w1 and w2: power at three loads, supply taps and IR drop of layout r7
==========================================================================

Run w1 is ``make -j 3 power-check`` in a clone of commit 86b180e, with
POWER_NETLIST and POWER_SPEF set to the flow's final netlist and SPEF of
layout r7 (``6_final.v`` and ``6_final.spef`` in the layout results). The
copies ``build/bmr/final.v`` and ``build/bmr/final.spef`` had not been made
in that build, and the files used are byte for byte those of CI trial c1.
The three testbench runs and their timing sessions took 3 min 49 s at two
threads each. Every power figure is at the typical corner of the report
(1.20 V, 25 C), with the extracted parasitics and without glitches.

Power by load
-------------

The groups are OpenSTA's. Clock holds the 3,936 buffers and inverters of
the clock trees and the 1,469 clock gates, registers are the 8,709 flops,
logic is every other standard cell and SRAMs are the 16 macros. A report by
instance of the workload run, made once and not kept, gave 11.79 mW for the
trees and 2.69 mW for the gates, which add up to the Clock group.

.. list-table:: Power at the typical corner, run w1 (mW)
   :header-rows: 1

   * - Load
     - Bench run
     - Window (ns)
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Total
     - Of full load
   * - full
     - workload
     - 58,509.38 to 88,509.38 (4,800 cycles)
     - 14.48
     - 19.24
     - 24.99
     - 5.82
     - 64.54
     - 100%
   * - half
     - halfload
     - 22,284.38 to 62,284.38 (6,400 cycles)
     - 8.54
     - 10.32
     - 12.92
     - 1.46
     - 33.25
     - 51.5%
   * - idle
     - idle
     - 3,128.12 to 15,628.12 (2,000 cycles)
     - 2.35
     - 1.08
     - 0.55
     - 0.00
     - 3.98
     - 6.2%

Leakage is 0.025 mW at every load, and the check passed.

.. code-block:: text

   PASS idle/full 6.2%, below 15% required
   PASS half/full 51.5%, below 60% required
   power check: PASS

The sign-off's own power figure for the workload, from its own run of the
bench, is 63.81 mW (run f5).

Unknown nets in the idle run
----------------------------

The report gives 87.7% of net time as unknown in the idle run, against 0.7%
at full load. The cause is a real absence of toggles, not a window or a
naming fault. Every one of the 136,713 nets is in the activity file and
461,062 pins are annotated, as at full load. The window covers 2,000 clk
cycles from 100 cycles after the register write that follows reset, and the
activity ends 1.12 ns before it, at the last event. Of the nets, 119,942
are unknown for the whole window and none for part of it. They are the
outputs of 8,077 flops that no pair has loaded since reset, the logic that
they feed, and the 640 data outputs of the SRAMs.

Every one of those flops sits on a clock that is stopped through the whole
window, because its clock gate's enable is a known 0, not an unknown. The
123 flops whose clock runs in idle all hold known values. The only unknown
clock nets are the four of one gate of the TAP, whose tck stands still in
the idle run. In silicon the same nets hold some value and do not switch,
so the idle figure lacks no switching power from them. This was first
traced with a one-off script over the activity file and the netlist, not
kept, and is now part of the check (below).

A quarter of the idle figure does not come from the block's own state. The
testbench drives random values on ``cur_tdata``, ``cur_tlast``,
``ref_tdata`` and ``ref_tlast`` while tvalid is low, which toggles the 133
input buffers and 65 hold delay cells behind these ports about once every
two cycles. With those 198 nets made unknown the idle power fell to 3.02 mW
(the bad copy below). A source that holds its data while tvalid is low
would save that difference.

Bound on unknown activity, run w2
---------------------------------

The check counted a net that is unknown throughout as having activity, so
it would have passed an idle run in which unknowns hid real toggles.
``power_ratio.py`` now bounds the toggles that such nets could hide, from
the toggles of their drivers' inputs, or of the clock pins where the driver
holds state, and fails a run whose bound exceeds 1% of the toggles seen
(scripts README, section Idle and half-load power). ``power.mk`` passes the
typical Liberty files for the cells' pins.

Run w2 is run w1 again with that change, uncommitted on top of 86b180e, in
the same clone. The power figures did not change, and the report's lines on
the runs now read as follows.

.. code-block:: text

   workload: ... 911 nets unknown throughout the window (6 of them could toggle, at most 12 times against 60995395 toggles seen) and 60 at times
   halfload: ... 903 nets unknown throughout the window (6 of them could toggle, at most 14 times against 42208634 toggles seen) and 3329 at times
   idle: ... 119942 nets unknown throughout the window (0 of them could toggle, at most 0 times against 771725 toggles seen) and 0 at times

.. list-table:: The check before the change (86b180e) and after it
   :header-rows: 1

   * - Idle activity
     - Before
     - After
   * - as simulated
     - PASS, idle/full 6.2%, 87.7% unknown (run w1)
     - PASS, idle/full 6.2%, bound 0 toggles (run w2)
   * - the 198 toggling buffer nets made unknown
     - PASS, idle/full 4.7%, 87.9% unknown
     - FAIL, bound 197,630 toggles (34.4% of those seen)

The bad copy is the activity of run w2 edited as the scripts README shows.
The script of 86b180e passed it, and the changed one failed it with the
line below, although its idle ratio passed. Nets unknown for part of the
window (3,329 in the halfload run) are counted and not bounded, because the
activity file does not say when they were unknown.

.. code-block:: text

   FAIL idle: 198 nets unknown throughout the window could toggle 197630 times, 34.4% of the 574095 toggles seen, at most 1% allowed (most: net8849 (1069), net34836 (1069), net8873 (1053))

IR drop at 1.25 times full load
-------------------------------

Run f5 is the full sign-off of layout r7 at commit 90c8ecc, which ended
``SIGNOFF OPEN`` with the mutant check as its one open item, as in run f4.
``ir_map.py`` on its IR results printed the following.

.. code-block:: text

   load 1.25 times the workload's, supply 1.2 V, limit 2% (24.00 mV)
   VDD worst drop 9.90 mV (0.825%), 298176 pins
   VSS worst rise 9.23 mV (0.769%), 298160 pins
   worst at (1768.8, 763.6) um
   PASS ir map: worst 0.825% at 1.25 times load, at most 2%

.. list-table:: Static IR drop, run f5
   :header-rows: 1

   * - Net
     - Full load (sign-off)
     - 1.25 times full load (IR map)
     - Limit at 1.25 times
   * - VDD
     - 7.92 mV (0.66%)
     - 9.90 mV (0.825%)
     - 24.00 mV (2%)
   * - VSS
     - 7.38 mV (0.62%)
     - 9.23 mV (0.769%)
     - 24.00 mV (2%)

.. image:: ir_map.png
   :alt: static IR drop at 1.25 times full load, worse of VDD and VSS per 10 um tile

The drop rises from the taps on the south and west edges towards the
east, and is worst south of the inner corner of the notch, at
(1,768.8, 763.6) um. The SRAMs and the notch have no supply pins and show
black. The picture is byte for byte the one that runs/ held before.

Supply tap currents
-------------------

``tap_current.py`` on the same IR results gave the current of each tap.
The five VDD taps carry 53.17 mA and the five VSS taps 53.19 mA, which is
0.9999 and 1.0003 times the sign-off's 63.81 mW over 1.2 V (53.18 mA). The
sign-off's IR check therefore solves the grid at the power of the workload,
and the current files hold full load, not 1.25 times it. The column at 1.25
times full load is the same current scaled, as a static solution scales.

.. list-table:: Supply taps and their current, run f5
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - Tap (um)
     - Full load (mA)
     - Share of the net
     - 1.25 times full load (mA)
   * - VDD
     - south
     - TopMetal1
     - 515.080, 13.120
     - 9.92
     - 18.6%
     - 12.39
   * - VDD
     - south
     - TopMetal1
     - 1,497.880, 13.120
     - 9.75
     - 18.3%
     - 12.19
   * - VDD
     - south
     - TopMetal1
     - 2,480.680, 13.120
     - 12.34
     - 23.2%
     - 15.43
   * - VDD
     - west
     - TopMetal2
     - 12.580, 440.740
     - 9.61
     - 18.1%
     - 12.01
   * - VDD
     - west
     - TopMetal2
     - 12.580, 1,423.540
     - 11.56
     - 21.7%
     - 14.45
   * - VSS
     - south
     - TopMetal1
     - 477.280, 13.120
     - 7.91
     - 14.9%
     - 9.88
   * - VSS
     - south
     - TopMetal1
     - 1,460.080, 12.710
     - 10.60
     - 19.9%
     - 13.26
   * - VSS
     - south
     - TopMetal1
     - 2,518.480, 13.120
     - 12.49
     - 23.5%
     - 15.61
   * - VSS
     - west
     - TopMetal2
     - 12.580, 478.540
     - 10.09
     - 19.0%
     - 12.61
   * - VSS
     - west
     - TopMetal2
     - 12.580, 1,385.740
     - 12.10
     - 22.7%
     - 15.13

Ideal sources at equal voltage give this split. The chip ring's own
resistance will shift current to the taps nearest its feeds.

BIST and IDCODE on the final netlist
------------------------------------

CI trial c1 (commit 86b180e, in a clean clone) ran ``make final-checks`` on
its copy of the final netlist of layout r7, the same file as above, in the
four-state simulator without timing. Its logs hold the lines below.

.. code-block:: text

   bist.log: test bist, seed 1, clk 6.250 ns, 12 lanes in 2 passes
             test bist: 11 pairs in, 11 pairs checked since the last core reset
             BENCH PASS
   tap.log:  test tap, seed 1, clk 6.250 ns, 12 lanes in 2 passes
             test tap: 0 pairs in, 0 pairs checked since the last core reset
             BENCH PASS

The logs name no SRAM and print no value read. The testbench fails unless
every BIST status read gives 0 in all 16 fail bits, one for each macro of
the netlist (the twelve slot SRAMs
``u_slot_mem.u_slot{0,1,2}_{cur,ref}_{even,odd}`` and the four histogram
SRAMs ``u_phase_hist.u_hist{0,1}_{even,odd}``), and
unless IDCODE reads 0x1B3E1001 each time. The pass lines with no error line
therefore show that the three BIST runs covered and passed all 16 macros,
and that IDCODE read 0x1B3E1001. Scan shift and the unknown-output check
passed in the same trial (``SCAN SHIFT PASS``, 16 chains, 8,656 flops, and
``X CHECK PASS``).

Not run
-------

The power-check of trial c1 was cut short, so runs w1 and w2 stand in for
it. Power at the slow and fast corners, glitch power and power with timing
were not run. The idle figure holds for an idle period straight after
reset. An idle period after traffic, with the datapath holding known values,
was not simulated. Tap currents were not measured at other corners or with
the ring's resistance. The BIST runs have no timing and use all-zero and
all-one words only.
