Release 2.2: runs r9, q1, o7, f14, h6 and c10
=============================================

All runs are of release 2.2 on 2026-12-25, with the sign-off's version
1.6d and THREADS 4, in the working checkout unless a run says otherwise.

The bug and its test
--------------------

A core reset while the register master still held reg_req after reg_ack
cleared the clk side of the handshake (the request synchronizer and
``ack_clk``). reg_ack fell with reg_req high, and after the release the clk
side took the held request as new and carried out an access with the
address and data that the master drove by then. Commit f3b6dfd keeps both
out of rst_n.

The resets bench run gained the sequence of the failing case: an
acknowledged write of CONTROL with 0, the master driving a write of WINDOW
with 0x00330064 from the next reg_clk edge with reg_req still high, and
rst_n for 200 ns at each of the first ten reg_clk edges after reg_req rose,
with reg_req held 20 edges (and twice 12) after reg_ack. The bench's own
check of reg_ack no longer excuses a fall with reg_req high after a core
reset. On the RTL before the repair (the same bench, with the 2.2
identification values in the package, which also gave two IDCODE errors
from the bench's 2.1 values at the time), the run failed with 200 errors:

::

   ERROR at 251227.000 ns: reg_ack fell while reg_req was high
   ERROR at 253227.000 ns: held request, core reset after 1 edges, reg_req held 20 edges: reg_ack rose 2 times
   ERROR at 259587.000 ns: register 01 reads 00330064, expected 01ff0000 (mask ffffffff)
   BENCH FAIL: 200 errors in test resets

After the repair the resets, regs and tap runs passed (``BENCH PASS``).

Layout r9
---------

``make final`` at commit f3b6dfd's RTL with the flow of release 2.0 took
the block from synthesis to the GDS in about 10 minutes. Its final DEF is
``1670ba58dbca090c...``, and CI trial c10 rebuilt the same placement
(congestion report checksum equal). Timing after placement, with ideal
clocks, is -0.004 ns on one lane path, listed in signoff/pending as for
release 2.0 (-0.053 ns there). The first global route of the route stage
had no overflow. After the repair's incremental rerouting the global routes
taken into detailed routing overflowed their gcell edges by 2 tracks, which
the router warned of when the repair on extracted wires began, and the
detailed router ended with 0 violations. The 67 known markers of the
``cur_*`` pins against the notch remain in the router's report, as in
release 2.0. The repair on extracted wires took setup from -0.426 ns to
+0.285 ns with hold at +0.103 ns (tools/log_excerpts.rst, run r9).

Pictures: runs/layout_r9.png, runs/layout_small_r9.png and
runs/congestion_r9.png (global route of the tree's database).

Run q1: slack and electrical
----------------------------

``signoff run signoff/bmr.toml -j 4 --only slack,electrical`` on layout r9
(the commit message of 468a293 calls it s1, a name that the run table
already gives a synthesis run):

::

   PASS  electrical   37 of 37 items passed, 384 s
   PASS  slack        78 of 78 items passed, 385 s
   figures: period_ns=6.25 setup_slack_ns=0.29631 hold_slack_ns=0.087526

Run o7: the own checks
----------------------

``make -j4 -k route-check slack-check own-checks routed-pictures`` on
layout r9, exit 0. Every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - final netlist against the RTL
     - ``PASS equivalence: the netlist equals the RTL`` (38 s; 42 s again)
   * - four-state check, scan shift
     - pass on the final netlist; 16 chains, 8,803 flops, 37 to 592 a chain
   * - scan capture of the flag
     - chain 2 position 469 reads 1 with out_tready 0 and 0 with it 1
   * - BIST, IDCODE, registers, memory faults
     - pass on the final netlist; IDCODE 0x5B3E1001; 6 bridges and 21
       stuck bits injected on the RTL and the netlist
   * - clock tree, slow corner
     - clk skew 0.236 ns, latest flop 2.240 ns (reg_clk 0.351, tck 0.780),
       SRAM lead 0.357 to 0.531 ns
   * - clock tree, fast corner
     - clk skew 0.092 ns, latest flop 0.983 ns, SRAM lead 0.153 to 0.217 ns
   * - slack after routing (stage reports)
     - setup +0.375 ns slow, hold +0.104 ns fast
   * - utilization
     - 62.66% of the core of the L
   * - power ratios
     - idle 10.2% and half load 53.5% of 66.86 mW
   * - pins, supply taps
     - 351 pins with 480 shapes and 131 straps as in release 1.0; taps pass
   * - spare distance
     - 8,730 registers within 210 um of the 63 clusters
   * - reset hold
     - 12 runs pass with u_phase_hist.target held unreset

Run f14: the recorded sign-off
------------------------------

``signoff run signoff/bmr.toml --record`` at commit 0210f2e on layout r9,
from 08:59 UTC, 28 minutes, with CI trial c10 beside it for most of the
time:

::

   PASS  mutants      2 of 2 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  rtl          7 of 7 items passed, 1408 s
   PASS  routing      6 of 6 items passed, 1433 s
   PASS  lvs          11 of 11 items passed, 1512 s
   PASS  drc          3 of 3 items passed, 1665 s
   SIGNOFF PASS bmr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run f11)
     - Release 2.2 (run f14)
   * - setup, slow corner, func and bist
     - +0.318 ns
     - +0.296 ns (0.296313)
   * - hold, fast corner
     - +0.092 ns
     - +0.088 ns (0.087526)
   * - synthesized cells
     - 120,059
     - 120,055
   * - placed cells
     - 138,071
     - 137,396
   * - wire length
     - 7.20 m
     - 7.10 m
   * - power, typical corner
     - 66.42 mW
     - 66.07 mW
   * - static IR drop
     - 0.719%
     - 0.715%
   * - mutants caught
     - 25 of 30 (18 of 20 in control)
     - 26 of 30 (18 of 20 in control)

The mutant that drops the reset of u_phase_hist.target was proved within
the check's CPU limit this time, so 26 of 30 were caught and the sign-off
noted that nothing fails under the pending row bmr:mutants. The row stays
for the reason it gives. The survivors are 5, 14, 15 and 29, and 99 and
102 in control, the units of those of releases 2.0 and 2.1. The record
check wrote 24 figures to runs/signoff.csv.

Run h6: the hand-off views
--------------------------

``make handoff handoff-read ir-map`` on layout r9 after f14, exit 0, each
corner's views written in a session of its own. Every view was read once
(``LEF READ PASS``, ``FLAT READ PASS`` for the four modes at the slow and
fast corners and func and shift at the typical one, ``MODEL READ PASS``
for func and shift at the three corners), and the view comparison passed
in both modes:

::

   bounds: a view may read up to 0.020 ns more slack than the block and up to 0.100 ns less
   largest optimism: 0.001 ns (current stream, output hold, slow)
   largest pessimism: 0.015 ns (register port, input setup, slow)
   VIEW COMPARISON PASS: 34 rows within the bounds

The IR map from f14's IR results gave 0.893% (VDD, 10.72 mV) and 0.756%
(VSS, 9.07 mV) at 1.25 times full load, worst at (1761.6, 1126.4) um,
against a limit of 2% (runs/ir_map_r9.png). The manifest names commit
302fd2d with records and documents changed in the working tree, none of
which the views are built from.

CI trial c10
------------

A fresh clone of commit 302fd2d run as CI runs it (``env -i`` with PATH
alone and an empty HOME, ``.ci/run``), from 09:06 UTC beside run f14:
exit 0 in 1,637 s (27 minutes). It rebuilt layout r9 (the same placed
congestion report), proved the placed and the final netlist equal to the
RTL, and every check passed. Its mutant check caught 26 of 30 (18 of 20 in
control) and noted that nothing fails under the pending row. The commits
after 302fd2d change documents, records and the text of signoff/pending
only.

Run f15: make signoff from a clean checkout
-------------------------------------------

``make -j3 signoff`` in a fresh clone of commit 27fde75 with no build
folder, THREADS 4, from 09:38 UTC: exit 0 in 2,192 s (37 minutes). It laid
out release 2.2 with the same final DEF as layout r9 (``1670ba58dbca...``),
wrote and read every view (comparison passed, 34 rows in func and in
shift), passed every own check, the final netlist's proof against the RTL
among them, and drew the IR map (0.893% at 1.25 times full load). Its
sign-off ended:

::

   PASS  mutants      2 of 2 items passed, 318 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bmr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone has no locked limits beside it, so its lock check had nothing to
compare; in the working checkout run f14's lock check passed.
