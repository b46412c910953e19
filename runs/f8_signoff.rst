Run f8: ``make signoff`` of both releases from a clean checkout
==============================================================

A fresh clone of commit 5851abb with no build folder, then ``make signoff``
with the default THREADS (4) and the sign-off's version 1.6d, from
03:10:20 to 05:37:46 UTC on 2026-12-24 (147 minutes), exit 0, on this
15-core machine with nothing else of weight running (two short equivalence
jobs of run o5 had ended before it). It rebuilt release 1.0 from
synthesis, wrote and read its hand-off views, drew its pictures and ran
its own checks, then built the ECO of release 1.1 on that database, wrote
and read the 1.1 views (Liberty of mode shift included), drew the ECO
picture, ran the own checks of 1.1, both full sign-offs and both IR maps.

The clone has no locked limits beside it, so the lock check of both
sign-offs had nothing to compare (N/A). ``signoff lock`` in the working
checkout, which has them, ended ``LOCK PASS``.

Layouts
-------

- 1.0: final DEF sha256 ``c1d82825f3a4...``, as in runs f5 and f6.
- 1.1: final DEF byte for byte equal to layout e1 (sha256
  ``5b8f73e32a7f...``; ``228008f3640c`` over the lines after the first,
  the figure that runs e1 and f7 give).
- The routed pictures of 1.0 (layout.png, layout_small.png,
  congestion.png), its IR map (ir_map.png) and the ECO picture
  (eco_changes.png) came out byte for byte equal to the files in runs/.
  The IR map of 1.1 is committed as runs/ir_map_eco1.png.

Sign-off of release 1.0 (``signoff run signoff/bmr.toml``)
---------------------------------------------------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 354 s
           note: all: set aside by rule, without proof, and redrawn: 22. ...
           note: nothing fails under the pending row bmr:mutants in signoff 1.6d: remove the row if its fault is mended
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bmr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Mutant 22 was set aside in time here, so 26 of 30 were caught (86.7%),
and 18 of 20 in control. Every figure equalled the recorded ones (record
26 of 26): setup +0.237 ns, hold +0.097 ns, IR 0.660% VDD, power 63.8 mW.
The sign-off took 35 minutes (2,122 s to its last check).

Sign-off of release 1.1 (``signoff run signoff/bmr_eco1.toml``)
---------------------------------------------------------------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 417 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
           note: survivor 22 (all): build/bmr_eco1/src/rtl/phase_hist.sv:73: u_phase_hist.target is never reset
   PASS  frozen       7 of 7 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN bmr_eco1 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

The same single open item as run f7, under the row bmr_eco1:mutants: the
set-aside analysis of mutant 22 did not end within its limit, so it
counted as a survivor (25 of 30). Every figure equalled the ones that f7
recorded (record 26 of 26): setup +0.030 ns (func and bist, slow), hold
+0.085 ns (fast), IR 0.672% VDD, power 64.6 mW; the goals 1,765 cells
added, 627 removed, 0 resized, 0 moved, 4,210 nets rerouted. It took 50
minutes (3,019 s).

Own checks (excerpts of the make log)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - hand-off views read
     - LEF, flat timing of four modes, Liberty at three corners; largest
       difference 0.005 ns
     - the same, and Liberty of mode shift at three corners
   * - four-state reset, scan shift
     - pass; 16 chains, 8,656 flops, 0 errors
     - pass; 16 chains, 8,676 flops, 0 errors
   * - BIST and IDCODE on the final netlist
     - BENCH PASS
     - BENCH PASS, fail bits 0000 after an abandoned run
   * - bridges and stuck bits (fault probe)
     - not among 1.0's own checks
     - 6 bridges and 21 faults, on the patched RTL and the final netlist
   * - equivalence with the RTL
     - PASS equivalence
     - PASS equivalence (synthesized netlist) and PASS netlist equivalence
       (final against synthesized)
   * - gated flops
     - not among 1.0's own checks (CI runs it)
     - 98.43% (8,592 of 8,729)
   * - idle and half-load power
     - 6.2% and 51.5%
     - 6.1% and 51.7%
   * - reset-hold check
     - 12 bench runs
     - 12 runs of the patched bench
   * - IR map at 1.25 times load
     - 0.825% VDD, 0.769% VSS
     - 0.841% VDD, 0.785% VSS
   * - clock tree, utilization, supply taps
     - clk skew 0.202 ns, latest flop 2.232 ns, SRAM lead 0.349 to
       0.467 ns; 62.07%; POWER TAPS PASS
     - not among 1.1's own checks

Not run here: the direct proof of the ECO's final netlist against the
patched RTL (``make eco-equivalence-direct``, row eco_equivalence), and
any timing of the BIST in simulation (the runs have no delays).

Run v2: release run of 1.1, stopped
-----------------------------------

``signoff run signoff/bmr_eco1.toml --release --out build/signoff/release_eco1``
on the files that f8 built, started at 05:38 UTC with nothing else
running. Its mutant check ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 396 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ...

A release run allows nothing open, so the verdict could only be a
failure, and the run was stopped by its process group at 05:47, with the
other checks unfinished; it has no verdict line. The analysis of mutant 22
(``spread22.log``) was cut off inside its proof at frame 25, 8.67 s into
the proof, as in f8 (7.44 s). On the 1.0 RTL the same analysis ended in
time in runs m3, v1 and f8.

Trial m5: the analysis of mutant 22 on the patched copy, by hand
----------------------------------------------------------------

``signoff run signoff/bmr_eco1.toml --only mutants --out build/signoff/m5``
on the files of f8, at 05:50 UTC beside the 8-thread equivalence job of
this session, ended ``SIGNOFF PARTIAL`` with the mutant check open at 25 of
30 again. Its model file of mutant 22 (``spread22.blif``) was copied while
the check ran, and the analysis that the check logs in ``spread22.log.cmd``
was run again by hand with the CPU limit raised from 15 to 300 s:

.. code-block:: text

   Invariant F[52] : 251 clauses with 0 flops (out of 998) (cex = 0, ave = 54.70)
   Verification of invariant with 251 clauses was successful.  Time =     0.01 sec
   Property proved.  Time =    19.95 sec
   User time (seconds): 24.36

The case is proved, but it needs about 24 s of CPU, against 10.8 to
12.4 s on the 1.0 RTL (runs m3 and m4), so under the check's fixed limit
of 15 s mutant 22 of the patched copy stays a survivor in every run. The
figure was taken on a loaded machine and was not repeated on an idle one.

CI trial c5
-----------

``.ci/run`` in a fresh clone of commit 8e3e4eb with an empty HOME, from
05:57:03 to 06:36:14 UTC (2,351 s), exit 0, beside the 8-thread direct
equivalence job of this session. It rebuilt both layouts, ran every CI
check of both releases, the ECO's two equivalence proofs among them (both
passed), and left both mutant checks open at 25 of 30 under their pending
rows.
