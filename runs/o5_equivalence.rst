Run o5: equivalence of the ECO's final netlist with the patched RTL, in two proofs
================================================================================

Commit 5851abb, on the final netlist of layout e1 (the files that run f7
signed), with 4 threads, on 2026-12-24. ``make eco-equivalence`` now chains
two proofs (scripts/README.rst, Own checks of release 1.1):

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - ``eco-synth-equivalence``: the patched copy's synthesized netlist
       against the patched RTL, with the copy's synthesis hints
     - ``PASS equivalence: the netlist equals the RTL``, mode replace,
       registers free, golden_x dont_care (one x finding in the reference)
   * - ``eco-netlist-equivalence``: the final netlist against the patched
       copy's synthesized netlist, register by register, scan_en and
       test_mode held at 0, scan_out left out of both
     - ``PASS netlist equivalence: the candidate equals the golden
       netlist``, mode strict; 7 s of search, 22 s of CPU

Both took 74 s of wall time together. Register by register is the stricter
claim, so the final netlist acts as the patched RTL does after any
power-up that the first proof allows. Control_rule is off in both, so
glitches on clocks and resets and clock crossings are not checked by them.

Bad inputs, each seen to fail, on copies of the same final netlist:

- ``u_tap._161_`` (a NAND2 of the TAP's state decode) made a NOR2:
  ``FAIL netlist equivalence: not equivalent (exit 1)``, first differences
  at the data pins of ``u_tap.state[1]``, ``u_tap.ir[0]`` and ``u_tap.ir[1]``;
- an inverter replaced by a buffer, whose output pin has another name:
  ``FAIL netlist equivalence: the candidate was refused (exit 3)``.

The direct proof of the final netlist against the RTL with the copy's hints
(``make eco-equivalence-direct``, the check of run o4) was not run again. In
o4 it ended undecided after its 3,600 s budget, and its report shows that
the hinted part of its search had one compare point open, bit 0 of the TAP
data register (``u_tap.dr``), whose logic in the final netlist is 1.0's. It
stays in signoff/pending as ``eco_equivalence``, a miss, with the two
proofs above standing in.

Run o6: the direct proof again, with more threads and budget
------------------------------------------------------------

The direct proof (the job of ``make eco-equivalence-direct``, run through
the same tool script with 8 threads and a budget of 4,800 s, in its own
work folder) on the same final netlist, from 05:48 to 07:09 UTC on
2026-12-24, beside trial m5 and CI trial c5. It ended ``FAIL equivalence:
no answer within the budget of 4800 s (exit 2)`` after 4,795 s of wall
time and 21,356 s of CPU, with 1,183 compare points open (1,217 in o4), and
the hinted part of its search again had one point open, bit 0 of
``u_tap.dr``. More threads and budget did not decide it; the row
eco_equivalence stays.
