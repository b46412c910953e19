Run m3: the mutant check under version 1.6d, and traces of its survivors
========================================================================

Count
-----

Run m3 ran the sign-off's design, bench, coverage and mutant checks at four
jobs on the frozen RTL under version 1.6d of the sign-off, with only the
layout flow (``make final``, four threads) beside it. It caught 26 of 30 mutants of the draw over all
modules and 18 of 20 in control logic, and set mutant 22 aside by the
check's own rule:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off version
     - All modules
     - Control logic
     - Mutant 22
   * - m2
     - 1.6
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - survivor, analysis past its 15 s CPU limit (runs/m2_mutants.rst)
   * - m3
     - 1.6d
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - set aside, proved in 10.24 s within the 15 s limit
   * - c1
     - 1.6d
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - survivor, analysis cut off at the 15 s limit
   * - m4 (patience 6)
     - 1.6d
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - survivor, analysis cut off at the same 15 s limit
   * - f5
     - 1.6d
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - survivor (full sign-off, every check side by side)
   * - c2
     - 1.6d
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - set aside (CI with the mutant check beside the layout flow only)

Under version 1.6d the analysis that sets a survivor aside runs latch
correspondence before the proof (``&lcorr`` ahead of ``pdr`` in its logged
command), and the CPU limit stayed at 15 s (``prlimit --cpu=15``). On mutant
22 of run m3 it ended with ``Property proved. Time = 10.24 sec``
(``proofs/spread22.log``). The analyses of the other six survivors
ended mid-proof at the limit, the last lines showing 3.08 s (mutant 5) to
10.43 s (mutant 29) inside the proof.

CI trial c1 ran the check in a clean clone of commit 86b180e, beside the
other CI checks on a loaded machine. With the same version and limit, the
analysis of mutant 22 stopped mid-proof (last line ``28 : ... 6.90 sec``)
and the mutant stayed a survivor: 25 of 30 caught, 18 of 20 in control
logic. The count therefore depends on the load beside the check, which its
configuration does not control.

Trial at patience 6
-------------------

Trial m4 ran the mutant check at four jobs with a copy of the configuration
whose only change was ``patience = 6``, beside three light jobs of this
session. Its analysis of mutant 22 was logged as ``prlimit --cpu=15`` again,
the same limit as at patience 3, and was cut off: 25 of 30. Patience
therefore raises the bench's time limits but not this one.

The model files of the analysis are deleted at the end of a run, so they
were copied from trial m4 while it ran, and the logged command was repeated
by hand with a limit of 300 to 600 s:

.. list-table::
   :header-rows: 1

   * - Mutant
     - CPU (s)
     - Result
   * - 22
     - 10.8 and 12.4 (two runs, machine load about 7)
     - ``Property proved``
   * - 5
     - 341
     - ``Property proved``
   * - 14, 15, 29, 100, 103
     - 600 each
     - undecided, stopped by the limit

With the check's limit of 15 s, mutant 22 is set aside only when its
analysis gets a core to itself for most of that time, and mutant 5 never
is. The pending row of the mutant check keeps this evidence. CI runs the
mutant check beside the layout flow alone, and caught 26 of 30 that way in
trial c2.

Traces of the survivors
-----------------------

Each survivor (5, 14, 15, 22, 29, 100, 103) was run again in all twelve bench
runs with waveforms (scripts/README.rst, Mutant traces), on the check's own
mutated netlist and Verilator build of run m3 and with the plusargs of its
logged runs. The inputs were ``build/signoff/m3`` and commit 90c8ecc
(rtl/, tb/ and design.json as at the RTL freeze). The outputs are in
``build/mutant_trace/m3/``. In all 84 runs the bench passed, both runs
reached the same end time, and no port of the design differed, inputs
included. The mutated runs therefore saw the same stimulus as the unmutated
ones. Beyond the signals that select the mutant, the following differed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What differs
     - Port
     - Bench test
   * - 5
     - bit 3 of the lead stuck at 0 in the next-pass beat of the lag array
     - No register in any run. The mutant's gate and two adder nets differ
       while the lag array is idle (14 spans from 0 ns in workload), when
       ``pass`` is 2 after a pair or in the start state and the next lead
       (-24 or 12) has bit 3 set. ``beat`` takes this value only at a pass
       end while busy, when the next pass is 1 or 2 and bit 3 is 0 anyway.
     - none
     - none possible: the bit is 0 whenever it is loaded
   * - 14
     - hold path of ``u_slot2_cur_odd.dout[1]`` stuck at 1
     - The register (``_1383_``) in the ten runs with pairs, from the first
       hold after a slot 2 read (workload 16,859 to 100,272 ns, 531 spans),
       and the nets of up to three client multiplexers (bit 33). No client
       register. Nothing in idle and tap.
     - none
     - none: no client loads it while it differs (below)
   * - 15
     - ``u_hist0_even.a_read_pending`` stuck at 1
     - The mutant's gate nets in every run. The read register ``a_dout``
       (``_1195_``) only in resets, from 16,459 to 24,584 ns in one span,
       after the core reset at 16,456 ns, until the next port A read. Over
       that span the bank 0 read data and addend nets differ, and no other
       register.
     - none
     - none: the value is replaced before it is used
   * - 22
     - ``u_phase_hist.target`` without reset
     - ``target`` (``_1192_``) from 1 ns, where the power-on reset meets the
       all-ones start state, to the first pair start (7,284 ns in
       workload, the whole run in idle and tap), and in resets again from
       191,910 to 199,816 ns after the core reset of the three resets at
       once. In that span the selected read data and addend nets differ,
       and no other register.
     - none
     - none: the histograms are cleared and nothing reads them before the
       next start
   * - 29
     - ``out_ref_pending[1]`` stuck at 1 as the load enable of
       ``out_ref_rdata``
     - ``out_ref_rdata`` (``_1362_``) in the ten runs with pairs (workload
       3,853 to 96,209 ns, 13 spans) and the nets of its input
       multiplexer. The phase
       correction takes it only while ``ref_live`` is set, and no other
       register differs.
     - none
     - none: extra loads fall in cycles whose data is masked
   * - 100
     - ``bist_men & bist_ren`` stuck at 1 in ``u_slot0_cur_even.read_pending``
     - ``read_pending`` (``_1365_``) only in bist (3,166 to 163,028 ns,
       3,078 spans) and resets (112,266 to 162,834 ns, 1,027 spans, the two
       BISTs of that run). The read register does not differ, and
       elsewhere only the mutant's gate does.
     - none
     - none: the extra loads leave the read register as it was
   * - 103
     - ``u_hist1_odd.b_read_pending`` without reset
     - ``b_read_pending`` (``_1212_``) from 1.000 to 3.125 ns in every run,
       the start state held through the power-on reset until the first
       clock edge, and the flop's reset net during each core reset.
       ``b_dout`` does not differ in any run.
     - none
     - none

An earlier trial, whose files are lost, had found the same for 5, 22, 29 and
100. It had 15 differing in the first cycles and 103 changing ``b_dout``
once. Neither was seen here: 15 changes ``a_dout`` after a core reset in the
resets run only, and 103 leaves ``b_dout`` as it is.

Mutant 14 and the stuck output
------------------------------

The issue read mutant 14 as a stuck register bit, wrong in every cycle. The
mutant is on pin A of the register's enable multiplexer, which is the hold
path, so the bit becomes 1 only in a cycle that does not load the register.
A client loads the word one cycle after the register, and in that cycle the
register still holds the read value. ``slot2_probe.py`` counted the loads
of slot 2's current odd word by the correlation, histogram and output read
registers and the BIST compare:

.. list-table::
   :header-rows: 1

   * - Bench runs
     - Client loads
     - Of them while the register differs
   * - all twelve, mutant 14
     - 60,820 (5,120 by the BIST compare)
     - 0
   * - all twelve, stuck output
     - 19,586 (2,523 in bist alone), up to the end of each run
     - 10,724

The register differed from the unmutated run at 5,178 of 15,213 memory
clock edges in workload and at 13,405 of 31,781 in resets, always between
loads. ``_1383_`` is the register that the mutant's gate reads in the
netlist, and it had the waveform of ``u_slot2_cur_odd.dout`` in the
unmutated run in nine runs. In halfload, idle and tap the register was
first loaded after the middle of the run or never, so the waveforms could
not be matched there.

The issue's reading was checked on a copy of the mutated netlist in which
bit 1 of the register's output is 1 for every load and every client
(``build/mutant_trace/m3/models/stuck14.v``, made from ``mutated.v`` by
renaming the register and driving ``_1383_`` from it with bit 1 tied to 1).
That copy failed ten of the twelve bench runs, at the first pair that slot 2
carries through the output role. Every data error that the bench printed
(25 in each run) was at an odd beat, and the comparison found
``out_tdata`` differing in bits 32 and up only. Idle and tap carry no pair
and passed.

.. list-table::
   :header-rows: 1

   * - Bench run
     - First error
   * - workload, halfload, stalls, framing
     - ``pair 2 beat 1 data 00d7ffdcfff3ffbf, expected 00d5ffddfff3ffbf``
   * - hist, lags, vectors
     - pair 2 beat 1
   * - regs
     - pair 2 beat 3
   * - resets
     - pair 6 beat 3 (pair 2 after the first core reset)
   * - bist
     - ``BIST failed macros 0200`` at 36,513 ns (``tdo`` differs from 35,986
       ns in the status scan), then pair 2 beat 1 at 59,384 ns

The earlier trial had named workload, halfload and vectors only. So a
register bit stuck on its output is caught by the bench, and mutant 14 is
not that fault: it differs only in cycles when no client reads the register.

Sequences of the issue
----------------------

``sequences.py`` counted the four sequences in the unmutated RTL runs.
Because no port differed in any traced run, the mutated runs received the
same stimulus and went through the same sequences.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Bench runs that produce it
     - Survivors it touches
     - Port
   * - Three pairs held at once
     - workload (3,531 cycles), stalls, regs, hist, lags, framing, bist,
       resets and vectors (22,128 cycles), not halfload, idle or tap
     - 14, 29
     - none differs
   * - Output back-pressure (out_tvalid high, out_tready low)
     - stalls (6,728 cycles), resets (2,171 cycles)
     - 14, 29
     - none differs
   * - A core reset while the register holds its other value
     - ``target`` high: the power-on reset of every run (start state all
       ones) and resets at 191,910 ns. ``b_read_pending`` high: the
       power-on reset of every run only.
     - 22, 103 (and 15 after the core reset at 16,456 ns in resets)
     - none differs
   * - A read in the cycle after a write to the same address
     - the histogram SRAMs in every run with pairs (59 in halfload to 706
       in hist), the slot SRAMs only in BIST (six for each in bist, two in
       resets)
     - 15, 103, and 14 and 100 during BIST
     - none differs

No bench test was added. No sequence of the bench carries a survivor to a
port, and none was found that would: each change stays in a register or
net whose value is replaced or masked before it is used.

Not run
-------

- The by-hand analyses of 14, 15, 29, 100 and 103 beyond 600 s of CPU.
- Other seeds and start states: every trace used the check's plusargs, seed
  1 and the all-ones start state. The traces show the twelve bench runs
  only and prove nothing over other inputs.
- The simulator of tools/README.rst, since the check's own Verilator run was
  the one to repeat.
- A probe like ``slot2_probe.py`` for the other survivors; their clients
  were judged from the listing of differing registers alone.
- The RTL names in the listings come from matching waveforms with an RTL
  run and were read as a guide. The registers named above were checked
  against the mutated netlist by hand.
