Runs f9, h3 and f10: sign-off, hand-off and own checks of release 2.0
======================================================================

Release 2.0 is layout r8 (runs/r8_layout.rst), placed and routed at commit
61eec9b on the RTL of freeze 2.0 (commit 54bbb1d). This record gives its
full sign-off (run f9), the first writing and reading of its hand-off views
(run h3), and run f10, ``make signoff`` from a clean checkout, which built
the layout again from the RTL and ran every own check, the hand-off and the
full sign-off in one go. Trials m8 (the mutant check), c6 and c7 (CI) and
the CI of the stop at commit 38154ed are given at the end.

Run f9: full sign-off of layout r8
----------------------------------

``signoff run signoff/bmr.toml --record`` with the sign-off's version 1.6d,
on the files of layout r8 in the working checkout, on 2026-12-24, in 42
minutes (``real 42m5.872s``). Its figures are those of ``runs/signoff.csv``,
committed in c0b3399. The summary lines, with the notes left out:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 54 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  structure    7 of 7 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 350 s
   OPEN  mutants      1 of 2 items passed, 466 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  grid         7 of 7 items passed, 499 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  crossings    17 of 17 items passed, 604 s
   PASS  macros       11 of 11 items passed, 1452 s
   PASS  parasitics   3 of 3 items passed, 1496 s
   PASS  electrical   37 of 37 items passed, 1503 s
   PASS  gatesim      24 of 24 items passed, 1512 s
   PASS  slack        78 of 78 items passed, 1517 s
   PASS  corners      18 of 18 items passed, 1532 s
   PASS  power        4 of 4 items passed, 1787 s
   PASS  exceptions   3 of 3 items passed, 1826 s
   PASS  clocks       44 of 44 items passed, 1826 s
   PASS  constrained  33 of 33 items passed, 1826 s
   PASS  sdc          40 of 40 items passed, 1828 s
   PASS  rtl          7 of 7 items passed, 2076 s
   PASS  ir           2 of 2 items passed, 2267 s
   PASS  lvs          11 of 11 items passed, 2405 s
   PASS  routing      6 of 6 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 2504 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN bmr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of run f9 (report.json)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func and bist
     - +0.318 ns (capture and shift +13.908 ns at 40 ns)
   * - hold slack, fast corner, every mode
     - +0.092 ns (typical +0.174, slow +0.306)
   * - synthesized cells, placed cells
     - 120,163; 138,071 (fill, decaps and diodes apart)
   * - cell area, macro area
     - 1,814,618 um2; 978,928 um2
   * - wire length, vias
     - 7,196,044 um; 1,043,510
   * - router violations, DRC violations
     - 0; 0
   * - power at full load, typical corner
     - 66.42 mW: clock 15.22, sequential 20.45, combinational 24.88,
       SRAMs 5.86, leakage 0.072 (the decaps' included)
   * - static IR drop at full load
     - 0.719% (8.63 mV)
   * - clock: latency of clk, skew, port skew, clock slew
     - 2.115 ns; 0.211 ns; 0.109 ns; 61.9 ps
   * - timed endpoints, exceptions, excepted endpoints
     - 85,788; 22; 3,604

The mutant check caught 25 of 30 because its set-aside analysis of mutant
22 was cut off at its fixed CPU limit (signoff/pending, row
``bmr:mutants``). Every other check passed.

Run h3: hand-off views of layout r8
-----------------------------------

``make handoff`` and ``make handoff-read`` at commit 61eec9b (with only
the layout record uncommitted), 4 threads. Every Liberty view is written in
a session with one corner loaded. The manifest (its first line left out):

.. code-block:: text

   commit 61eec9bdea59a1b55b227a102c08d0b25e3a8b52
   tree with uncommitted changes in 1 paths: runs/r8_layout.rst
   # sha256, bytes, file
   a002025a3854ba33d883e134355db8b9d3dce6f532389d806bae77930a522c6f     172865663  bmr.def
   fbcd95e6fe31d9c3ec4e4d54b48f93c14d8d922db745cb253925d3629789e105     182459208  bmr.gds
   5167bbafb486e0e3240f67343750e97a964bb467f5776fa531ce50de12396e06        199479  bmr.lef
   285202e5b4588c4df550583358fba5392e8da3ab7bb725ab39c6a369504b01e3     268830923  bmr.odb
   5376f2523d15054bdec5ca42440d8cecd8ef66865253b1dee3f865ea212366bd     202084909  bmr.spef
   d5cb337134494d5b8f44e478c6380381454bdd29caf30ce497c27cb9ae41cfdd      38026741  bmr.v
   cf7cde8fd7d9741ed3d970abbda8e288342e9c1f4e145f2c0807e6651d9cd884        119351  bmr_bist.sdc
   ee6dc832e726e2442c73931cce1f2435c3b7e2d9a6f6cdfd9039faefe7ebb302        119350  bmr_capture.sdc
   5943bcf4e51240ca7b81cad4821f2e717a571765ba2bf4da47ec7cd1543b72ed       1088582  bmr_fast.lib
   cf7cde8fd7d9741ed3d970abbda8e288342e9c1f4e145f2c0807e6651d9cd884        119351  bmr_func.sdc
   fa693772029b2f195e0ba87a65deb7e6167f711030401b98851cee3fb4054eb9        119350  bmr_shift.sdc
   3dac4b4cee1e9ec68c0050d22e8f303a6f22b55a8198af9fa1941480f747ede7       1088528  bmr_shift_fast.lib
   5bc3078ea278e190620c9c5599b3bb5ca15760153d3bfa4d1771ba72955575b9       1073041  bmr_shift_slow.lib
   fab40bd151a9cb0572a5be6fc1a38c11531b3cdf20bd30d4c2a9d8c94b002af0       1080173  bmr_shift_typ.lib
   3ad42d589f0f487d834cbbd381630b63a436b3656c7c4291918f9944e9b47f33       1073380  bmr_slow.lib
   74542795cbe163e49ca49818325e9ccb6f6cf56ab57f13f2464c0c69bb4b5ece         71677  bmr_spares.csv
   33f9f04bc8b74910e7304947915f3a2a7a9954673f2aa6b6a6097f41534e140d       1080250  bmr_typ.lib

The func and bist SDC views are the same file, as in release 1.0. The
reading compared each Liberty view, under a top of its own, with the flat
timing of the block at the same corner and mode (func, then shift):

.. code-block:: text

   figure                          slow block  slow view  slow diff  ...  fast block  fast view  fast diff
   input setup                     +0.727      +0.727     +0.000     ...  +1.960      +1.959     -0.001
   input hold                      +0.130      +0.131     +0.001     ...  +0.050      +0.049     -0.001
   output setup                    +1.411      +1.410     -0.001     ...  +2.150      +2.150     +0.000
   output hold                     +0.504      +0.503     -0.001     ...  +0.180      +0.180     +0.000
   register port, input setup      +5.351      +7.152     +1.801     ...  +5.879      +6.675     +0.796
   test access, input hold         +0.536      +0.498     -0.038     ...  +0.186      +0.170     -0.016
   reset, input setup              +2.430      +4.177     +1.747     ...  +2.840      +3.620     +0.780
   largest difference of the worst slacks over all ports: 0.001 ns
   clock-to-output of the stream outputs, slow: 2.549 to 4.086 ns
   clock-to-output of the stream outputs, typ: 1.630 to 2.609 ns
   clock-to-output of the stream outputs, fast: 1.114 to 1.751 ns
   VIEW COMPARISON PASS

Every other interface row differs by at most 0.002 ns. The fast view's
clock-to-output is less than half the slow view's, so it was not written
with the slow corner's delays. In mode shift the worst input setup over all
ports is a reset's, so its largest difference reads 1.716 ns, the known
optimism of the reset arcs, and the comparison passed.

Run f10: make signoff from a clean checkout
-------------------------------------------

Run f10 is ``make signoff`` in a fresh clone of commit 90a1873 with no
build folder, THREADS 4 (the default), started at 15:39 UTC on 2026-12-24
with the machine otherwise running only one two-thread power check of the
working checkout for its first 11 minutes. It ended at 17:13 UTC with exit 0 after 5,620 s
(94 minutes): 9 minutes to the GDS, 26 to the end of the hand-off
and its reading, 47 to the end of the own checks, and 47 in the full
sign-off and the IR map.

It rebuilt layout r8 from the RTL: the final DEF, the final netlist, the
SPEF and the spare list are equal byte for byte to those of the working
checkout's build of r8 (final DEF ``a002025a3854ba33...``). The GDS has the
same size and differs only in the time stamps of its library and structure
records (2,124 bytes, all in the hour, minute and second fields). Every
hand-off view but the GDS has the checksum of run h3's manifest, and so
have the three pictures.

Own checks, in the order that ``make signoff`` ran them (lines of the log):

.. code-block:: text

   LEF READ PASS
   MODEL READ PASS slow func            (and typ, fast; slow, typ, fast shift)
   largest difference of the worst slacks over all ports: 0.001 ns
   VIEW COMPARISON PASS                 (func; shift: 1.716 ns, the reset arcs, PASS)
   X CHECK PASS                         (four-state reset check on the final netlist)
   SCAN SHIFT PASS                      (every chain of the final netlist)
   BENCH PASS                           (bench runs bist and tap on the final netlist: BIST, IDCODE 0x3B3E1001)
   bist_bridge on the RTL: BIST FAULT PROBE: 6 faults injected, 63928 pin checks
   bist_faults on the RTL: BIST FAULT PROBE: 21 faults injected, 217293 pin checks
   bist_bridge on build/bmr/final.v: BIST FAULT PROBE: 6 faults injected, 63928 pin checks
   bist_faults on build/bmr/final.v: BIST FAULT PROBE: 21 faults injected, 217293 pin checks
   PASS equivalence: the netlist equals the RTL
   PASS clk skew: 0.188 ns between the earliest and latest flop, at most 0.4 ns
   PASS insertion delay: latest flop clk 2.033, reg_clk 0.364, tck 0.851 ns, at most 2.5 ns
   PASS SRAM lead: 0.370 to 0.483 ns, mean 0.408, over 20 ports, 0.2 to 0.6 ns required
   clock report slow: 7 passed, 0 failed, 0 listed
   PASS clk skew: 0.085 ns between the earliest and latest flop, at most 0.4 ns
   INFO insertion delay: latest flop clk 0.916, reg_clk 0.155, tck 0.355 ns, limit applies at slow
   INFO SRAM lead: 0.154 to 0.209 ns, mean 0.175, over 20 ports, limits apply at slow
   clock report fast: 5 passed, 0 failed, 0 listed
   PASS cells: 138071 cells of 1814618 um2 with 46 antenna diodes, left out 158754 sg13g2_fill_*, 63571 sg13g2_decap_*
   PASS utilization ceiling: 62.80% of the core of the L, at most 63.00% (62.00% and 1.00% tolerance)
   PASS utilization floor: 62.80% of the core of the L, at least 60.00%
   PASS idle/full 10.2%, below 15% required
   PASS half/full 53.6%, below 60% required
   power check: PASS
   POWER TAPS PASS
   RESET HOLD PASS: u_phase_hist.target without its reset, 12 runs
   PIN CHECK PASS: die, 351 pins with 480 shapes and 131 straps on TopMetal1, TopMetal2 as in release 1.0
   largest distance: 195.2 um, u_slot_mem.u_slot0_ref_odd.dout\[4\]$_DFFE_PP_ (sg13g2_sdfrbpq_1) at (542.6, 141.8) to spare_02
   SPARE DISTANCE PASS: 8729 registers within 210 um of 63 clusters

.. list-table:: Clock tree of layout r8 (clock check, mean of early and late arrival, mode func)
   :header-rows: 1

   * - Sinks
     - Count
     - Slow: earliest, mean, latest (ns)
     - Slow spread
     - Fast: earliest, mean, latest (ns)
     - Fast spread
   * - clk flops
     - 8,765
     - 1.844, 1.934, 2.033
     - 0.188
     - 0.831, 0.864, 0.916
     - 0.085
   * - clk SRAM clock pins
     - 20
     - 1.480, 1.537, 1.566
     - 0.086
     - 0.662, 0.688, 0.703
     - 0.041
   * - reg_clk flops
     - 37
     - 0.363, 0.364, 0.364
     - 0.001
     - 0.153, 0.154, 0.155
     - 0.001
   * - tck flops
     - 53
     - 0.813, 0.830, 0.851
     - 0.038
     - 0.343, 0.350, 0.355
     - 0.012

The 8,765 clk flops are the design's 8,639 and the 126 spare flops.

.. list-table:: Power of layout r8 at the typical corner (own power check, mW)
   :header-rows: 1

   * - Run
     - Total
     - Of it leakage
     - Ratio to full load
   * - workload (full load)
     - 67.167
     - 0.072
     -
   * - halfload
     - 36.012
     - 0.072
     - 53.6% (under 60%)
   * - idle
     - 6.878
     - 0.071
     - 10.2% (under 15%)

The leakage includes 0.0467 mW of the 63,571 decap cells, which the
netlist leaves out and the check adds from the final DEF since commit
90a1873; the sign-off's leakage at full load is the same 0.072 mW. The
power check's total is 0.75 mW above the sign-off's 66.42 mW; both leave
glitches out.

The IR map, drawn by ``make ir-map`` from the IR check of the full
sign-off at the typical corner and scaled to 1.25 times full load:

.. code-block:: text

   load 1.25 times the workload's, supply 1.2 V, limit 2% (24.00 mV)
   VDD worst drop 10.79 mV (0.899%), 360428 pins
   VSS worst rise 9.17 mV (0.764%), 360412 pins
   worst at (1701.6, 1435.9) um
   PASS ir map: worst 0.899% at 1.25 times load, at most 2%

Gating share. The gating check of CI judges the placed and synthesized
netlists; on the final netlist of r8 it was run by hand in the working
checkout (``python3 scripts/gated_flops.py build/bmr/final.v``):

.. code-block:: text

     clock     flops  gated   share
     clk        8765   8569   97.8%
     reg_clk      37      0    0.0%
     tck          53     39   73.6%
     all        8855   8608   97.2%
   PASS gated flops: 8608 of 8855 flops behind a clock gate (97.21%), at least 90% required, 1535 clock gates [build/bmr/final.v]

The 126 spare flops are on the ungated clk net, which takes the share from
98.61% of the 8,729 design flops (synthesized netlist) to 97.21%, against
the plan's estimate of about 97.4%.

Scan chains with the spares (the flow's ``scan_chains.txt``): chains 0 to 14
on clk hold 577 to 590 flops, chain 15 on reg_clk holds 37.

The full sign-off of run f10 (``signoff run signoff/bmr.toml`` inside
``make signoff``), with the notes left out:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    3 of 3 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  structure    7 of 7 items passed, 205 s
   PASS  antenna      1 of 1 items passed, 327 s
   OPEN  mutants      1 of 2 items passed, 380 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  grid         7 of 7 items passed, 421 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  macros       11 of 11 items passed, 551 s
   PASS  crossings    17 of 17 items passed, 558 s
   PASS  electrical   37 of 37 items passed, 897 s
   PASS  parasitics   3 of 3 items passed, 900 s
   PASS  slack        78 of 78 items passed, 921 s
   PASS  corners      18 of 18 items passed, 1023 s
   PASS  exceptions   3 of 3 items passed, 1405 s
   PASS  clocks       44 of 44 items passed, 1406 s
   PASS  constrained  33 of 33 items passed, 1407 s
   PASS  gatesim      24 of 24 items passed, 1411 s
   PASS  sdc          40 of 40 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1602 s
   PASS  rtl          7 of 7 items passed, 2071 s
   PASS  ir           2 of 2 items passed, 2210 s
   PASS  routing      6 of 6 items passed, 2503 s
   PASS  lvs          11 of 11 items passed, 2659 s
   PASS  drc          3 of 3 items passed, 2773 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN bmr (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of its report equals run f9's but the bench's simulation
time, and its record check found the 26 recorded figures of
``runs/signoff.csv`` equal. The clone has no locked limits beside it, so its
lock check had nothing to compare; ``signoff lock`` in the working checkout
compares them. The mutant check again caught 25 of 30, the open row of
signoff/pending. The IR map is ``runs/ir_map_r8.png``, equal byte for byte
to the map drawn in the working checkout from run f9's IR check.

Trials m8, c6, c7 and c8, and the CI of commit 38154ed
-------------------------------------------------------

Trial m8 ran the mutant check again, as the sign-off's notes ask of every
'tool:' row, at commit 38154ed on 2026-12-24 from 15:02 to 15:10 UTC with
nothing else on the machine:

.. code-block:: sh

   signoff run signoff/bmr.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/m8

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 505 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Its analysis of mutant 22 reached 9.16 s of proof before the CPU limit of
15 s stopped it (last line ``25 : ... 9.16 sec`` of ``spread22.log``), so the
row stays, with m8 added to it.

CI trial c6, a fresh clone of commit 61eec9b run as CI runs it (``env -i``
with an empty HOME, ``.ci/run``), stopped after 20 minutes at the check of
the placed estimate, -0.053 ns. The pending row ``place_setup_slack``
first named an SRAM read path for it. The report of r8, read again for this
record, puts the worst path on a lane of ``u_lag_array``
(``ref_pair[0][1]`` to ``g_lane[2].u_lane.even_re[17]``), with the SRAM
read paths at +0.193 ns, and the row now says so. Trial c7, of commit
c0b3399, was stopped by hand unfinished at the end of a session and gave no
result. The CI of the stop at commit 38154ed passed in 2,345 s.

CI trial c8 is a fresh clone of commit 36b5619 (the records of run f10 on
top of 90a1873) run as CI runs it, from 17:16:32 UTC:

.. code-block:: sh

   env -i PATH="$PATH" HOME=/var/cache/ci8/home bash .ci/run

It ended ``rc=0 seconds=2014`` (34 minutes). Its mutant check caught 25 of
30 (pending), and the check of the placed estimate passed on its pending
row (``PASS slack: setup WNS -0.053 ns after placement, listed in
signoff/pending``). A poll of the log's length every 20 s and the times of
the files show the GDS at 17:25, the last output of any other check at 17:31, and
the sign-off's layout checks (``make layout-signoff``) ending last at
17:50:06: their routing check wrote its shapes at 17:26:55 and then ran six
tiles one after another, about three to four minutes each, until 17:50:01.

Supply tap currents
-------------------

The tap current script (scripts README, section Supply tap currents), run
by hand on the IR results of run f10 in its clone:

.. code-block:: text

   power 66.42 mW at 1.2 V, 55.35 mA (build/signoff/bmr/report.json)
   VDD 5 taps 55.05 mA, 0.9946 times power over supply
   VSS 5 taps 55.21 mA, 0.9975 times power over supply
   FAIL tap current: VDD taps carry 55.05 mA, 0.9946 times the 55.35 mA of 66.42 mW at 1.2 V, within 0.5% required

On release 1.0 (run f5) the sums were 0.9999 and 1.0003. The script counts
the current that crosses the edge of each tap's box and misses what cells
inside a box draw directly; the box of the south VDD tap at x = 1,497.88 um
holds spare flop ``spare_52_sdfrbp_1_a2`` on the free-running clk net, but
whether that or something else accounts for the missing 0.3 mA was not
traced. The miss is listed in the README and the integration manual.
