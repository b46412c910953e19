Run f5: full sign-off of layout r7 under the sign-off's version 1.6d
=====================================================================

``signoff run signoff/bmr.toml --record`` on commit 90c8ecc, the layout of
run r7 rebuilt from an empty build folder by ``make final`` (RTL frozen at
b9f2ef9), every mode and corner, 2,223 s until the last check. Beside it ran
work on the hand-off and power scripts, which the sign-off does not read, and
one CPU-bound analysis of the mutant check's model files (run m3). The final
DEF of the rebuild has sha256 ``c1d82825f3a4...``, the GDS ``be485fcb52a5...``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    3 of 3 items passed, 84 s
   PASS  structure    7 of 7 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  grid         7 of 7 items passed, 191 s
   PASS  antenna      1 of 1 items passed, 250 s
   OPEN  mutants      1 of 2 items passed, 344 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  macros       11 of 11 items passed, 437 s
   PASS  crossings    17 of 17 items passed, 453 s
   PASS  parasitics   3 of 3 items passed, 622 s
   PASS  electrical   37 of 37 items passed, 625 s
   PASS  slack        78 of 78 items passed, 671 s
   PASS  corners      18 of 18 items passed, 682 s
   PASS  gatesim      24 of 24 items passed, 1065 s
   PASS  constrained  33 of 33 items passed, 1076 s
   PASS  clocks       44 of 44 items passed, 1078 s
   PASS  exceptions   3 of 3 items passed, 1078 s
   PASS  sdc          40 of 40 items passed, 1098 s
   PASS  power        4 of 4 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1510 s
   PASS  routing      6 of 6 items passed, 1544 s
   PASS  rtl          7 of 7 items passed, 1864 s
   PASS  lvs          11 of 11 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 2203 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN bmr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of runs f3 and f4, so the rebuild gave the same
layout: setup slack +0.237 ns (func, slow corner), hold slack +0.097 ns
(func, fast corner), static IR drop 0.660% on VDD (7.92 mV), power 63.8 mW
at the typical corner (clock 13.9 mW, SRAMs 5.86 mW), 119,624 synthesized
cells, 135,914 placed cells, die 5,553,051 um2, 7.02 million um of wire and
no router violations. runs/signoff.csv, which the run rewrote, did not
change.

The one open item is the mutant check. Under version 1.6d the check sets
mutant 22 aside only when its analysis ends within 15 s of CPU. In run m3,
with only the layout flow beside it, it did (26 of 30); in this run, with
the other checks beside it, it did not, and the count is 25 of 30 with the
survivors of run m3 plus 22. runs/m3_mutants.rst gives the traces and the
timings, and signoff/pending the row.

The run's own notes of what it left out: the kit's extra DRC rules (not run
above 10,000 cells) and the density rules, the SRAMs' insides in DRC and LVS,
1,481 of 29,349 compare points of the rtl check that rest on 20,000 random
cycles (the lane multipliers), glitch power, and crossings in mode shift.
