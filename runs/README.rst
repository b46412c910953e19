Runs
====

One row for each run that decided something. Timing is setup at the slow
corner in mode func, with 190 ps of uncertainty and 5% derates, before the
clock tree (ideal clocks, placement parasitics), except where a row says
otherwise. Overflow is from a first
global route after placement. Area is placed standard cells, macros apart.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (mm2)
     - Record
   * - s1
     - LANES 8
     - synthesis
     - -1.17 (estimate, ideal wires)
     -
     -
     -
     -
     - 1.23
     - lane_count.rst
   * - s2
     - LANES 12
     - synthesis
     - -1.03 (estimate, ideal wires)
     -
     -
     -
     -
     - 1.53
     - lane_count.rst
   * - p1
     - LANES 8
     - placement
     - not kept
     -
     - not run
     - 8,217
     - not run
     - not kept
     - p1_p2_floorplan.rst
   * - p2
     - LANES 8
     - placement, lane fence
     - -0.446
     -
     - not run
     - 31,408
     - not run
     - not kept
     - p1_p2_floorplan.rst
   * - p3
     - LANES 12
     - placement
     - -0.115
     - -1.246
     - not run
     - 128
     - not run
     - 1.722
     - p3_placement.rst
   * - r1
     - LANES 12
     - GDS
     - +0.022 (sign-off, all modes)
     - 0
     - +0.083 (sign-off, all modes)
     - 0
     - 67
     - 1.78
     - r1_route.rst
   * - r2 to r5
     - LANES 12, W = 2,980 um
     - GDS (r4 stopped in routing)
     - +0.337 (r5, flow's report after routing)
     -
     - +0.096 (r5, fast)
     - 25, 5, 38, 3
     - 0 (sign-off, r5)
     - 1.781 (r5, routed)
     - r2_r5_outline.rst
   * - f1
     - LANES 12, RTL freeze
     - full sign-off of r5
     - +0.083 (sign-off, all modes)
     - 0
     - +0.068 (sign-off, all modes)
     -
     - 0
     - 1.781
     - f1_signoff.rst
   * - o1
     - LANES 12, RTL freeze
     - own checks on r5
     -
     -
     -
     -
     -
     -
     - o1_own_checks.rst
   * - r6
     - LANES 12, RTL freeze
     - GDS, repair without rebuilt logic
     - +0.324 (flow's report after routing)
     -
     - +0.106 (fast)
     - 6
     - not reached (f2 stopped)
     - 1.776 (routed)
     - r6_f2_o2.rst
   * - f2
     - LANES 12, RTL freeze
     - full sign-off of r6, stopped after slack failed
     - -0.235 (sign-off, func and bist)
     - -0.349
     - met (sign-off)
     -
     - not reached
     - 1.776
     - r6_f2_o2.rst
   * - o2
     - LANES 12, RTL freeze
     - own checks on r6
     -
     -
     -
     -
     -
     -
     - r6_f2_o2.rst
   * - r7
     - LANES 12, RTL freeze
     - GDS, routed again from r6's tree
     - +0.237 (sign-off)
     - 0
     - +0.097 (sign-off)
     - 6 (r6's global route)
     - 0 (sign-off, f3)
     - 1.782 (routed)
     - r7_f3_o3.rst
   * - f3
     - LANES 12, RTL freeze
     - full sign-off of r7
     - +0.237 (sign-off, all modes)
     - 0
     - +0.097 (sign-off, all modes)
     -
     - 0 (sign-off, f3)
     - 1.782
     - r7_f3_o3.rst
   * - o3
     - LANES 12, RTL freeze
     - own checks on r7
     -
     -
     -
     -
     -
     -
     - r7_f3_o3.rst
   * - m1
     - LANES 12
     - mutants
     -
     -
     -
     -
     -
     -
     - m1_mutants.rst
   * - m2
     - LANES 12, RTL freeze
     - mutants, and a by-hand run of the set-aside analysis
     -
     -
     -
     -
     -
     -
     - m2_mutants.rst
   * - f4
     - LANES 12, RTL freeze
     - full sign-off of r7, mutants pending
     - +0.237 (sign-off, all modes)
     - 0
     - +0.097 (sign-off, all modes)
     -
     - 0 (sign-off, f4)
     - 1.782
     - f4_signoff.rst
   * - c1
     - LANES 12, RTL freeze
     - CI trial in a clean clone, checks side by side; mutants 25 of 30
     -
     -
     -
     -
     -
     -
     - m3_mutants.rst
   * - c2
     - LANES 12, RTL freeze
     - CI trial in a clean clone of 6e1bfb7, mutant check staged; every check passed in 1,445 s, mutants 26 of 30
     -
     -
     -
     -
     -
     -
     - m3_mutants.rst
   * - m3, m4
     - LANES 12, RTL freeze
     - mutants under version 1.6d (26 of 30, then 25 of 30 at patience 6), traces of the survivors
     -
     -
     -
     -
     -
     -
     - m3_mutants.rst
   * - f5
     - LANES 12, RTL freeze
     - full sign-off of r7 rebuilt, version 1.6d, mutants pending
     - +0.237 (sign-off, all modes)
     - 0
     - +0.097 (sign-off, all modes)
     -
     - 0 (sign-off, f5)
     - 1.782
     - f5_signoff.rst
   * - w1, w2
     - LANES 12, RTL freeze
     - power at full, half and idle load on the final netlist; bound on unknown activity
     -
     -
     -
     -
     -
     -
     - w1_power.rst
   * - h1
     - LANES 12, RTL freeze
     - hand-off views written, with manifest, and each read once
     - +0.338 (views, func)
     -
     - +0.049 (views, fast)
     -
     -
     -
     - h1_handoff.rst
   * - f6
     - LANES 12, RTL freeze
     - make signoff from a clean checkout of 7694e5b: every stage, views, own checks, full sign-off; SIGNOFF OPEN, mutants 25 of 30
     - +0.237 (sign-off, all modes)
     - 0
     - +0.097 (sign-off, all modes)
     -
     - 0 (sign-off, f6)
     - 1.782
     - v1_release.rst
   * - v1
     - LANES 12, RTL freeze
     - release 1.0: signoff run --release on the files of f6; SIGNOFF PASS, mutants 26 of 30
     - +0.237 (sign-off, all modes)
     - 0
     - +0.097 (sign-off, all modes)
     -
     - 0 (sign-off, v1)
     - 1.782
     - v1_release.rst
   * - e0a to e0i
     - release 1.1 patch, two and then three check stages
     - trials of the ECO on the routed 1.0 database, placement, clock and
       repair rules found one at a time
     - -5.5 to +0.063 (e0a to e0h); +0.030 (e0i, sign-off)
     -
     - -0.107 to +0.085 (sign-off, e0d to e0i)
     -
     - 0 (router)
     -
     - e0_trials.rst
   * - e1
     - release 1.1 patch at e1a4393
     - make eco-final: the ECO of trial e0i, GDS; 1,765 cells added, 627
       removed, 0 moved, 4,210 nets rerouted
     - +0.030 (sign-off, func and bist)
     - 0
     - +0.085 (sign-off, all modes)
     -
     - 0 (router)
     - 1.797
     - e1_eco.rst
   * - f7
     - release 1.1 patch at e1a4393
     - full sign-off of bmr_eco1 on layout e1, recorded; SIGNOFF OPEN, mutants 25 of 30
     - +0.030 (sign-off, func and bist)
     - 0
     - +0.085 (sign-off, all modes)
     -
     - 0 (sign-off, f7)
     - 1.797
     - f7_signoff.rst
   * - o5
     - release 1.1 patch at 5851abb
     - equivalence of the final netlist of e1 with the patched RTL in two
       chained proofs (synthesized netlist against RTL, final against
       synthesized netlist); both equal in 74 s
     -
     -
     -
     -
     -
     -
     - o5_equivalence.rst
   * - o6
     - release 1.1 patch at 5851abb
     - the direct proof of the final netlist of e1 against the patched RTL,
       8 threads, 4,800 s: undecided (1,183 points open), a miss
     -
     -
     -
     -
     -
     -
     - o5_equivalence.rst
   * - f8
     - release 1.0 and the 1.1 patch at 5851abb
     - make signoff of both releases from a clean checkout, 147 minutes;
       1.0 SIGNOFF PASS (mutants 26 of 30), 1.1 SIGNOFF OPEN (mutants 25
       of 30); both layouts rebuilt byte for byte
     - +0.237 (1.0), +0.030 (1.1) (sign-off)
     - 0
     - +0.097 (1.0), +0.085 (1.1) (sign-off)
     -
     - 0 (sign-off, f8)
     - 1.782, 1.797
     - f8_signoff.rst
   * - v2
     - release 1.1 patch at 5851abb
     - signoff run --release of bmr_eco1 on the files of f8; mutants 25 of
       30 (FAIL), stopped after that check
     -
     -
     -
     -
     -
     -
     - f8_signoff.rst
   * - c5
     - release 1.0 and the 1.1 patch at 8e3e4eb
     - CI trial in a clean clone with an empty HOME, ECO equivalence
       included; rc 0 in 2,351 s, mutants 25 of 30 in each copy (pending)
     -
     -
     -
     -
     -
     -
     - f8_signoff.rst
   * - m6, m7, m8
     - release 2.0 at 54bbb1d (m8 at 38154ed)
     - mutant check of the 2.0 RTL alone on the machine, traces of every
       survivor; 26 of 30 (m6), then 25 of 30 (m7, m8) when the analysis of
       mutant 22 was cut off at its limit
     -
     -
     -
     -
     -
     -
     - m6_mutants.rst
   * - t1 to t5
     - release 2.0 at 54bbb1d
     - routed trials of spare and decap insertion (flow's report); decaps
       before detailed routing undid every repair round (t2, t3)
     - +0.061 to +0.400 (flow, routed)
     -
     - +0.098 to +0.107 (flow, routed)
     - 1 or 2 (after repair)
     -
     -
     - r8_layout.rst
   * - r8
     - release 2.0 at 54bbb1d, flow at 61eec9b
     - GDS; 63 spare clusters, 2,098.6 pF of decaps after the repair and
       before a last detailed routing pass
     - +0.318 (sign-off, f9)
     - 0
     - +0.092 (sign-off, f9, fast)
     - 1 (after repair)
     - 0 (sign-off, f9)
     - 1.815 (sign-off's cell area, f9)
     - r8_layout.rst
   * - r11
     - releases 1.0 and 1.1 at 5851abb
     - make release-1.1 in the working checkout: 1.0 rebuilt (final DEF
       c1d82825f3a4) and signed OPEN on the mutant row (25 of 30, record
       26 of 26), own checks of both releases passed; stopped by hand in
       the sign-off of 1.1
     - +0.237 (1.0, sign-off)
     - 0
     - +0.097 (1.0, sign-off)
     -
     - 0 (sign-off, 1.0)
     - 1.782
     - README, section Release 1.1
   * - g1
     - release 2.0 at 90a1873
     - global route of layout r8 with 100 congestion iterations in place of
       30; the router stopped at its 20th with the same 1 track
     -
     -
     -
     - 1 (after its 20th iteration)
     -
     -
     - r8_layout.rst
   * - c6
     - release 2.0 at 61eec9b
     - CI trial in a clean clone with an empty HOME; stopped after 20
       minutes at the check of the placed estimate (-0.053 ns on a lane
       path), later checks not reached
     - -0.053 (placed estimate)
     - -0.152
     -
     -
     -
     -
     - f10_release_2.0.rst
   * - c7
     - release 2.0 at c0b3399
     - CI trial stopped unfinished by hand at the end of a session; no
       result
     -
     -
     -
     -
     -
     -
     - f10_release_2.0.rst
   * - f9
     - release 2.0, layout r8 of 61eec9b, figures recorded in c0b3399
     - full sign-off, recorded (signoff.csv); SIGNOFF OPEN on the mutant
       row alone (25 of 30), 42 minutes
     - +0.318 (sign-off, func and bist)
     - 0
     - +0.092 (sign-off, fast)
     -
     - 0 (sign-off, f9)
     - 1.815
     - f10_release_2.0.rst
   * - h3
     - release 2.0 at 61eec9b, layout r8
     - hand-off views with the spare list and the shift-mode Liberty
       written and each read once; view comparison passed
     -
     -
     -
     -
     -
     -
     - f10_release_2.0.rst
   * - f10
     - release 2.0 at 90a1873
     - make signoff from a clean checkout: layout r8 rebuilt (final DEF
       equal), views written and read, every own check passed, full
       sign-off SIGNOFF OPEN on the mutant row alone (25 of 30), record
       check 26 of 26; 94 minutes, exit 0
     - +0.318 (sign-off, func and bist)
     - 0
     - +0.092 (sign-off, fast)
     -
     - 0 (sign-off, f10)
     - 1.815
     - f10_release_2.0.rst
   * - c8
     - release 2.0 at 36b5619
     - CI trial in a fresh clone with an empty HOME; every check passed,
       rc 0 in 2,014 s, mutants 25 of 30 (pending)
     -
     -
     -
     -
     -
     -
     - f10_release_2.0.rst
   * - h4
     - release 2.0 at c6f7e23, layout r8
     - hand-off views with the latency of the register port and reset checks
       taken from an ideal-clock model; comparison of every row passed (34
       rows), the 2.0 views failed it
     -
     -
     -
     -
     -
     -
     - integration manual
   * - b1
     - release 2.0 at c6f7e23
     - make base in a work tree: tools, kit and THREADS as f10, final DEF
       equal to f10's (9 minutes); GDS digest equal on 38 layers
     -
     -
     -
     -
     -
     -
     - f11_release_2.1.rst
   * - t1
     - release 2.1 ECO on b1
     - trial ECO, layout e2: 14 spares, 34 nets routed, 0 router and
       antenna violations; timed at both corners before the goals
     - +0.318 (sign-off slack)
     - 0
     - +0.092; flag D +0.219
     -
     - 0
     -
     - t21_eco_trial.rst
   * - f11
     - release 2.1 at 6b0d8ad, layout e2
     - full sign-off with --record: SIGNOFF OPEN on the mutant row alone
       (25 of 30); frozen 11 of 11, 35 nets rerouted; 47 minutes
     - +0.318 (func and bist)
     - 0
     - +0.092 (fast)
     -
     - 0
     - 1.815
     - f11_release_2.1.rst
   * - o6
     - release 2.1, layout e2
     - own checks in the working checkout: all passed but the own final
       equivalence, undecided after its hour
     -
     -
     -
     -
     -
     -
     - f11_release_2.1.rst
   * - h5
     - release 2.1, layout e2
     - hand-off views written and read; comparison passed in func and
       shift (34 rows each)
     -
     -
     -
     -
     -
     -
     - f11_release_2.1.rst
   * - c9
     - release 2.1 at c7706d3
     - CI trial in a fresh clone with an empty HOME beside run f12: base
       rebuilt, ECO made, every check passed, rc 0 in 2,376 s; mutants 25
       of 30 (pending)
     -
     -
     -
     -
     -
     -
     - f11_release_2.1.rst
   * - f12
     - release 2.1 at c7706d3
     - make signoff from a clean checkout: base, ECO, hand-off and own
       checks passed; stopped in the sign-off, which found no synthesized
       netlist
     -
     -
     -
     -
     -
     -
     - f11_release_2.1.rst
   * - f13
     - release 2.1 at dd8903d
     - make -j3 signoff from a clean checkout: base and ECO rebuilt (final
       DEFs equal), views written and read, every own check passed, full
       sign-off SIGNOFF OPEN on the mutant row alone, record 26 of 26;
       69 minutes, exit 0
     - +0.318 (sign-off)
     - 0
     - +0.092 (fast)
     -
     - 0
     - 1.815
     - f11_release_2.1.rst
   * - r9
     - release 2.2 at f3b6dfd
     - GDS, laid out anew with the flow of release 2.0; 2 tracks of
       overflow before detailed routing, 0 router violations
     - -0.004 (placed estimate)
     - -0.004
     - +0.104 (stage report, fast)
     - 0 (first pass)
     - 0
     - 1.808 (sign-off's cell area, f14)
     - f14_release_2.2.rst
   * - q1
     - release 2.2, layout r9
     - sign-off slack and electrical checks (called s1 in the message of
       commit 468a293)
     - +0.296 (sign-off, func and bist)
     - 0
     - +0.088 (sign-off, fast)
     -
     -
     -
     - f14_release_2.2.rst
   * - o7
     - release 2.2, layout r9
     - own checks in the working checkout, final netlist proven equal to
       the RTL; all passed
     -
     -
     -
     -
     -
     -
     - f14_release_2.2.rst
   * - f14
     - release 2.2 at 0210f2e, layout r9
     - full sign-off with --record: SIGNOFF PASS (29 passed), mutants 26 of
       30; 28 minutes
     - +0.296 (func and bist)
     - 0
     - +0.088 (fast)
     -
     - 0 (sign-off, f14)
     - 1.808
     - f14_release_2.2.rst
   * - h6
     - release 2.2, layout r9
     - hand-off views written and read; comparison passed in func and
       shift (34 rows each); IR map 0.893% at 1.25 times full load
     -
     -
     -
     -
     -
     -
     - f14_release_2.2.rst
   * - c10
     - release 2.2 at 302fd2d
     - CI trial in a fresh clone with an empty HOME beside run f14: layout
       rebuilt, placed and final netlists proven equal to the RTL, every
       check passed, rc 0 in 1,637 s; mutants 26 of 30
     -
     -
     -
     -
     -
     -
     - f14_release_2.2.rst
   * - f15
     - release 2.2 at 27fde75
     - make -j3 signoff from a clean checkout: layout r9 rebuilt (final DEF
       equal), views written and read, every own check passed, full
       sign-off SIGNOFF PASS, record 26 of 26; 37 minutes, exit 0
     - +0.296 (sign-off)
     - 0
     - +0.088 (fast)
     -
     - 0
     - 1.808
     - f14_release_2.2.rst

Pictures of run p3: placement.png (the placed design), placement_density.png
and lane_band_density.png (placement density over the whole L and over the
lane band).

Pictures of layout r8 (release 2.0), drawn by run f10 and equal byte for
byte to those drawn from the working checkout's build of r8: layout.png and
layout_small.png (the routed block), congestion.png (a global route of its
tree's database by OpenROAD with the flow's layer settings) and
ir_map_r8.png (static drop at 1.25 times full load, from the IR check of
run f10). The pictures of release 1.0 under the same names are in commit
7694e5b.

Pictures of run r7 (until commit 7694e5b under the names above; ir_map.png
stays): layout.png and layout_small.png (the routed block),
congestion.png (a global route of its tree's database, which r7 shares
with r6, by OpenROAD with the flow's layer settings) and ir_map.png (static drop at 1.25 times full load,
from the IR check of run f5, record w1). Run f6 rebuilt the layout from a
clean checkout and drew the same pictures and IR map, byte for byte, and
so did run f8, with the ECO picture eco_changes.png. ir_map_eco1.png is the
IR map of release 1.1 at 1.25 times full load from run f8.
signoff.csv holds the figures of runs f3, f4 and f5, which were equal,
written by ``signoff run --record``; runs f6 and v1 found every figure
equal to it (their record check, 26 of 26).


Pictures of layout e2 (release 2.1), drawn in the working checkout on
2026-12-24: layout_e2.png (the routed block, which looks as layout r8),
spares_e2.png (scripts/spare_picture.py: decap density by 20 um tile in
green, macros in blue, spare clusters in yellow, the three that release 2.1
used in red, the changed nets' wires in magenta) and ir_map_e2.png (static
drop at 1.25 times full load, from the IR check of run f11). runs/signoff.csv
now holds the figures of run f11.

Pictures of layout r9 (release 2.2), drawn in the working checkout on
2026-12-25: layout_r9.png and layout_small_r9.png (the routed block),
congestion_r9.png (a global route of its tree's database by OpenROAD with
the flow's layer settings) and ir_map_r9.png (static drop at 1.25 times
full load, from the IR check of run f14). runs/signoff.csv now holds the
figures of run f14.
