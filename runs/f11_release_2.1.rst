Release 2.1: runs b1, o6, h5, f11 and f12
=========================================

All runs are of the release 2.1 ECO, layout e2, on 2026-12-24 and 25 with
the sign-off's version 1.6d and THREADS 4. The ECO of every run below is
that of trial t1 (runs/t21_eco_trial.rst): the change list, the mapping
script and the router script did not change after it, and the final DEF of
layout e2 is ``6d5e0ffd67af233b...`` in the working checkout.

Run b1: the base
----------------

``make base`` made a work tree of commit c6f7e23 under build/releases/,
found the synthesis and router versions, the kit digest and THREADS equal
to run f10's, and built release 2.0 from synthesis to the GDS in 8 minutes
54 seconds. Its final DEF has f10's checksum, ``a002025a3854ba33...``. Given
THREADS 2, the same target stopped before building, with ``BASE FAIL:
THREADS is 2, and the base is built with 4``. The digest of the rebuilt
GDS equals the record of f10's GDS on all 38 layers (``make
base-gds-check``).

Run f11: the recorded sign-off
------------------------------

``signoff run signoff/bmr.toml --record`` at commit 6b0d8ad, 47 minutes,
from 22:42 UTC, with the own checks of run o6 and the hand-off of run h5
beside it for part of the time:

::

   PASS  frozen       11 of 11 items passed, 1466 s
   PASS  equiv        6 of 6 items passed, 685 s
   PASS  rtl          7 of 7 items passed, 2283 s
   OPEN  mutants      1 of 2 items passed, 361 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN bmr (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run f9)
     - Release 2.1 (run f11)
   * - setup, slow corner, func and bist
     - +0.318 ns
     - +0.318 ns (0.317649)
   * - hold, fast corner
     - +0.092 ns
     - +0.092 ns (0.091679)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 40)
     -
     - 35
   * - synthesized cells
     - 120,163
     - 120,059
   * - power, typical corner
     - 66.4 mW
     - 66.42 mW
   * - static IR drop
     - 0.719%
     - 0.719%
   * - mutants caught
     - 25 of 30
     - 25 of 30 (18 of 20 in control)

The mutant check drew 31 mutants over every module, proved one equivalent
and caught 25 of the other 30, among them mutant 21 in the new output-held
term. The survivors are those of release 2.0 under new numbers (5, 14, 15,
23 and 29), and 23 drops the reset of u_phase_hist.target, whose set-aside
analysis its CPU limit cut off, as the pending row records. The record
check wrote 24 figures to runs/signoff.csv.

The IR results of f11 gave 0.899% (VDD, 10.79 mV) and 0.764% (VSS) at
1.25 times full load, worst at (1701.6, 1435.9) um (runs/ir_map_e2.png),
and the tap current script 55.31 mA on each net, 0.9994 and 0.9993 times
the current of the reported power, with the same tap currents as layout r8.

Run o6: the own checks in the working checkout
----------------------------------------------

On layout e2 in the working checkout, from 22:00 to 23:40 UTC: final
checks (x check, scan shift, scan capture with out_tready 0 and 1, BIST,
IDCODE 0x4B3E1001, the regs run with every flag case, the memory fault
runs on the RTL and the netlist), gating (97.21%), pin check, utilization
(62.80%), supply taps, clock check (clk skew 0.188 ns slow and 0.085 ns
fast, latest flop 2.033 ns, SRAM lead 0.370 to 0.483 ns), power ratios
(idle 10.2%, half load 53.6%), reset hold (12 runs), spare distance (8,729
registers within 210 um of the remaining spares), the wire check, the
endpoint check and the mask XOR (18 layers compared, every XOR empty). All
passed. The final equivalence against the RTL with the register map and
the hints of the 2.0 synthesis ended undecided after its hour, with 1,184
compare points open; the same check with the hints of the 2.1 synthesis
was stopped after 15 minutes, and the register-paired check against the
2.1 synthesized netlist could not pair the 125 unused spare flops and the
clock gates (exit 2). The same check with a map that names the other spare
flop of the cluster (spare_00_sdfrbp_1_a2) as the flag ended undecided too,
after its budget of 1,500 s, so the own check has not been seen to tell a
right map from a wrong one. These stay open; the sign-off's equiv and rtl
checks passed on the same netlist.

Run h5: the hand-off
--------------------

``make handoff handoff-read`` in the working checkout on layout e2, 11
minutes: every view of release 2.0 written again, the spare list with the
column ``used``, and each view read once. The view comparison passed in
func and in shift, 34 rows each, largest optimism 0.001 ns and largest
pessimism 0.037 ns (tdi and tms hold). Clock-to-output of the stream
outputs: 2.549 to 4.086 ns slow, 1.114 to 1.751 ns fast, as in release 2.0.

CI trial c9
-----------

A fresh clone of commit c7706d3 in /var/cache, run as CI runs it
(``env -i`` with PATH alone and an empty HOME, ``.ci/run``), from 00:25 UTC
on 2026-12-25 beside run f12. It rebuilt the base (final DEF as f10's), made
the ECO, and every target passed: the bench check ended ``SIGNOFF PARTIAL
... open: mutants`` (25 of 30, pending), the layout check ``SIGNOFF PARTIAL
bmr (not signed off): 7 passed``, and among the own checks the endpoint
check, the wire check, the GDS digest, the mask XOR, the scan capture and
the reset hold passed. It ended with rc 0 after 2,376 s (40 minutes).

Run f12: make signoff from a clean checkout, stopped
----------------------------------------------------

``make signoff`` in a fresh clone of commit c7706d3 under /var/cache, THREADS
4, from 00:25 UTC on 2026-12-25 beside CI trial c9. It rebuilt the base
(final DEF as f10's) and the ECO, whose final DEF ``6d5e0ffd67af233b...``
equals that of layout e2 in the working checkout (at 00:36), wrote and read
the hand-off (view comparison passed in func and shift), and passed every
own check that run o6 passed: scan shift and capture, the clock check at
both corners, utilization, power ratios, reset hold, pins, spare distance,
endpoints, wires, the GDS digest and the mask XOR. Its sign-off, started at
about 01:15, failed its size and equiv checks at once
(``error run: files.synth: there is no file build/bmr/synth.v``), because
no prerequisite of make signoff built the synthesized netlist once the head
stopped laying out its own netlist; CI built it for its gating check. The
run was stopped by hand at 01:22. Commit dd8903d makes make signoff build
it, and run f13 repeats make signoff from a clean checkout of that commit.

Run f13: make signoff from a clean checkout
-------------------------------------------

``make -j3 signoff`` in a fresh clone of commit dd8903d under /var/cache,
THREADS 4, from 01:22 UTC on 2026-12-25, alone on the machine: 4,132 s (69
minutes), exit 0. It rebuilt the base (final DEF as f10's, at 01:31) and the
ECO (final DEF ``6d5e0ffd67af233b...``, equal to layout e2 of runs f11 and
f12), wrote and read the hand-off (view comparison passed in func and shift,
34 rows each), passed every own check of make signoff, and its sign-off
ended

::

   OPEN  mutants      1 of 2 items passed, 350 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN bmr (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

with 25 of 30 mutants caught as in f11, and every recorded figure equal to
those of f11. The IR map on its results read 0.899% at 1.25 times full
load. The lock is not applicable in a clone outside the working checkout's
folder, as in every clean-checkout run before.
