Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
each was accepted and fixed in the plan. A second set of cases was found by
reading the plan and the requirements, with nothing run, and is listed after
the first. The last column names the test that must show the fix and the
latest run whose record shows it. Run f4 is the full sign-off of layout r7,
whose bench check passed all twelve runs of the testbench (17 of 17 items),
and run o3 is the project's own checks on the same layout. The CI build of
the same commit, which ran beside f4, passed and ended with the final DEF of
r7. A cover that no record shows is marked open, with the reason.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Histogram and output in one role took at least 930 cycles a pair. At
       12 lanes the allowed interval is 912, so 12 lanes could not be used,
       the second histogram served nothing, and 7 or 9 to 11 lanes added
       cells without throughput.
     - high
     - Histogram and output are separate roles on different slots, with the
       two histograms used by alternate pairs. The interval is 828 cycles at
       8 lanes and 593 at 12. LANES is one of 4, 5, 6, 8 and 12.
     - bench run workload (pair_cycles, latency_cycles against the goals,
       five pairs back to back checked beat by beat), passed in run f4 with
       632 cycles a pair and 981 cycles of latency against 912 and 1,194
   * - R2
     - The macro regions did not fit: two histogram rows need 314 um in a
       300 um band, the reference row left no gap for its pins, and stacked
       rows with 40 um channels and pins facing closed channels fail global
       route in this kit.
     - high
     - Rows along the outline face inward, facing rows have their logic
       between them, no pin edge faces a channel under 80 um, and every
       position is computed from the outline.
     - the floorplan check of macro orientation, channels and pin sides,
       23 of 23 in run p3 and passed in the CI build beside run f4. A global
       route without overflow is open, because no layout at the frozen
       width of 2,980 um has reached it. The global route of run r6,
       which layout r7 shares, left 6 single tracks at SRAM edges (128 in
       run p3, 3 in run r5). The detailed router resolved them, and the
       routing check of run f4 found no violation, open or short. The new
       layout of release 2.0 (run r8) leaves 1 track at one gcell edge, at
       the mouth of the 30 um channel between ``u_slot0_cur_odd`` and
       ``u_slot1_cur_even`` under the current row's pin edge, over the
       capacity that the router keeps after its layer adjustments but with
       free tracks there. Soft blockages 20 um deeper in the channels
       (trial t5) moved it to another gcell and left 1 track, so R2 stays
       open for 2.0; the sign-off's routing check of runs f9 and f10 found
       no violation.
   * - R3
     - One register set switched when the next pair entered correlate. A
       mode write at cycle 1,000 took effect at 1,600, in the middle of the
       previous pair's output, so beats 338 to 511 went out unrotated.
     - high
     - Each slot copies mode and window when it enters correlate, and every
       later role and the record read that copy.
     - bench run regs (writes while pairs are in flight, each pair checked
       with the settings it took), passed in run f4
   * - R4
     - A BIST start during traffic raised BIST_EN while ingest wrote, broke
       the macros' rule around BIST_EN, dropped the rest of the A-line and
       sent March data as pairs. Dirty histograms corrupted the next phase.
       From idle nothing happened, because mbist was not clocked.
     - high
     - A start is taken only with no pair in flight, the streams close while
       it is pending, MEN and BIST_MEN are low a cycle either side of a
       BIST_EN change, the histograms are cleared and the slots emptied
       after the run, and the start path is always clocked.
     - bench run bist (from idle and mid-traffic, then checked pairs),
       passed in run f4. BIST and IDCODE simulation of the final netlist of
       layout r7, passed in run o3 without timing and with March C- on
       all-zero and all-one words only.
   * - R5
     - The only sustained workload ran with inputs always ready, 1.7 to 1.9
       times full load. A half-load ratio of 62.5% (a failure) read 41%,
       and the IR limit was judged at the wrong load.
     - medium
     - Power is measured over a window paced at 1,600 cycles a pair, half
       load at 3,200 and idle with no A-lines. Throughput comes from a
       separate unpaced part.
     - bench runs workload, halfload and idle, passed in run f4. The power
       ratio script on the final netlist of layout r7 gave idle 6.2% and
       half load 51.5% of 64.54 mW in run o3, against 15% and 60%.
   * - R6
     - The SRAM read margin was taken at the smallest slew and load and a
       plain flop (0.4 ns). At 0.19 ns clock slew with a scan flop it is
       0.17 ns for the two-port macro, and a test multiplexer on DOUT would
       use it up.
     - medium
     - DOUT goes straight to D, the test value enters by the scan input, and
       the macro clock pins are fed about 0.4 ns early on their own branch.
     - slow-corner timing of every DOUT path by group: +0.194 ns after
       placement in run p3. After routing, the slack check of run f4 met
       setup at every endpoint in every mode, worst +0.237 ns at the slow
       corner, so no DOUT path has less. A figure by group after routing
       was not recorded. The SRAM clock lead of layout r7 is 0.349 to
       0.467 ns (run o3).
   * - R7
     - trst_n released through a two-flop synchronizer held the TAP in
       Test-Logic-Reset for two TCK edges, so the usual sequence 0, 1, 0, 0
       after reset ended in Run-Test/Idle and shifted nothing.
     - medium
     - trst_n acts on the controller directly, on assertion and release,
       with TMS high at release.
     - bench run tap (IDCODE from the first TCK edge after trst_n), passed
       in run f4. The same on the final netlist of layout r7 passed in run
       o3.
   * - R8
     - The peak search adds the two banks. With magnitudes up to 2^24, a bin
       of 129 + 128 maximal pixels wraps at 32 bits and loses to a bin of 10
       pixels.
     - low
     - Magnitudes are truncated to 23 bits, so 512 of them fit 32 bits.
     - bench run hist (near-maximal magnitudes split across both banks),
       passed in run f4. The reference model's range check is part of its
       self-test, which passed in the CI build beside run f4.
   * - R9
     - The lane region held the lanes at 74% at 8 lanes and over 100% at 11,
       before read registers and broadcast stages, while 0.5 mm2 beside it
       held nothing.
     - medium
     - The lane band takes the full width, about 1.5 mm2, enough for 12
       lanes.
     - placement density of the lane band, in the pictures of run p3.
       For congestion after the clock tree, the global route of run r6's
       tree, which layout r7 shares, left 6 tracks of overflow, all single
       tracks at SRAM edges, which the detailed router resolved. The
       congestion picture of run r7 shows that route.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After rst_n in mid-traffic, with the current stream a whole A-line
       ahead of the reference, a source that simply continues leaves the
       streams paired off by one for good, and TLAST cannot show it.
     - high
     - The beat count alone frames an A-line, and rst_n requires both
       sources to restart at beat 0 of the same pair. This is a rule of the
       interface, stated with the reset's effect.
     - bench run resets (rst_n with the streams at different beats, then
       restarted sources and checked pairs), passed in run f4
   * - S2
     - A BIST start while only the current stream had begun a pair closed
       the reference stream at its A-line boundary, so the pair never
       filled and the block hung until rst_n.
     - high
     - Admission closes by pair. A pair that has accepted a beat on either
       stream is filled in full before the BIST runs.
     - bench run bist (start while one stream has begun a pair), passed in
       run f4
   * - S3
     - Asynchronous reset of one domain reached the held address, data and
       write flops of a transfer at different times, or cleared read data
       already under the other domain's synchronizer.
     - medium
     - Address, write flag and write data are sampled from the held pins on
       the synchronized request edge, the read data flop in ``clk`` has no
       reset, and only the handshake control is reset.
     - bench run resets (reg_rst_n and rst_n in each cycle of a transfer),
       passed in run f4
   * - S4
     - A pair in shift-only mode filled no histogram, so the one that the
       previous pair used was never cleared and the next full-mode pair
       added to it.
     - medium
     - Every pair fills its histogram whatever its mode, and each histogram
       role clears the other histogram.
     - bench run regs (full, shift only, full on consecutive pairs), passed
       in run f4

Review of the release 1.1 ECO
-----------------------------

The plan of release 1.1 (the checkerboard pass, made as an ECO on the routed
database of release 1.0) was reviewed in the same way, from the requirements
and the plan alone. The good memory, a bridge between two neighbouring bits
and the coupling faults between neighbouring bits were found to be caught as
intended. Each finding below was accepted and the plan changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - New cells placed near their loads pull each port's compare tree to
       the fail flops, so that all 32 read-register outputs of every port
       cross the die (about 640 new long nets), need buffers through the
       lane band and toggle in func. A third check stage placed by its load
       lands there too.
     - high
     - Each new compare cell takes a free site of its unit's old logic
       beside the macro's read registers, so one mismatch bit per macro
       crosses the die as in 1.0. The third stage sits beside its macro on
       the engine's clock.
     - ECO record e1: picture with the added cells marked, frozen figures,
       nets rerouted, setup and hold in func and bist before and after;
       the placement rules were found in trials e0a to e0f
   * - E2
     - Goals on added cells and rerouted nets taken from the synthesized
       difference alone cannot be met: the odd write-data net reaches 320
       BIST_DIN pins and needs a buffer tree, hold buffers appear at macro
       pins, and the 1.0 write-data buffers exist only in the routed
       database.
     - medium
     - Goals set before the recorded run from the ECO as designed, counted
       in a kept trial (e0h), and removed cells found by tracing the
       changed pins in the 1.0 database.
     - goals on the frozen check's figures in the ECO's sign-off, runs f7
       and f8
   * - E3
     - The routed 1.0 database has a filler in every empty site, so the
       new cells have no free site, and removing fillers breaks the frozen
       placement check.
     - low
     - Fillers give way while the new cells are placed and are laid again
       afterwards. The frozen check leaves fillers out (627 changes in the
       trials, every one a removed cell of the changed logic), so only the
       removed cells are listed under its except.
     - frozen check, DRC and LVS of the ECO's GDS, runs f7 and f8
   * - E4
     - The rule (invert every odd bit) and the quoted values disagreed, so
       an RTL author and a bench author would disagree on every word of the
       second pass.
     - low
     - Values corrected: 0xAAAAAAAA where 1.0 writes zeros, 0x55555555
       where it writes ones.
     - bench runs bist, bist_bridge and bist_faults on the patched RTL and
       on the ECO's final netlist, runs o4 and f8
   * - E5
     - With a third check stage and the 1.0 end of a run, the last read's
       check never reaches the fail flop.
     - low
     - The engine settles one more cycle at the end of a run.
     - bench run bist_faults, whose only faulty word is the last one read;
       seen to fail on a copy without the extra cycle, passed in runs o4
       and f8

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 (a new base layout with the pins of release 1.0,
spare clusters and decap cells) was reviewed in the same way, from the
requirements and the plan alone. Each finding below was accepted and the
plan changed. The ids S1 to S4 repeat those of the second review but name
other findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flops and clock gates with their clock pins tied would leave
       about 90 flop and 45 gate clock pins unclocked, which fails the setup
       check in the early run and in every mode.
     - high
     - The spare flops and the spare clock gate take the ungated clk net
       ahead of the tree and are free of dont_touch. Only the flops' D and
       the gate's enable are tied.
     - the sign-off's constrained item in every mode (runs f9 and f10),
       and the early check in CI
   * - S2
     - A metal-only ECO that attaches a spare flop to the nearest clk leaf
       makes that leaf drive 9 where the kit's fanout limit is 8. Its reset
       and scan enable meet the same limit, and a metal-only change cannot
       mend any of them.
     - medium
     - In the base layout each spare flop is a sink of the tree, takes its
       domain's reset and scan enable, and is stitched into the nearest clk
       chain.
     - the scan shift check through every chain with the spares (chains of
       577 to 590 flops on clk, 37 on reg_clk; runs r8 and f10), the
       fanout items of the sign-off (runs f9 and f10), and the later
       metal-only ECO, which is not yet done
   * - S3
     - The decap target of 280 pF came from the paced average, while a busy
       cycle switches about 525 pF, and an insertion guided by static drop
       fills the ends of the L first.
     - medium
     - The target is derived from the busy-cycle figure in the
       specification. The share of the lane band and the read-register
       strips is placed by script, and the rest is spread.
     - the inserted capacitance by region in the layout record of run r8
       (881.4 pF and 1,217.2 pF), with the specification's note that what
       fits does not meet the one-cycle droop allowance and that no
       dynamic drop analysis was run
   * - S4
     - A uniform 300 um grid puts cluster points on macros and in the inner
       corner, and leaves registers in the east of the north strip 275 to
       314 um from a cluster.
     - low
     - Clusters are placed by region, and none on a macro, in a narrow
       channel or in the inner corner.
     - ``make spare-check`` on layout r8 (farthest register 195.2 um), seen
       failing on a list with three clusters removed

Review of the release 2.1 plan
------------------------------

The plan of release 2.1 (the output-held flag and the version words, made
on the spares of the routed 2.0 database in metal and via layers alone) was
reviewed in the same way, from the requirements, the plan and the 2.0
implementation, by reading. Each finding below was accepted and the plan
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A path from the out_tready pin straight to the flag's spare flop
       misses hold at the fast corner. The pin's minimum input delay is 0 ns
       against a flop clocked about 0.9 ns late, and a metal-only change can
       add no delay cell.
     - high
     - The held term is the egress unit's buffered load enable (net13436),
       a 2.0 net that already meets hold. The trial mapping was timed at
       both corners before the mapping and the goals were fixed.
     - the sign-off's hold of the flag's D in every mode at the fast corner,
       +0.219 ns in trial t1 (runs/t21_eco_trial.rst), and the recorded
       sign-off's hold of +0.092 ns over every endpoint (run f11)
   * - M2
     - Bypassing a changed gate loses the other registers that share its
       read-mux bit, and the cluster ties carry nearly all the loads that
       they may, so moved inputs cannot be tied.
     - medium
     - Every 2.0 gate stays connected. The new terms follow the old gates'
       outputs (read bit 2 and bit 0, IDCODE capture bits 28 to 30), as
       eco/output_held.txt lists them.
     - the regs, tap and resets bench runs on the final netlist (every
       register read, ERROR and VERSION included, and the IDCODE read), and
       the equivalence of the final netlist with the 2.1 RTL
   * - M3
     - The equivalence checks pair registers by name, the flag is a spare
       instance in the final netlist, and 125 unused spare flops exist in
       one netlist only, so a correct ECO fails.
     - medium
     - scripts/eco_map.py writes a register map from the spare list. The
       equivalence checks rename the spare after the RTL register by that
       map, and the unused spare flops are declared unobservable.
     - open in the own checks: the equivalence of the final netlist with
       the 2.1 RTL through the map ended undecided after 3,600 s, and with a
       map that names the wrong spare after 1,500 s, so neither result
       tells a right map from a wrong one (run o6). The sign-off's equiv
       and rtl checks, which pair registers without a map, passed (run f11)
   * - M4
     - The flag's chain position captured a tied 0 in 2.0 and captures a
       function of the output handshake in 2.1, so 2.0 scan patterns fail a
       good 2.1 part there, and the scan check only shifted.
     - medium
     - The scan capture check shifts in out_tvalid set, captures once and
       reads the flag's position. The integration manual says that patterns
       must come from the 2.1 netlist, with out_tready controlled or the
       position masked.
     - ``make scan-capture-check`` (chain 2, position 32: 1 with out_tready
       low, 0 with it high on the 2.1 netlist, 0 on the 2.0 netlist, which
       fails the check)
   * - M5
     - The rebuilt base is checked in the database only, so a change of a
       cell's layout that leaves its LEF alone passes, and a tool or
       thread-count change stops the build with no record of why.
     - high
     - ``make base`` checks the synthesis and router versions, the kit's
       digest and THREADS against run f10 before it builds. The rebuilt
       GDS is compared with a per-layer digest of f10's GDS, and the 2.1
       GDS is XORed with it on every layer but Metal1 to Metal5 and Via1 to
       Via4.
     - ``make base-gds-check`` and ``make mask-xor`` in make signoff and
       CI, each seen failing once on a bad input (scripts README), and the
       base build stopping on THREADS 2
