Run m6: the mutant check of release 2.0, and traces of its survivors
====================================================================

Count
-----

Run m6 ran the sign-off's design, bench, coverage and mutant checks under
version 1.6d at four jobs, in a clone of commit 54bbb1d (the RTL freeze of
release 2.0), from 08:17 to 08:26 UTC:

.. code-block:: sh

   signoff run signoff/bmr.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/m6

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 500 s
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   SIGNOFF PARTIAL bmr (not signed off): 4 passed; not applicable: lock

The lock item is not applicable in a clone. The analysis that sets a
survivor aside proved mutant 22 (the lost reset of ``u_phase_hist.target``)
in 11.36 s of proof, and its strict variant in 8.94 s, both within the
check's CPU limit of 15 s, so the check counted 22 as equivalent and drew
another mutant in its place.

Trial m7 repeated the mutant check alone on the same clone, at four jobs,
from 10:07 to 10:15 UTC with the machine otherwise idle (load 0.00 at the
start). Its draw and survivors were those of m6, but the analysis of mutant
22 was cut off at the limit (last line ``25 : ... 7.82 sec``), so 22 stayed
a survivor and the check ended open under its pending row:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 469 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Mutant 22
   * - m6
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - proved equivalent within the 15 s limit
   * - m7
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - survivor, analysis cut off at the 15 s limit

Apart from the verdict of 22, the replacement it brings and the bench run
that first caught mutants 8 and 10, the two draws are the same. The mutated
netlist of m6 differs from that of the patched copy of release 1.1 (run f8)
only in the VERSION and IDCODE constants, and the draw of the 1.1 copy is
the same mutant for mutant, so mutant 28 of 1.1 is mutant 28 of 2.0, with
the same gate (``_2139_ = _1330_[1] | on[28]``) in both netlists.

Set-aside analysis of mutant 22
-------------------------------

The model files of the analysis are deleted at the end of a run, so those of
m6 were copied while it ran. The command that the check logged in
``spread22.log.cmd`` was run again by hand with the CPU limit raised from 15
to 300 s, on the model file of m6 (release 2.0) and on that of trial m5
(the 1.1 copy). The two files differ only in the version constants, and both
proofs end in the same invariant (``F[52] : 251 clauses``).

.. list-table::
   :header-rows: 1

   * - Model file
     - Conditions
     - CPU (s)
   * - m6 (2.0)
     - alone, 08:27 to 08:29 UTC, load under 1
     - 11.97, 12.76
   * - m5 (1.1)
     - alone, same minutes
     - 12.82, 12.63
   * - m6 (2.0)
     - four copies side by side, 10:18 UTC
     - 20.91 to 22.74
   * - m6 (2.0)
     - alone, 10:19 to 10:28 UTC, load under 1
     - 19.36, 17.09, 19.42, 21.84, 15.75
   * - m5 (1.1)
     - alone, 10:28 UTC
     - 19.77
   * - m6 (2.0), strict variant
     - alone, 08:29 UTC
     - 8.59

Every run ended ``Property proved``. The same analysis of the same file
needs 12 to 22 s of CPU on this machine with no other load inside it, and
the spread comes with the time of the run, not with the model file. The 24.4 s of
trial m5 therefore does not show that the 1.1 copy needs more than 15 s in
every run, and the 2.0 RTL is no different from the 1.1 copy here. With the
limit fixed at 15 s, whether mutant 22 is set aside depends on the machine
at the moment the analysis runs, as m6 and m7 show on the same files.

``make reset-hold-check`` in the same clone, every bench run with
``u_phase_hist.target`` held as if it had no reset, ended ``RESET HOLD
PASS: u_phase_hist.target without its reset, 12 runs`` in 10 s.

Traces of the survivors
-----------------------

Every survivor of the 2.0 draw (5, 14, 15, 28, 100, 103), and mutant 22,
was run again in all twelve bench runs of the design description with
waveforms, as Scripts (section Mutant traces) describes, on the
check's own mutated netlist and Verilator build of m6 and with the plusargs
of its logged runs, four runs at a time:

.. code-block:: sh

   THREADS=1 scripts/mutant_trace/mutant_trace.sh build/signoff/m6 MUTANT TEST
   SLOT2_PROBE=_1352_ THREADS=1 scripts/mutant_trace/mutant_trace.sh build/signoff/m6 14 TEST

In all 84 runs both the mutated and the unmutated bench passed, both runs
reached the same end time, and ``VERDICT: no port differs`` was printed over
all 32 ports. The outputs are in ``build/mutant_trace/m6/`` of the clone.
Beyond the signals that select the mutant, the following differed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What differs
     - Why no port differs
   * - 5
     - bit 3 of the lead stuck at 0 in the next-pass beat of the lag array
     - No register in any run, only the mutant's gate and two adder nets
       while the lag array is idle (14 spans in workload).
     - The bit is 0 whenever ``beat`` is loaded.
   * - 14
     - hold path of ``u_slot2_cur_odd.dout[1]`` stuck at 1
     - The read register (``_1352_``) in the ten runs with pairs, from the first hold after a slot 2 read, and the nets of three
       client multiplexers (bit 33). The probe counted 78,744 client loads
       (23,040 by the BIST compare), none while the register differs.
     - The bit changes only in cycles after the one in which a client loads
       the word.
   * - 15
     - ``u_hist0_even.a_read_pending`` stuck at 1
     - The mutant's gate nets in every run. The read register ``a_dout``
       (``_1163_``) only in resets, from 16,459 to 24,584 ns after the core
       reset, with the bank 0 read data and addend nets.
     - The value is replaced by the next port A read before the bank adds
       it.
   * - 28 (and 28 of 1.1)
     - ``out_ref_pending[1]`` stuck at 1 as the load enable of
       ``out_ref_rdata``
     - ``out_ref_rdata`` (``_1331_``) in the ten runs with pairs (workload 3,853 to 96,209 ns, 13 spans) and the nets of its input
       multiplexer, nothing downstream.
     - The phase correction takes the word only while ``ref_live`` is set,
       which follows the same read as the original load enable.
   * - 100
     - ``bist_men & bist_ren`` stuck at 1 in ``u_slot0_cur_even.read_pending``
     - ``read_pending`` (``_1333_``) in bist (3,166 to 617,409 ns, 16,408
       spans) and resets (112,266 to 194,834 ns, 2,052 spans), not the read
       register.
     - The macro's output still holds the word last read when the extra
       loads take it, so the read register keeps its value.
   * - 103
     - ``u_hist1_odd.b_read_pending`` without reset
     - ``b_read_pending`` (``_1181_``) from 1.000 to 3.125 ns in every run,
       and the flop's reset net during core resets; ``b_dout`` never.
     - The start state lasts only until the first clock edge, which loads
       the flop from its inputs before any read.
   * - 22
     - ``u_phase_hist.target`` without reset
     - ``target`` (``_1160_``) from 1 ns to the first pair start (7,284 ns
       in workload, 74,753 ns in bist, the whole run in idle and tap), and
       in resets again from the core reset at about 224,070 ns to
       231,972 ns, with
       the bank 1 read data and addend nets.
     - The histograms are cleared and nothing reads them before the next
       start sets ``target``.

No bench test was added. Each change stays in a register or net that the
block replaces or masks before a client uses it, so no stimulus at the
ports can show it, and the bench and the design were left as they were.

Not run
-------

- The by-hand analyses of 5, 14, 15, 28, 100 and 103 past the check's 15 s
  (run m3 stopped them at 600 s without an answer, 5 proved in 341 s).
- Other seeds and start states. Every trace used the check's plusargs, seed
  1 and the all-ones start state, so the traces cover the twelve bench runs
  and prove nothing over other inputs.
- A probe like the one of mutant 14 for 15, 28 and 100. Their clients were
  judged from the listing of differing signals, in which no net downstream
  of the changed register differs.
- A count of CPU time that is free of the machine's state. The figures
  above are CPU seconds, as the check's limit is.
