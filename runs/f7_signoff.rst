Runs f7, o4 and h2: sign-off, own checks and hand-off of release 1.1
=====================================================================

Run f7 is ``signoff run signoff/bmr_eco1.toml -j 6 --record`` with the
sign-off's version 1.6d on layout e1 (commit e1a4393, final DEF of the ECO
with checksum 228008f3640c over its lines without the header), started at
00:39 UTC on 2026-12-24 beside CI trial c4 and the own checks of run o4.
Runs o4 and h2 are ``make eco-own-checks`` and ``make eco-handoff`` on the
same layout.

Sign-off
--------

It took 66 minutes and ended ``SIGNOFF OPEN bmr_eco1 (not signed off): 29
passed; open: mutants; not applicable: rebuilt, levels, faults, record``.
The one open item is the mutant check, 25 of 30 caught where 26 are needed,
under the pending row ``bmr_eco1:mutants``: the survivors are those of
release 1.0, and mutant 22 stays one whenever the check's set-aside analysis
is cut off by its CPU limit, the fault of the row ``bmr:mutants`` that run
f6 ended open on. Every other check passed, the frozen check and the goals
among them, and the run wrote 24 figures of ``bmr_eco1`` to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run v1)
     - Release 1.1 (run f7)
   * - setup, func and bist, slow corner
     - +0.237 ns
     - +0.030 ns
   * - hold, every mode and corner
     - +0.097 ns
     - +0.085 ns
   * - IR drop at full load (VDD, VSS)
     - 0.660 %, 0.615 %
     - 0.672 % (8.07 mV), 0.628 %
   * - power at full load, typical corner
     - 63.8 mW
     - 64.6 mW (clock 14.0, SRAMs 5.9)
   * - synthesized cells
     - 119,624
     - 120,114
   * - cell area
     - 1.782 mm2
     - 1.797 mm2
   * - wire length
     - 7.02 m
     - 7.37 m
   * - DRC (590 KLayout rules), LVS, router
     - 0, 11 of 11, 0
     - 0, 11 of 11, 0
   * - mutants
     - 26 of 30 (v1), 25 of 30 (f6)
     - 25 of 30
   * - frozen check, goals
     -
     - 7 of 7, 8 of 8

What the sign-off left unchecked is what it leaves for 1.0: the kit's extra
DRC rules and the density rules (over 10,000 cells), the inside of the SRAM
macros, and glitch power. The IR drop is static, with the five supply taps
of each net.

Own checks (run o4)
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final netlist of layout e1
   * - four-state reset check
     - X CHECK PASS
   * - scan shift
     - SCAN SHIFT PASS: 16 chains, 8,676 flops, 1,800 cycles, 0 errors
   * - BIST through the TAP (bench run bist, with the interrupt cases)
     - BENCH PASS
   * - IDCODE read (bench run tap)
     - BENCH PASS, 0x2B3E1001
   * - bridges (fault probe, run bist_bridge)
     - BENCH PASS on the patched RTL and on the netlist, 6 bridges, each
       caught on its own macro alone
   * - stuck bits on all 16 macros, the last read of each pass, a good
       memory (fault probe, run bist_faults)
     - BENCH PASS on the patched RTL and on the netlist, 21 faults
   * - reset-hold check on the patched bench
     - RESET HOLD PASS, 12 runs
   * - share of gated flops
     - 98.43 % (8,592 of 8,729 flops), 98.61 % on the patched copy's
       netlist
   * - IR map at 1.25 times full load, from run f7
     - 0.841 % (VDD, 10.09 mV), 0.785 % (VSS), at most 2 %
   * - equivalence of the final netlist with the patched RTL
     - not decided: the check ended undecided (exit 2) after its 3,600 s budget with 1,217
       compare points open, run beside f7 (pending row
       ``eco_equivalence``); the sign-off's equiv check of the same
       netlist against the patched copy's netlist passed in f7
   * - idle and half-load power ratios
     - idle 6.1 % (4.01 of 65.29 mW), half load 51.7 % (33.73 of 65.29 mW), at most 15 % and 60 %

On the 1.0 RTL the bridge run failed for every one of its six bridges with
BIST_RESULT 0x00010000, for example
``wired-AND of bits 4 and 5 on slot1_ref_odd port A: BIST_RESULT 00010000,
expected 00010080``: the BIST of 1.0 passes them.

Hand-off (run h2)
-----------------

``make eco-handoff`` wrote every view of 1.0 from the ECO's database into
``build/handoff_eco1/``, with Liberty views of mode shift at the slow,
typical and fast corners, and read each once. Every flat reading passed in
every mode at the slow and fast corners and in func and shift at the typical
corner. The worst slack over all ports of the func views agrees with the
flat timing within 0.005 ns at every corner, and their clock-to-output of
the stream outputs is 2.652 to 4.190 ns (slow), 1.712 to 2.685 ns (typical)
and 1.181 to 1.818 ns (fast). By interface the register-port inputs and the
resets read 1.93 and 1.88 ns optimistic at the slow corner in func, as in
1.0, and 1.93 and 2.05 ns in shift. In shift the reset inputs hold the
worst slack over all ports, so the largest difference there is 2.051 ns.
The MANIFEST names commit
e1a4393 and the eight paths that were uncommitted then, all of them
documents and records.
