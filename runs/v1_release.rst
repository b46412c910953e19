Runs f6 and v1: release 1.0 from a clean checkout
=================================================

Both runs are on commit 7694e5b with the sign-off's version 1.6d, on this
15-core machine with nothing else running.

Run f6: ``make signoff`` from a clean checkout
----------------------------------------------

A fresh clone of commit 7694e5b with no build folder, then ``make
signoff`` with the default THREADS (4), from 15:44:45 to 17:03:54 UTC on
2026-12-23 (79 minutes), exit 0. It rebuilt every stage from synthesis,
wrote and read the hand-off views, drew the pictures, ran the own checks
and the full sign-off, and drew the IR map.

The final DEF has sha256 ``c1d82825f3a4...``, as in run f5, so the
rebuild gave the same layout. The GDS differs in its checksum
(``9c8ea4c787fa...`` against ``be485fcb52a5...`` in f5). That comparison
was of checksums only; the GDS content was not compared layer by layer.
The routed pictures and the IR map came out byte for byte equal to the
ones in runs/.

Own checks of run f6 (excerpts of the make log):

.. code-block:: text

   LEF READ PASS
   FLAT READ PASS slow func / capture / shift / bist, fast func / capture / shift / bist, typ func
   MODEL READ PASS slow / typ / fast
   largest difference of the worst slacks over all ports: 0.005 ns
   clock-to-output of the stream outputs, slow: 2.646 to 4.125 ns
   clock-to-output of the stream outputs, typ: 1.708 to 2.644 ns
   clock-to-output of the stream outputs, fast: 1.177 to 1.790 ns
   X CHECK PASS          (100 samples from 300 clk cycles after the last reset release, 0 unknown)
   SCAN SHIFT PASS       (16 chains, 8656 flops, 1800 cycles, 0 errors)
   BENCH PASS            (test bist on the final netlist, all 16 SRAMs)
   BENCH PASS            (test tap on the final netlist, IDCODE read)
   Verdict: EQUIVALENT (exit 0)   (final netlist against the RTL, scan_en = 0, test_mode = 0)
   PASS clk skew: 0.202 ns between the earliest and latest flop, at most 0.4 ns
   PASS insertion delay: latest flop clk 2.232, reg_clk 0.358, tck 0.941 ns, at most 2.5 ns
   PASS SRAM lead: 0.349 to 0.467 ns, mean 0.403, over 20 ports, 0.2 to 0.6 ns required
   PASS utilization ceiling: 62.07% of the core of the L, at most 63.00% (62.00% and 1.00% tolerance)
   PASS idle/full 6.2%, below 15% required
   PASS half/full 51.5%, below 60% required
   POWER TAPS PASS
   RESET HOLD PASS: u_phase_hist.target without its reset, 12 runs
   PASS ir map: worst 0.825% at 1.25 times load, at most 2%

The Liberty views give each corner its own clock-to-output (fast 1.177 ns
against slow 2.646 ns at the earliest stream output), so the fast view does
not carry the slow corner's delays: each view is written in a session that
loads one corner only.

The sign-off of run f6 (``signoff run signoff/bmr.toml``, the last step of
``make signoff`` but for the IR map):

.. code-block:: text

   N/A   lock         there is no [locked limits folder], so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 40 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  placement    3 of 3 items passed, 97 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 263 s
   OPEN  mutants      1 of 2 items passed, 364 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  crossings    17 of 17 items passed, 469 s
   PASS  macros       11 of 11 items passed, 515 s
   PASS  parasitics   3 of 3 items passed, 669 s
   PASS  electrical   37 of 37 items passed, 672 s
   PASS  slack        78 of 78 items passed, 694 s
   PASS  corners      18 of 18 items passed, 741 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  exceptions   3 of 3 items passed, 1227 s
   PASS  constrained  33 of 33 items passed, 1229 s
   PASS  clocks       44 of 44 items passed, 1230 s
   PASS  sdc          40 of 40 items passed, 1254 s
   PASS  power        4 of 4 items passed, 1404 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  routing      6 of 6 items passed, 1755 s
   PASS  rtl          7 of 7 items passed, 2022 s
   PASS  lvs          11 of 11 items passed, 2304 s
   PASS  drc          3 of 3 items passed, 2546 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN bmr (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood in a folder where the locked limits could not be found (the
excerpt leaves out the path that the message names), so
its lock check had nothing to compare; run v1 compared them. The record
check found every figure equal to runs/signoff.csv (26 of 26).

Run v1: ``signoff run signoff/bmr.toml --release``
--------------------------------------------------

Run from the working checkout at the same commit 7694e5b, with its build
folder linked to the build folder of run f6, so that it judged the files
that f6 built; its reports went to a folder of their own (``--out``), so
that f6's stayed. 17:04 to 17:46 UTC, exit 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  placement    3 of 3 items passed, 123 s
   PASS  structure    7 of 7 items passed, 156 s
   PASS  antenna      1 of 1 items passed, 254 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 352 s
           note: all: set aside by rule, without proof, and redrawn: 22. ...
           note: nothing fails under the pending row bmr:mutants in signoff 1.6d: remove the row if its fault is mended
   PASS  macros       11 of 11 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  crossings    17 of 17 items passed, 463 s
   PASS  parasitics   3 of 3 items passed, 634 s
   PASS  electrical   37 of 37 items passed, 639 s
   PASS  slack        78 of 78 items passed, 665 s
   PASS  corners      18 of 18 items passed, 695 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  exceptions   3 of 3 items passed, 1266 s
   PASS  constrained  33 of 33 items passed, 1268 s
   PASS  clocks       44 of 44 items passed, 1273 s
   PASS  sdc          40 of 40 items passed, 1304 s
   PASS  power        4 of 4 items passed, 1527 s
   PASS  ir           2 of 2 items passed, 1777 s
   PASS  routing      6 of 6 items passed, 1859 s
   PASS  rtl          7 of 7 items passed, 2040 s
   PASS  lvs          11 of 11 items passed, 2242 s
   PASS  drc          3 of 3 items passed, 2438 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup slack +0.237 ns (func, slow corner), hold slack
+0.097 ns (func, fast corner), 84,540 timed endpoints, 22 exceptions,
pair interval 632 cycles, latency 981 cycles, 119,624 synthesized cells,
die 5,553,051 um2, 7.02 million um of wire, power 63.8 mW at the typical
corner, the same as run f5.

What the two runs show together
-------------------------------

Release 1.0 (commit 7694e5b) is signed off by run v1, the release run,
which ended ``SIGNOFF PASS``. The same built files, judged a few minutes
earlier in run f6, ended ``SIGNOFF OPEN`` on the mutant check alone, 25 of
30 where 26 are needed. Only the set-aside of mutant 22 differs between the
two: in v1 its analysis ended within the check's 15 s of CPU, in f6 it did
not. Nothing else ran on the machine in either run, so the outcome of that
one check varies from run to run even on an idle machine, and a later run
of the same files can end open again. The row ``bmr:mutants`` stays in
signoff/pending for that reason: its fault, the fixed CPU limit, is not
mended, and run f6 fails under it. The six other survivors are those of
run m3 in both runs.

Not run: the kit's extra DRC rules and the density rules (the sign-off
leaves them out above 10,000 cells; the chip's fill and density checks
must cover the block), and the GDS was compared with run f5's by checksum
only.
