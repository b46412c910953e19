Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
each was accepted and fixed in the plan. A second set of cases was found by
reading the plan and the requirements, with nothing run, and is listed after
the first. The last column names the test or run that must show the fix. A
cover marked open has not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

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
       five pairs back to back checked beat by beat)
   * - R2
     - The macro regions did not fit: two histogram rows need 314 um in a
       300 um band, the reference row left no gap for its pins, and stacked
       rows with 40 um channels and pins facing closed channels fail global
       route in this kit.
     - high
     - Rows along the outline face inward, facing rows have their logic
       between them, no pin edge faces a channel under 80 um, and every
       position is computed from the outline.
     - the floorplan check of macro orientation, channels and pin sides
       (passes on run p3); a global route without overflow (open: 128
       tracks after placement in run p3)
   * - R3
     - One register set switched when the next pair entered correlate. A
       mode write at cycle 1,000 took effect at 1,600, in the middle of the
       previous pair's output, so beats 338 to 511 went out unrotated.
     - high
     - Each slot copies mode and window when it enters correlate, and every
       later role and the record read that copy.
     - bench run regs (writes while pairs are in flight, each pair checked
       with the settings it took)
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
     - bench run bist (from idle and mid-traffic, then checked pairs);
       BIST and IDCODE simulation of the final netlist (open)
   * - R5
     - The only sustained workload ran with inputs always ready, 1.7 to 1.9
       times full load. A half-load ratio of 62.5% (a failure) read 41%,
       and the IR limit was judged at the wrong load.
     - medium
     - Power is measured over a window paced at 1,600 cycles a pair, half
       load at 3,200 and idle with no A-lines. Throughput comes from a
       separate unpaced part.
     - bench runs workload, halfload and idle; the power ratio script on the
       final netlist (open)
   * - R6
     - The SRAM read margin was taken at the smallest slew and load and a
       plain flop (0.4 ns). At 0.19 ns clock slew with a scan flop it is
       0.17 ns for the two-port macro, and a test multiplexer on DOUT would
       use it up.
     - medium
     - DOUT goes straight to D, the test value enters by the scan input, and
       the macro clock pins are fed about 0.4 ns early on their own branch.
     - slow-corner timing of every DOUT path by group: +0.194 ns after
       placement in run p3; after routing (open)
   * - R7
     - trst_n released through a two-flop synchronizer held the TAP in
       Test-Logic-Reset for two TCK edges, so the usual sequence 0, 1, 0, 0
       after reset ended in Run-Test/Idle and shifted nothing.
     - medium
     - trst_n acts on the controller directly, on assertion and release,
       with TMS high at release.
     - bench run tap (IDCODE from the first TCK edge after trst_n); the same
       on the final netlist (open)
   * - R8
     - The peak search adds the two banks. With magnitudes up to 2^24, a bin
       of 129 + 128 maximal pixels wraps at 32 bits and loses to a bin of 10
       pixels.
     - low
     - Magnitudes are truncated to 23 bits, so 512 of them fit 32 bits.
     - bench run hist (near-maximal magnitudes split across both banks);
       the reference model's range check
   * - R9
     - The lane region held the lanes at 74% at 8 lanes and over 100% at 11,
       before read registers and broadcast stages, while 0.5 mm2 beside it
       held nothing.
     - medium
     - The lane band takes the full width, about 1.5 mm2, enough for 12
       lanes.
     - placement density of the lane band in runs/ (run p3); congestion
       after the clock tree (open)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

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
       restarted sources and checked pairs)
   * - S2
     - A BIST start while only the current stream had begun a pair closed
       the reference stream at its A-line boundary, so the pair never
       filled and the block hung until rst_n.
     - high
     - Admission closes by pair. A pair that has accepted a beat on either
       stream is filled in full before the BIST runs.
     - bench run bist (start while one stream has begun a pair)
   * - S3
     - Asynchronous reset of one domain reached the held address, data and
       write flops of a transfer at different times, or cleared read data
       already under the other domain's synchronizer.
     - medium
     - Address, write flag and write data are sampled from the held pins on
       the synchronized request edge, the read data flop in ``clk`` has no
       reset, and only the handshake control is reset.
     - bench run resets (reg_rst_n and rst_n in each cycle of a transfer)
   * - S4
     - A pair in shift-only mode filled no histogram, so the one that the
       previous pair used was never cleared and the next full-mode pair
       added to it.
     - medium
     - Every pair fills its histogram whatever its mode, and each histogram
       role clears the other histogram.
     - bench run regs (full, shift only, full on consecutive pairs)
