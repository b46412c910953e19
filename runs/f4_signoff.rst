Run f4: full sign-off of layout r7 with the mutant check pending
================================================================

``signoff run signoff/bmr.toml -j 4 --record`` on commit eb7f1b9, the layout
of run r7 (RTL frozen at b9f2ef9), every mode and corner; 5,425 s until the
last check, with a CI trial of the same commit running beside it. The only
change since run f3 is the pending row ``bmr:mutants`` (runs/m2_mutants.rst).

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    17 of 17 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  corners      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          40 of 40 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN bmr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Figures, equal to those of run f3: setup slack +0.237 ns, hold slack
+0.097 ns, 84,540 timed endpoints, static IR drop 0.660% on VDD (7.92 mV)
and 0.615% on VSS, power 63.8 mW, 119,624 synthesized cells, placed cell
area 1,782,027 um2, die 5,553,051 um2, wire length 7.02 million um. The survivors of
the mutant check are those of runs m1 and m2 (5, 14, 15, 22 and 29 over all
modules; 100 and 103 in control logic). runs/signoff.csv, which the run
rewrote, did not change.

Notes of the run that say what it left out: the kit's extra DRC rules and
the density rules were not run (``decks.extra_rules`` is false at this
size; density is not set), the SRAMs are black boxes in DRC and LVS, 1,481
of 29,349 compare points of the rtl check rest on 20,000 random cycles (the
lane multipliers), power leaves out glitches, and mode shift was not
searched for crossings.

A CI trial of the same commit in a fresh clone (``.ci/run`` with an empty
HOME) passed in 60 minutes beside this run; its final DEF was byte for byte
the one of r7.
