# bmr: bulk-motion registration block

`bmr` aligns each A-line of a repeated OCT B-scan to the same A-line of the
previous repeat, ahead of the angiography stage. It correlates the current
and reference A-lines over 24 lags with 12 lag lanes, fits a parabola to the
correlation peak, interpolates the reference by the measured shift, finds the
bulk phase from a magnitude-weighted 256-bin phase histogram and rotates the
current A-line by it. It is one flat block in IHP SG13G2 with 16 SRAM macros,
clocked at 160 MHz at the slow corner (1.08 V, 125 C), on an L-shaped outline
around the FFT engine.

The head of the repository builds release 2.2: the function of release 2.1
with the register port's handshake kept through a core reset, so that a
request already carried out is not carried out again after rst_n, and the
version words VERSION 0x424D0202 and IDCODE 0x5B3E1001. It is laid out anew
from synthesis by the flow of release 2.0 (layout r9), and its full
sign-off is run f14 (section Release 2.2). Release 2.1 (commit 40311ef), a
metal-only ECO on 14 spare cells of release 2.0, ended in `SIGNOFF OPEN` on
the mutant row alone (run f11). Release 2.0 (commit c6f7e23) ended open on
the same row, a fault of the sign-off's fixed time limit (runs f9 and f10).
Release 1.0 (commit 7694e5b) ended in `SIGNOFF PASS` (run v1). Release 1.1
(commit 5851abb) ended open on the same row as 2.0 (run f8).

![routed block, layout r9](runs/layout_small_r9.png)

## Release 2.2

Release 2.2 is the head. It keeps the register port's handshake through a
core reset. In release 2.1 a core reset while the master still held reg_req
after reg_ack cleared the clk side's acknowledge and request synchronizer,
so reg_ack fell with reg_req high and the held request was taken as new
after the release and carried out with whatever address and data the
master then drove. Both now stay out of rst_n (commit f3b6dfd), and the
resets bench run checks the case at each of the first ten reg_clk edges of
a transfer, failing on the RTL of release 2.1. VERSION reads 0x424D0202
and the identification register 0x5B3E1001. The documents give the rules
of both resets for the register port, and the rules that follow from the
RTL for the BIST start's TCK cycles, STATUS bits 0 and 4, slower clocks
and the BIST admission, merge and run length.

The change is to flops of the clk side, so release 2.2 is laid out anew
from synthesis by the flow and floorplan of release 2.0 (layout r9), with
the same outline, pins, supply taps, top straps, spare clusters and decaps,
rather than changed on spares. Its final netlist is proven equal to the RTL
in CI. The ECO targets and scripts of release 2.1 stay in the tree, unread
by the Makefile, and run at commit 40311ef (section Release 2.1).

### Targets and results of release 2.2

Release 2.2, layout r9 (final DEF 1670ba58dbca...), signed by run f14
(`signoff run signoff/bmr.toml --record` at commit 0210f2e, version 1.6d,
28 minutes): `SIGNOFF PASS bmr: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`. Run f15 rebuilt it from a clean checkout
of commit 27fde75 with `make signoff` and signed it again with the same
verdict and every recorded figure equal. The own checks are those of run o7 on
the same layout and the hand-off that of run h6 (runs/f14_release_2.2.rst).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, func and bist, slow corner with OCV | 0 ns at 6.25 ns | +0.296 ns (+13.60 ns at 40 ns in capture and shift) | sign-off, f14 |
| Hold, every mode and corner | 0 ns | +0.088 ns (fast corner) | sign-off, f14 |
| Pair interval and latency | 912 and 1,194 cycles | 632 and 981 cycles | bench, f14 |
| Cells | about 110,000 (ceiling 220,000) | 120,055 synthesized, 137,396 placed and routed without fill and decaps | sign-off size and placement, f14 |
| Utilization over the L | 62% | 62.66% | utilization check, o7 |
| Die (bounding box) | 5,553,000 to 5,553,100 um2 | 5,553,051 um2, as release 1.0 | sign-off goals, f14 |
| Pins, supply taps, straps | those of release 1.0 | 351 pins with 480 shapes and 131 straps equal | pin check, o7 |
| Static IR drop; 1.25 times full load | 1.6%; 2% | 0.715% (8.58 mV); 0.893% (VDD, 10.72 mV), 0.756% (VSS) (runs/ir_map_r9.png) | sign-off ir, f14; IR map, h6 |
| Full-load power | | 66.07 mW at the typical corner | sign-off power, f14 |
| Idle and half-load power | under 15% and 60% of full load | 10.2% and 53.5% (6.81 and 35.80 of 66.86 mW) | power check, o7 |
| Gated flops | 90% | 97.20% (8,608 of 8,856 flops of the placed netlist, spare flops included; 98.60% of the synthesized netlist's 8,730) | gating check, c10 |
| Scan | every chain shifts; the flag's position captures | 16 chains, 8,803 flops, 580 to 592 a clk chain and 37 on reg_clk; chain 2 position 469 reads 1 and 0 for out_tready 0 and 1 | scan shift and capture, o7 |
| Spare clusters | every register within 210 um | 63 clusters, 1,260 cells; 8,730 registers within 210 um | spare check, o7 |
| Decaps | 2,100 pF | 2,101.5 pF (63,669 cells), 883.2 pF in the lane band and read-register strips | layout r9 |
| Registers, BIST, faults, IDCODE on the final netlist | pass | pass; VERSION 0x424D0202, IDCODE 0x5B3E1001 | own checks, o7 |
| Equivalence | final netlist equal to the RTL | proven by the own check (38 s) and by the sign-off's equiv (6 of 6) and rtl (7 of 7) | o7, c10, f14 |
| Coverage | 90% | lines 100%, branches 99.2% | sign-off, f14 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 18 of 20 | sign-off, f14 and c10 |
| DRC, LVS, routing, antennas | clean | clean, 0 router violations, LVS 11 of 11 | sign-off, f14 |
| Clock tree, clk | skew 0.40 ns, latest flop 2.5 ns, SRAM lead 0.2 to 0.6 ns | 0.236 ns, 2.240 ns, 0.357 to 0.531 ns slow (fast: 0.092 ns, 0.983 ns, 0.153 to 0.217 ns) | clock check, o7 |
| Hand-off views | every view of 2.1, each read once, within +0.020/-0.100 ns of the block | written and read; view comparison passed, 34 rows in func and in shift | make handoff handoff-read, h6 |

Open for release 2.2:

| Item | Figure | Runs |
|---|---|---|
| signoff/pending `bmr:mutants` ('tool:') | kept for a run in which the set-aside analysis of the mutant on u_phase_hist.target is cut off by the check's fixed limit (25 of 30 then, as in f11); f14 and c10 proved it within the limit | f14, c10, f11 |
| signoff/pending `place_setup_slack` | the placed estimate is -0.004 ns on one lane path with ideal clocks; +0.296 ns at sign-off | o7 |
| global route | no overflow at the first pass; 2 tracks of overflow in the routes taken into detailed routing after the repair's rerouting, resolved by the detailed router (0 violations) | r9 |
| decoupling | the one-cycle droop allowance is not met by what fits; no dynamic drop analysis was run | r8; r9 places the same 2,100 pF |
| mutant traces | seed 1 and the all-ones start of the 2.0 RTL only; not repeated on 2.1 or 2.2 | m6 |
| idle power | the testbench drives random data while tvalid is low (measured on release 1.0) | w1 |

## Release 2.1

Release 2.1 is commit 40311ef, the head at its landing, and `make
release-2.1` builds and signs it in a work tree of that commit. The ECO
targets (scripts/eco.mk) and scripts named in this section are still in the
tree, but the head's Makefile no longer reads them. Run f11 signed commit 6b0d8ad
(`SIGNOFF OPEN bmr (not signed off): 29 passed; open: mutants`), run f13
rebuilt and signed commit dd8903d from a clean checkout with the same
verdict and every recorded figure equal, and the commits after dd8903d
change records and docs only.

Release 2.1 adds ERROR bit 2 (output held), which is set in each clk cycle
in which out_tvalid is high and out_tready is low at the ports, is cleared
by writing 1, keeps a new event over a clear in the same cycle and resets
to 0, and the version words VERSION 0x424D0201 and IDCODE 0x4B3E1001.
Software could not tell from the registers of 2.0 whether the angiography
stage ever held the output stream off, which fills the slots and then holds
off the FFT engine. rtl/ and tb/ at commit 40311ef are those of 2.1 (commit
7c1ea84 gives the reason); the regs bench run checks every case of the flag
and the version words, on the RTL and on the final netlist.

The layout is release 2.0's, changed in metal alone. `make base` rebuilds
release 2.0 in a work tree of commit c6f7e23 under build/releases/, after
checking the synthesis and router versions (tools/base_versions.txt), the
kit's digest (base/kit.sha256) and THREADS 4 against run f10, and stops
unless the final DEF has f10's checksum. The change list eco/output_held.txt
was worked out from the RTL difference: the flag on spare flop
spare_00_sdfrbp_1_a1, whose D alone is rewired, with its next state from
the egress unit's buffered load enable (a 2.0 net that meets hold); the new
terms of the ERROR and VERSION read bits after the old gates' outputs; and
the IDCODE capture of bits 28 to 30. scripts/eco_map.py checks it against
the base netlist and spare list and writes the connection changes, the
register map and the spare list with a column `used`; flow/eco_metal.tcl
connects the spares in the router with every other net held and routes the
changed nets (scripts/eco.mk). Trial t1 timed the mapping at both corners
before the goals were fixed (runs/t21_eco_trial.rst), and the ECO of the
recorded runs is the same (final DEF 6d5e0ffd67af...).

| ECO figure | Goal | Result |
|---|---|---|
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (frozen check) |
| spares used | | 14 of 1,260 (1 flop, 13 gates) in spare_00, spare_11 and spare_47 |
| nets rerouted | at most 40 (trial t1: 35, and 5 for patches) | 35: the 34 nets whose pins changed and one held net patched at a pin access |
| layers changed | Metal1 to Metal5 and Via1 to Via4 only | the 9 drawing layers of Metal1 to Metal5 and Via1 to Via4; XOR with the rebuilt 2.0 GDS empty on the other 18 layers |
| ports, pins, pin order, outline, placement, base layers, clock tree, TopVia1 to TopMetal2 | unchanged | unchanged (frozen check) |

### Targets and results of release 2.1

Release 2.1, layout e2 (final DEF 6d5e0ffd67af...), signed by run f11
(`signoff run signoff/bmr.toml --record` at commit 6b0d8ad, version 1.6d,
47 minutes): `SIGNOFF OPEN bmr (not signed off): 29 passed; open: mutants`.
The own checks named are those of the working checkout on the same layout
(runs o6 and h5) unless a row names run f13.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, func and bist, slow corner | 0 ns; 2.1 no less than +0.237 ns | +0.318 ns (+13.91 ns at 40 ns in capture and shift) | sign-off, run f11 |
| Hold, every mode, fast corner | 0 ns; 2.1 no less than +0.05 ns | +0.092 ns; the flag's D +0.219 ns in every mode (trial t1) | sign-off, runs f11 and t1 |
| Slack lost by a 2.0 endpoint | reported | 0.454 ns of setup at u_tap.dr[29] (49.1 ns left); under 1 ns of slack, 0.039 ns setup (u_egress.free[3]) and 0.109 ns hold (u_reg_port.rdata_hold[2], +0.325 ns left) | endpoint check, o6 |
| Frozen check and goals | cells added, removed, moved, resized 0; nets rerouted at most 40 | 0, 0, 0, 0; 35 | sign-off frozen and goals, f11 |
| Mask XOR with the rebuilt 2.0 GDS | empty on every layer but Metal1 to Metal5, Via1 to Via4 | empty on all 18 other layers | mask XOR, o6 |
| Rebuilt 2.0 base | f10's final DEF and GDS | DEF a002025a3854... equal; GDS digest equal on 38 layers | make base and base-gds-check, b1 and o6 |
| New wires | out of the lane band and the read-register strips | none in the lane band; 7 TAP nets hop 3.8 to 24.4 um into the strip under current macro 1, where the TAP registers lie | wire check, o6 |
| Pair interval and latency | 912 and 1,194 cycles | 632 and 981 cycles | bench, f11 |
| Cells | about 110,000 | 120,059 synthesized (2.1 RTL), 138,071 placed as in 2.0 | sign-off size and placement, f11 |
| Utilization over the L | 62% | 62.80%, as 2.0 | utilization check, o6 |
| Pins, supply taps, straps | those of release 1.0 | 351 pins, 480 shapes, 131 straps equal | pin check, o6 |
| Static IR drop; 1.25 times full load | 1.6%; 2% | 0.719%; 0.899% (VDD), 0.764% (VSS) (runs/ir_map_e2.png) | sign-off ir, f11; IR map on f11's results |
| Full-load power | | 66.42 mW (clock 15.2, SRAMs 5.9, leakage 0.07), as 2.0 | sign-off power, f11 |
| Idle and half-load power | under 15% and 60% | 10.2% and 53.6% | power check, o6 |
| Gated flops | 90% | 97.21% (8,608 of 8,855 with the spare flops) | gating check, o6 |
| Scan | every chain shifts; the flag's position captures | 16 chains, 8,802 flops, 37 to 590 a chain; chain 2 position 32 reads 1 and 0 for out_tready 0 and 1 | scan shift and capture, o6 |
| Registers, BIST, faults, IDCODE on the final netlist | pass | every flag case and VERSION 0x424D0201; BIST with bridges and stuck bits found; IDCODE 0x4B3E1001 | own checks, o6 |
| Equivalence | final netlist equal to the 2.1 synthesis and RTL | sign-off equiv 6 of 6 and rtl 7 of 7 passed; the own check against the RTL with the register map ended undecided after 3,600 s (open) | sign-off f11; own check o6 |
| Coverage | 90% | lines 100%, branches 99.2% | sign-off, f11 |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (pending with 'tool:'), 18 of 20 | sign-off, f11 |
| DRC, LVS, routing, antennas | clean | clean | sign-off, f11 |
| Clock tree, clk | skew 0.40 ns, latest flop 2.5 ns | 0.188 ns, 2.033 ns slow; 0.085 ns fast | clock check, o6 |
| Hand-off views | every view of 2.0, each read once, within +0.020/-0.100 ns of the block | written and read; view comparison passed, 34 rows in func and in shift | make handoff handoff-read, h5 |

Open for release 2.1:

| Item | Figure | Runs |
|---|---|---|
| signoff/pending `bmr:mutants` ('tool:') | 25 of 30 where 26 are needed; the mutant that drops the reset of u_phase_hist.target (23 on the 2.1 RTL) is cut off by the set-aside analysis's fixed CPU limit of 15 s | f11, f13 |
| own equivalence of the final netlist | against the 2.1 RTL with the register map: undecided after 3,600 s (1,184 points open); against the 2.1 synthesized netlist, registers paired: the unused spare flops and the clock gates find no partner (exit 2). A wrong map (the cluster's other flop) also ended undecided (1,500 s), so the own check has not been seen to fail on a wrong map. Neither runs in CI or make signoff; the sign-off's equiv and rtl checks pass | o6, f11 |
| a held net patched | the router patched the wire of u_reg_port._107_ at one pin access beside the new wires, although that net was held (35 nets rerouted where 34 had pins changed) | t1, f11 |
| new wire in a read-register strip | 7 TAP nets hop 3.8 to 24.4 um into the strip under current macro 1, where the TAP's registers dr[28] to dr[30] lie; none crosses a strip or the lane band | o6 |
| global route of the base | 1 track of overflow at one gcell edge at the mouth of a current-row channel (release 2.0, r8); the ECO routed only its own nets | r8 |
| decoupling | the one-cycle droop allowance is not met by what fits; no dynamic drop analysis was run | r8 |
| mutant traces | seed 1 and the all-ones start of the 2.0 RTL only; not repeated on 2.1 | m6 |
| idle power | the testbench drives random data while tvalid is low (measured on release 1.0) | w1 |

Fixed with release 2.1 at their cause: the Liberty views, whose register
port inputs and resets read up to 1.80 ns optimistic because the model
writer took the capture clock's latency off checks that the block bounds
with -ignore_clock_latency (the views now take those arcs from a model with
ideal clocks, and the comparison judges every row: +0.020/-0.100 ns, run
h4 on release 2.0's database and h5 on e2); and the tap current script,
whose count missed a via stack inside the box of one VDD tap (layout r8 now
0.9994 and 0.9993, runs/f10 results and f11).

## Targets and results of release 2.0

Release 2.0, layout r8 at commit 61eec9b, signed by run f9 (`signoff run
signoff/bmr.toml --record`, version 1.6d, 42 minutes) and again by run f10
(`make signoff` from a clean checkout of commit 90a1873), unless a row names
another run. Run f10 rebuilt the final DEF byte for byte.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode, slow corner with OCV | 0 ns at 6.25 ns; 2.0 no less than 1.0's +0.237 ns | +0.318 ns (func and bist; +13.91 ns at 40 ns in capture and shift) | sign-off, run f9 |
| Hold, every mode, all corners | 0 ns; 2.0 no less than +0.05 ns at the fast corner | +0.092 ns (fast corner) | sign-off, run f9 |
| Pair interval, inputs always ready | 912 cycles at 2 passes | 632 cycles | bench run workload, run f9 |
| Latency, last input to first output beat | 1,194 cycles at 2 passes | 981 cycles | bench run workload, run f9 |
| Cells | about 110,000 (ceiling 220,000) | 120,163 synthesized (spares are not synthesized), 138,071 placed and routed without fill and decaps | sign-off size and placement, run f9 |
| Utilization over the L | 62% at RTL freeze | 62.80% (cells and SRAMs over the L's core) | utilization check, run r8 |
| Die (bounding box) | 5,553,000 to 5,553,100 um2 | 2,979.84 x 1,863.54 um, 5,553,051 um2, as release 1.0 | sign-off goal die_area_um2, run f9 |
| Pins, supply taps, straps | those of release 1.0 | 351 pins with 480 shapes and 131 straps equal | pin check, run r8 |
| Static IR drop | 1.6% at full load | 0.719% (8.63 mV) | sign-off ir, run f9 |
| IR drop at 1.25 times full load | 2% | 0.899% (VDD, 10.79 mV), 0.764% (VSS) (runs/ir_map_r8.png) | IR map, run f10 |
| Full-load power | | 66.4 mW (clock 15.2, SRAMs 5.9, leakage 0.07) at the typical corner, decaps included | sign-off power, run f9 |
| Idle and half-load power | under 15% and 60% of full load | 10.2% and 53.6% (6.88 and 36.01 of 67.17 mW, decap leakage included) | power check, run f10 |
| Gated flops | 90%; about 97.4% expected with the spares | 97.21% (8,608 of 8,855 with the 126 spare flops; 98.61% of 8,729 without) | gating check, by hand on the final netlist of r8 (record f10) |
| Scan chains | every chain shifts | 15 chains on clk of 577 to 590 flops, one on reg_clk of 37, spares included | scan shift on the final netlist, run f10 |
| Spare clusters | every register within 210 um | 63 clusters, 1,260 cells, 126 spare flops; farthest register 195.2 um | spare check, run r8 |
| Decaps | 2,100 pF (specification, Decoupling) | 2,098.6 pF, 881.4 pF in the lane band and read-register strips | layout record r8 |
| Coverage, lines and branches | 90% | lines 100%, branches 99.2% | sign-off coverage, run f9 |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%, pending with 'tool:') and 18 of 20 in runs f9 and f10; 26 of 30 in run m6 on the same RTL | sign-off mutants, runs f9, f10 and m6 |
| DRC, LVS, routing, antennas | clean | clean, 0 router violations, LVS 11 of 11 items | sign-off, run f9 |
| Clock tree, clk, slow corner | skew 0.40 ns, latest flop 2.5 ns, SRAM lead 0.2 to 0.6 ns | 0.188 ns, 2.033 ns, 0.370 to 0.483 ns (fast corner: 0.085 ns, 0.916 ns, 0.154 to 0.209 ns) | clock check, runs r8 and f10 |
| BIST, faults and IDCODE on the final netlist | pass | pass, bridges, stuck bits and last words found, IDCODE 0x3B3E1001 | own checks, runs r8 and f10 |
| Final netlist against the RTL | equal | equal, scan held off | equivalence check, runs r8 and f10 |
| Global route | no overflow | 1 track at one gcell edge under the current row (open) | layout record r8 |

The hand-off views of layout r8, with the spare list and the Liberty of
modes func and shift, were written and read in run h3 and again in run f10
(`make handoff handoff-read`, view comparison passed, each corner's view
written in a session of its own). runs/r8_layout.rst holds the layout
record with its trials, runs/f10_release_2.0.rst the records of runs f9,
h3 and f10, and runs/ the run table, the pictures of layout r8 and the other
records.

## Release 2.0

Release 2.0 folds the release 1.1 patch into rtl/ and tb/, at RTL freeze
2.0 (commit 54bbb1d), with the bench runs of 1.1 (bridges, the last word
read, interrupted runs), because the bridge runs show the 1.0 BIST passing
a bridge between neighbouring bits. VERSION reads 0x424D0200 and the
identification register 0x3B3E1001. Nothing else in rtl/ changed.

The layout is built by the 1.0 flow and floorplan from synthesis on. After
global placement, flow/spares.tcl places 63 clusters of 16 spare cells and
four tie cells by region (22 in two rows along the lane band, 11 along
the north strip, 13 in two rows of the histogram band, one beside each of
the five control units, and 12 where a register was still far from every
cluster), none on a macro, in a
channel under 80 um or in the inner corner. The spare flops and clock gates
join the ungated `clk` net before the tree, and the flops take the nearest
leaf of their domain's reset and scan-enable trees and are spliced into the
nearest chain, which then holds 577 to 590 flops. flow/decaps.tcl inserts
the decaps after the repair on extracted wires and before a last detailed
routing pass, because the kit's decap cells are of class SPACER and the
repair's rounds took them for fillers (trials t2 and t3 in the record). The
spare list goes into the hand-off as `bmr_spares.csv`.

Open for release 2.0:

| Item | Figure | Runs |
|---|---|---|
| signoff/pending `bmr:mutants` ('tool:') | 25 of 30 where 26 are needed in runs f9 and f10 and trials m7 and m8; 26 of 30 in run m6; mutant 22's set-aside analysis needs 12.0 to 21.8 s of CPU against the fixed limit of 15 s | f9, f10, m6, m7, m8 |
| signoff/pending `place_setup_slack` | the placed estimate is -0.053 ns on a lane path of u_lag_array with ideal clocks (the SRAM read paths read +0.193 ns) | CI trial c6, report of r8 |
| global route without overflow | 1 track at one gcell edge at the mouth of a current-row channel, over the router's adjusted capacity with free tracks there; deeper channel blockages (t5) moved it, and 100 router iterations (g1) left it; the detailed router resolves it | r8, t4, t5, g1 |
| decoupling | the one-cycle droop allowance of the specification is not met by what fits; no dynamic drop analysis was run | r8 |
| Liberty views | register-port inputs and resets 1.75 to 1.80 ns optimistic at the slow corner | h3, f10 |
| supply tap currents | the tap current script fails on the IR results of layout r8: VDD taps add up to 0.9946 of the block's current, outside its 0.5% bound; not traced | f10 |
| mutant traces | seed 1 and the all-ones start state only, so they cover the twelve bench runs and prove nothing over other inputs | m6 |
| idle power | the testbench drives random data while tvalid is low, about a quarter of the idle figure (measured on release 1.0) | w1 |
| CI time | about 30 minutes asked; trial c8 passed in 2,014 s (34 minutes), the CI of commit 38154ed in 2,345 s (39 minutes) | c8, CI of the stop at 38154ed |

## RTL freeze

RTL freeze 2.0 is commit 54bbb1d, which folds the release 1.1 patch into
rtl/ and tb/. The first freeze, of releases 1.0 and 1.1, was commit
b9f2ef9. The outline was sized at that freeze from the routed cell area of
run r1, as the specification's Floorplan section derives: W = 2,980 um for
62% of the L's core, a die bounding box (die_area_um2) of 5,553,051 um2,
which release 2.0 keeps. Any later change to rtl/ needs a reason from a
report, a review or a failing test, named in its commit.

## Release 1.0

Release 1.0 is commit 7694e5b. A tag v1.0 was made in the working checkout
of that day; checkouts of later sessions are laid anew from main without
tags, so the commit names the release. It was built
and judged on 2026-12-23 with the sign-off's version 1.6d
(runs/v1_release.rst):

- Run f6: `make signoff` from a fresh clone of 7694e5b with no build
  folder, THREADS 4, 79 minutes, exit 0. It rebuilt the layout of run r7
  (final DEF checksum equal to run f5's), wrote and read every hand-off
  view, and every own check passed. Its sign-off ended
  `SIGNOFF OPEN bmr (not signed off): 28 passed; open: mutants`, with 25
  of 30 mutants caught.
- Run v1: `signoff run signoff/bmr.toml --release` on the files that f6
  built, 41 minutes, ended `SIGNOFF PASS bmr: 30 passed; not applicable:
  frozen, rebuilt, levels, faults`, with 26 of 30 mutants caught.

The target table above is that of these two runs. Closed: every target of
the table, by run v1 for the sign-off's figures and by run f6 for the own
checks, except the gated-flop share, which comes from CI trial c1 on the
same netlist.

Open, each with its figure:

| Item | Figure | Runs |
|---|---|---|
| signoff/pending `bmr:mutants` ('tool:') | 25 of 30 (83.3%) where 26 are needed in f6, 26 of 30 in v1; the set-aside analysis of mutant 22 needs 10.8 to 12.4 s of CPU against a fixed limit of 15 s | f6, v1, m3, m4 |
| design review R2, a global route without overflow | 6 single tracks of overflow at SRAM edges (3 in r5); the detailed router resolved them, 0 violations | r6, r7, v1 |
| kit's extra DRC rules and density | not run by the sign-off above 10,000 cells; left to the chip's fill and checks | v1 |
| Liberty views | mode func only, register-port inputs and resets about 1.9 ns optimistic at the slow corner | h1, f6 |
| memory BIST | simulated without timing, all-zero and all-one words only | f6 |

Changes since RTL freeze (b9f2ef9), none of them to rtl/:

- outline sized at freeze to 2,980 um wide for 62% over the L, with the
  current-stream row re-spaced (runs r2 to r5);
- scan chains no longer end on a synchronizer's first stage, and chain 15
  is timed against reg_clk;
- repair after routing on extracted wires, keeping the synthesized logic;
  layout r7 met setup +0.237 ns and hold +0.097 ns;
- testbench: fails on an unknown TDO in Shift-DR and on unknown register
  read data, histogram pairs sensitive to interpolation rounding, reset
  edges at power-on;
- own checks of the routed block: final-netlist equivalence, BIST, IDCODE,
  scan shift, clock tree, utilization, power ratios with a bound on unknown
  activity, supply taps, reset hold, IR map;
- hand-off views with a manifest, a LEF whose obstructions follow the L,
  Liberty timed on the read-back SPEF in one session per corner, each view
  read once (run h1), and the integration manual doc/integration.rst;
- CI runs its checks side by side, the mutant check beside the layout flow
  only (24 minutes in CI trial c2);
- the locked outline limit copied into the limits file, and the tool layer
  kept in tools/.

## Release 1.1

The ECO files named in this section (eco/, signoff/bmr_eco1.toml and
scripts/eco.mk) are at commit 5851abb. They left the head with release 2.0,
which supersedes release 1.1.

Release 1.1 adds a checkerboard pass to the memory BIST: the whole March C-
sequence of 1.0 runs again with every odd bit of the written and expected
word inverted, so that a bridge or a coupling fault between neighbouring
bits of an SRAM word is found. The BIST of 1.0 passes such a bridge (the
bench's bridge runs on the 1.0 RTL read BIST_RESULT 0x00010000 for each of
six bridges). The check takes a third stage beside each macro, and a run
takes 10,244 cycles. VERSION reads 0x424D0101 and the identification
register 0x2B3E1001.

It is made as an ECO on the routed database of release 1.0. rtl/, tb/ and
the 1.0 layout scripts are unchanged. The change is the patch
eco/bist_backgrounds.patch, which make applies to a copy under
build/bmr_eco1/src/, and the copy is synthesized with 1.0's settings.
scripts/eco_diff.py finds the changed logic by simulating both netlists, and
flow/eco.tcl traces the changed pins in the 1.0 database, removes the cells
that served only them, places the new cells in the free sites of the old
logic beside the macros' read registers, stitches the new flops into the
nearest chains, routes the changed nets with every other net held, and
repairs. signoff/bmr_eco1.toml signs the result against the same locked
limits, with a frozen table against the 1.0 database and goals on its
figures (runs/e0_trials.rst, runs/e1_eco.rst).

The ECO flow of commit e1a4393 built release 1.1 (run e1), and its full
sign-off, run f7, ended `SIGNOFF OPEN bmr_eco1 (not signed off): 29
passed; open: mutants`, the same single open item, on the same fault, as run
f6 of release 1.0.

Release 1.1 is commit 5851abb, with the records that followed it
(runs/f8_signoff.rst). Run f8 is `make signoff` from a fresh clone of
5851abb with no build folder, THREADS 4, 147 minutes, exit 0, with the
sign-off's version 1.6d. It rebuilt layout e1 byte for byte on top of the
rebuilt 1.0 layout (final DEF c1d82825f3a4 for 1.0, as in f6), wrote and
read both hand-offs, and every own check of both releases passed. Its
sign-offs ended:

- release 1.0: `SIGNOFF PASS bmr: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults`, with 26 of 30 mutants caught (mutant 22 set
  aside in time), every figure equal to the recorded ones;
- release 1.1: `SIGNOFF OPEN bmr_eco1 (not signed off): 29 passed; open:
  mutants; not applicable: lock, rebuilt, levels, faults`, with 25 of 30
  mutants caught under the row bmr_eco1:mutants, every other figure equal
  to the ones that f7 recorded.

The clone has no locked limits beside it, so its lock check had nothing to
compare; `signoff lock` in the working checkout ended `LOCK PASS`. A
release run, `signoff run signoff/bmr_eco1.toml --release` on the files of
f8 (run v2), was stopped after its mutant check failed with the same 25 of
30, since a release run allows nothing open. On the patched copy the
set-aside analysis of mutant 22 has not ended within the fixed limit in any
of its runs (trial e0m, runs f7, f8 and v2, trial m5); on the 1.0 RTL it
did in runs m3, v1 and f8. Run by hand on the model file that trial m5
kept, with the limit raised, the same analysis proved the case after 24.4 s
of CPU (10.8 to 12.4 s on the 1.0 RTL), so under the fixed limit of 15 s
the patched copy's mutant 22 stays a survivor. Release 1.1 is therefore not signed off. It has no tag, for
the reason given under Release 1.0.

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Setup, every mode, slow corner with OCV | 0 ns at 6.25 ns | +0.030 ns (func and bist) | sign-off, runs f7 and f8 |
| Hold, every mode, all corners | 0 ns | +0.085 ns | sign-off, runs f7 and f8 |
| Pair interval and latency | 912 and 1,194 cycles | 632 and 981 cycles | bench, runs f7 and f8 |
| Static IR drop | 1.6% | 0.672% (VDD), 0.628% (VSS) | sign-off, runs f7 and f8 |
| IR drop at 1.25 times full load | 2% | 0.841% (VDD), 0.785% (VSS) (runs/ir_map_eco1.png) | IR map of runs o4 and f8 |
| Full-load power | | 64.6 mW at the typical corner | sign-off, runs f7 and f8 |
| Idle and half-load power | under 15% and 60% of full load | 6.1% and 51.7% (4.01 and 33.73 of 65.29 mW) | power check, runs o4 and f8 |
| Gated flops | 90% | 98.43% (8,592 of 8,729) | gating check, runs o4 and f8 |
| Coverage, lines and branches | 90% | lines 100%, branches 99.2% | sign-off, runs f7 and f8 |
| Mutants | 85% of 30 | 25 of 30 (a miss, pending with 'tool:') | sign-off, runs f7 and f8 |
| DRC, LVS, routing, antennas | clean | 590 rules 0, LVS 11 of 11, 0 router violations | sign-off, runs f7 and f8 |
| BIST, bridges, stuck bits, IDCODE on the final netlist | pass | pass, IDCODE 0x2B3E1001 | own checks, runs o4 and f8 |
| Final netlist against the patched RTL | equal | equal, in two chained proofs (synthesized netlist against the RTL, final against synthesized, register by register); the direct proof undecided in 3,600 s and in 4,800 s with 8 threads (pending) | runs o5 and f8; o4 and o6 |

The hand-off views of release 1.1, with Liberty views of mode shift, were
written and read in run h2 (runs/f7_signoff.rst) and again in run f8, each
corner's views in a session of its own, and doc/integration.rst
gives what changed for the integrator.

Open for release 1.1, besides those of 1.0:

| Item | Figure | Runs |
|---|---|---|
| signoff/pending `bmr_eco1:mutants` ('tool:') | 25 of 30 (83.3%) where 26 are needed, in every run on the patched copy; mutant 22's set-aside analysis needs 24.4 s of CPU by hand against the fixed limit of 15 s | e0m, f7, f8, v2, m5 |
| signoff/pending `eco_equivalence` | the direct proof of the final netlist against the patched RTL with the copy's hints is undecided in its budget; the two chained proofs of `make eco-equivalence` stand in and pass | o4, o5, o6, f8 |
| Liberty views of mode shift | register-port inputs and resets about 1.9 to 2.05 ns optimistic at the slow corner, as in mode func | h2, f8 |

| ECO figure | Goal | Run e1 |
|---|---|---|
| cells added | at most 1,790 | 1,765 |
| cells removed | at most 627 | 627 |
| cells resized | | 0 |
| cells moved | 0 | 0 |
| nets rerouted | at most 4,380 | 4,210 |
| ports, pins, pin order, outline | unchanged | unchanged |

To build each release: release 2.2 is built and signed at the head with
`make signoff`. Release 2.1 is built and signed with `make release-2.1`,
which runs `make signoff` (base, ECO, hand-off, own checks, sign-off) in a
detached work tree of commit 40311ef under `build/releases/`, with THREADS
4 as its `make base` requires. Release 2.0 is commit c6f7e23, the head at its
landing (its build inputs are those of commit 90a1873, which run f10 built
and signed; the commits between change records and docs only). `make
release-2.0` makes a detached work tree of c6f7e23 under `build/releases/`
and runs its `make signoff` there, after checking that synthesis, the router
(tools/base_versions.txt) and the kit (base/kit.sha256) are those of run
f10 and that THREADS is 4, as in f10. `make base` builds the same tree to
the GDS only and stops unless its final DEF has f10's checksum
(a002025a3854...); that is the start of the release 2.1 ECO. Releases 1.0 and 1.1 are rebuilt with `make release-1.1`,
which makes a detached work tree of commit 5851abb under `build/releases/`
and runs that commit's `make signoff` there with the same THREADS. That
builds and signs release 1.0 first and then the ECO of release 1.1 on its
routed database (147 minutes in run f8), and the logs stay in that tree.
Release 1.0 alone can also be built from commit 7694e5b with `make signoff`
(79 minutes in run f6). Run r11 ran `make release-1.1` in the working
checkout from 18:09 UTC on 2026-12-24. It rebuilt release 1.0 (final DEF
c1d82825f3a4, as in runs f6 and f8), wrote and read both hand-offs, passed
every own check of both releases, and the sign-off of release 1.0 ended
`SIGNOFF OPEN bmr (not signed off): 28 passed; open: mutants` (25 of 30,
record check 26 of 26). It was stopped by hand at 20:00 in the sign-off of
release 1.1, after 14 of its checks had passed and its mutant check had
caught 25 of 30 as before, to end the session; that sign-off did not
finish.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the
simulator, synthesis, the router and the equivalence checker named in
tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and
OpenSTA, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs, side by side (`make ci-checks`, eight jobs):

- the sign-off's lock, design, bench, coverage and mutant checks
  (`bench-check`), and the reference model's self-test and vector check
  (`model-check`);
- the layout flow from synthesis to the final GDS (`final`, with the
  placed reports and picture of `place`);
- the sign-off's placement, macro, grid, routing, antenna, structure and
  crossing checks on the routed block (`layout-signoff`), and its early
  check of the placed database (`early`);
- equivalence of the placed netlist (`equivalence`) and of the final
  netlist (`final-equivalence`) with the RTL, each a proof that fails when
  it is not decided;
- the floorplan check, the placed setup estimate against signoff/pending
  (`slack-check`), and slack after routing at both corners
  (`route-check`);
- the share of gated flops, the four-state reset check on the RTL and the
  placed netlist (`x-check`), the scan shift on the placed netlist
  (`scan-check`), and the reset-hold check that stands beside the
  sign-off's set-aside of the mutant on u_phase_hist.target;
- on the final netlist: the four-state check, the scan shift, the scan
  capture of the output-held flag's position, the BIST, IDCODE and
  register runs, and the memory fault runs (also on the RTL);
- pin compatibility with release 1.0, the distance from every register to
  a spare cluster, clock skew and insertion delay, utilization, the idle
  and half-load power ratios, and the supply taps.

The mutant check runs beside the layout flow alone and the other checks
start after it, because its analysis of one mutant is cut off on a loaded
machine.

CI trial c10, a fresh clone of commit 302fd2d run as CI runs it (`env -i`
with PATH alone and an empty HOME, `.ci/run`) from 09:06 UTC on
2026-12-25, passed in 1,637 s (27 minutes), with the full sign-off of run
f14 beside it on the same machine. It laid out release 2.2 and ran every
check above; the commits after it change documents, records and the text
of signoff/pending only.

CI trial c9 of release 2.1, a fresh clone of commit c7706d3, passed in
2,376 s (40 minutes); it rebuilt the 2.0 base and made the 2.1 ECO.

Earlier CI trials of release 2.0: c8, a fresh clone of commit 36b5619 run
as CI runs it (`env -i` with an empty HOME, `.ci/run`), passed in 2,014 s
(34 minutes), and the CI of commit 38154ed in 2,345 s (39 minutes).

`make signoff` builds the layout from synthesis, writes and reads the
hand-off views, draws the pictures, runs the own checks and the full
sign-off, and draws the IR map, for release 2.2. Run f15, `make -j3 signoff` from a clean checkout of commit 27fde75, took
37 minutes (2,192 s), THREADS 4, exit 0: it rebuilt layout r9 with the same
final DEF, and its sign-off ended `SIGNOFF PASS` with every recorded figure
equal to run f14's (record 26 of 26). For release
2.1 it took 69 minutes from a clean checkout of commit dd8903d (run f13),
and for release 2.0 94 minutes from a clean checkout of commit 90a1873
(run f10).

`make handoff` writes the views for chip integration into build/handoff/:
the routed database and its DEF, the GDS, a LEF abstract whose
obstructions follow the L, Liberty of modes func and shift at the slow,
typical and fast corners (each written in a session of its own), the spare
list, the netlist, the SPEF of the
nominal extraction, the SDC of each mode, and a MANIFEST with each file's
size and checksum and the commit. `make handoff-read` reads each view as
the integrator will and compares the Liberty model with the block's own
timing (runs/h1_handoff.rst, runs/f10_release_2.0.rst); doc/integration.rst is the integrator's
manual.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` and `make final` for the layout's stages, `make release-2.1`,
`make release-2.0`, `make base` and `make release-1.1` for earlier
releases (section Release 1.1), `make
sim TEST=name` for one testbench
run in the simulator, and each own check by name (scripts/README.rst). A
stage runs again when the digest of its inputs changes, the thread count
(THREADS, 4 by default) included, so every target should be run with the
same THREADS.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and its reference package |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | generated vectors and the bad inputs of the own checks |
| constraints/ | SDC for the modes func, capture, shift and bist |
| flow/ | floorplan, macro, pin, grid, scan, clock, routing, picture and hand-off scripts |
| tools/ | synthesis script, tool commands, tool versions |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, microarchitecture, review |
| runs/ | run table, run records, pictures, recorded sign-off figures |
