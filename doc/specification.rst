Bulk-motion registration block
==============================

The block aligns each A-line of a repeated B-scan to the same A-line of the
previous repeat, ahead of the angiography stage of an OCT angiography
processor. It takes a current A-line from the FFT engine and a reference
A-line from the frame-store controller, measures the axial shift between them
by cross-correlation, measures the residual bulk phase with a
magnitude-weighted phase histogram, and sends the corrected current pixels
with the shifted reference pixels to the angiography stage.

The block is one flat level named ``bmr`` in IHP SG13G2. It runs at 160 MHz
(6.25 ns) at the slow corner (1.08 V, 125 C), with about 110,000 cells and 16
SRAM macros. This description is of release 2.1, and the Releases section
gives how releases 1.0, 1.1 and 2.0 differ from it.

Data flow
---------

A pair is one current A-line and one reference A-line of 512 complex pixels
each. A pixel is 32 bits, with I in bits 15:0 and Q in bits 31:16, both two's
complement. Both input streams carry two pixels a beat, so an A-line is 256
beats, with pixel 2m in bits 31:0 and pixel 2m+1 in bits 63:32 of beat m.

Three buffer slots hold three pairs. Each slot has four single-port
256 x 32 SRAMs: current even, current odd, reference even and reference odd.
Word m of the even SRAM holds pixel 2m and word m of the odd SRAM holds pixel
2m+1. A slot passes through four roles in turn, and each role has its own
unit, so up to three pairs are in flight.

.. list-table:: Roles
   :header-rows: 1

   * - Role
     - Units
     - Work
     - Budget (cycles)
   * - fill
     - ``ingest``
     - writes both streams into the slot, one beat a cycle each
     - 256
   * - correlate
     - ``lag_array``, ``peak_pick``
     - LANES lag lanes correlate 24 lags in P = ceil(24/LANES) passes, then the
       peak picker fits a parabola
     - 256 P + 60
   * - histogram
     - ``shift_apply``, ``phase_hist``
     - interpolates the reference, fills one of two phase histograms, then
       finds the peak bin
     - 420
   * - output
     - ``phase_correct``, ``egress``
     - re-reads the slot, interpolates and rotates, and sends 512 beats
     - 530

The sequencer (``slot_ctrl``) hands each role the oldest slot that is ready for
it. With three slots and four roles one role is always idle, so the pair
interval is the larger of the longest role and a third of a slot's life
(fill + correlate + histogram + output).

.. list-table:: Pair interval and latency
   :header-rows: 1

   * - LANES
     - Passes
     - Correlate
     - Slot life / 3
     - Pair interval
     - Allowed interval
     - Latency
     - Allowed latency
   * - 4
     - 6
     - 1,596
     - 934
     - 1,596
     - 1,936
     - 2,033
     - 2,218
   * - 5
     - 5
     - 1,340
     - 849
     - 1,340
     - 1,680
     - 1,777
     - 1,962
   * - 6
     - 4
     - 1,084
     - 763
     - 1,084
     - 1,424
     - 1,521
     - 1,706
   * - 8
     - 3
     - 828
     - 678
     - 828
     - 1,168
     - 1,265
     - 1,450
   * - 12
     - 2
     - 572
     - 593
     - 593
     - 912
     - 1,009
     - 1,194

The allowed interval is 256 P + 400 cycles and the allowed latency is
1,450 + 256 (P - 3) cycles. Latency is counted from the last input beat of a
pair to its first output beat with the units idle, and is the correlate and
histogram roles plus about 17 cycles of output pipeline. Slot life uses the
role budgets above, so the figures are upper bounds. The 100 kHz source gives
a pair every 1,600 cycles, and 4 lanes run the source at 80 kHz.

The histogram role of one pair runs while the previous pair is in the output
role, which is why there are two histograms. Pair j uses histogram j mod 2,
counted from the last core reset or BIST run.

Numerics
--------

The arithmetic below is exact. The reference model and the RTL implement it
bit for bit. ``>>>`` is an arithmetic (flooring) right shift, ``>>`` a logical
one, and every intermediate value is wide enough not to wrap unless a width is
given.

Correlation
~~~~~~~~~~~

The correlation uses 12-bit pixels: ci = I >>> 4, cq = Q >>> 4 of each 16-bit
component. The window is the programmed range of pixel indices
[first, last]. An empty window (first > last) selects no pixel. For each lag k
from -12 to +11:

.. code-block:: text

   C[k] = sum over n in window of cur12[n] * conj(ref12[n + k])
   re term = ci*ri + cq*rq
   im term = cq*ri - ci*rq

with ref12[m] = 0 for m outside 0 to 511. A term is at most 2^23 in size, so
the 34-bit signed accumulators of a lane (real and imaginary) never wrap.

The magnitude of each lag is the alpha-max-plus-beta-min estimate
M[k] = max(\|re\|, \|im\|) + (min(\|re\|, \|im\|) >> 2), an unsigned 34-bit value.

Peak pick
~~~~~~~~~

The peak lag k* is the lag with the largest M. Ties go to the lowest lag.
The shift is a signed value in units of 1/64 pixel:

- If every M is zero, the shift is 0 and the record's no-peak flag is set,
  and the edge flag is clear.
- Otherwise, if k* is -12 or +11, the shift is 64 k* and the record's edge flag is set.
- Otherwise, with Mm = M[k*-1], Mp = M[k*+1], num = Mp - Mm and
  den = 2 M[k*] - Mm - Mp (never negative), the shift is
  64 k* + sign(num) * floor(32 \|num\| / den), and 64 k* when den is 0.
  The quotient lies between 0 and 32, because \|num\| <= den.

Because ties go to the lower lag, den is at least 1 for an interior peak and
the quotient never reaches -32. The shift therefore lies between -768 and
+704 and is carried as a 12-bit two's complement field.

Applied shift and mode
~~~~~~~~~~~~~~~~~~~~~~

The mode is two bits: bit 0 applies the shift and bit 1 applies the phase.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Applied shift s
     - Rotation
   * - 0
     - bypass
     - 0
     - none
   * - 1
     - shift only
     - measured shift
     - none
   * - 2
     - phase only
     - 0
     - by the peak bin
   * - 3
     - full
     - measured shift
     - by the peak bin

Every role runs in every mode, so a pair takes the same time whatever its
mode and its histogram is always filled and its peak always found. The
record always carries the measured shift and the peak bin.

Interpolation
~~~~~~~~~~~~~

With the applied shift s, k = s >>> 6 and f = s & 63. Each component of the
shifted reference pixel n is

.. code-block:: text

   ref'[n] = (ref[n+k] * (64 - f) + ref[n+k+1] * f + 32) >>> 6

with ref[m] = 0 for m outside 0 to 511. The result is a convex combination of
16-bit values, so it fits 16 bits. With s = 0 it equals ref[n] exactly.
``shift_apply`` and ``phase_correct`` both use this formula, through one module
(``interpolate``).

Conjugate product and CORDIC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each pixel n in the window, with cur12 and ref'12 truncated as in the
correlation (component >>> 4):

.. code-block:: text

   x0 = ci*ri + cq*rq        (25-bit signed)
   y0 = cq*ri - ci*rq

A CORDIC in vectoring mode, with 27-bit signed x and y and a 16-bit angle z
(65,536 units a turn), then gives the phase and magnitude:

.. code-block:: text

   if x0 < 0:  x = -x0, y = -y0, z = 32768
   else:       x =  x0, y =  y0, z = 0
   for i in 0 .. 13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   z = z mod 65536
   bin = z >> 8                        (bits 15:8)
   mag = min(x >> 1, 2^23 - 1)         (23 bits)

A[i] = round(atan(2^-i) x 65536 / 2 pi) for i = 0 to 13:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
The updates in one iteration use the x and y of the previous one. Bin P
covers phases from 2 pi P / 256 to 2 pi (P + 1) / 256.

Histogram and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~

Each histogram has 256 bins in two banks of unsigned 32-bit words. Pixel n adds its
magnitude to bin ``bin[n]`` of the even bank when n is even and of the odd
bank when n is odd. A bank holds at most 256 x (2^23 - 1) and the sum of both
banks of one bin at most 512 x (2^23 - 1), so neither wraps at 32 bits. The
peak bin P is the bin with the largest sum of both banks, and ties go to the
lowest bin. A window that selects no pixel leaves every bin at 0, so P is 0.

Rotation
~~~~~~~~

The peak phase is the centre of bin P, phi = (2P + 1) pi / 256. With mode bit
1 set the current pixel is rotated by -phi:

.. code-block:: text

   cur'.I = sat16((ci16*c + cq16*s + 16384) >>> 15)
   cur'.Q = sat16((cq16*c - ci16*s + 16384) >>> 15)

where ci16 and cq16 are the full 16-bit components, sat16 clamps to -32,768
to 32,767, and (c, s) are cos phi and sin phi scaled by 32,768. They come from
a 64-entry table T[r] = round(cos((2r + 1) pi / 256) x 32768), with P = 64q + r:

.. list-table::
   :header-rows: 1

   * - q
     - c
     - s
   * - 0
     - T[r]
     - T[63-r]
   * - 1
     - -T[63-r]
     - T[r]
   * - 2
     - -T[r]
     - -T[63-r]
   * - 3
     - T[63-r]
     - -T[r]

T runs from 32,766 (r = 0) to 402 (r = 63). With mode bit 1 clear the current
pixel passes unchanged.

Output
~~~~~~

Output beat n (0 to 511) carries pixel n of the pair: cur'[n] in bits 63:32
(I in 47:32, Q in 63:48) and ref'[n] in bits 31:0 (I in 15:0, Q in 31:16).
TLAST is set on beat 511. TUSER carries the pair's record on every beat.

.. list-table:: Record (TUSER and the LAST_RECORD register)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - shift
     - measured shift, two's complement, 1/64 pixel
   * - 19:12
     - bin
     - peak phase bin P
   * - 21:20
     - mode
     - the mode that the pair took
   * - 22
     - edge
     - peak lag at -12 or +11, no parabola fit
   * - 23
     - no_peak
     - every lag magnitude was zero
   * - 24
     - framing
     - a TLAST error on either input A-line of this pair
   * - 31:25
     - sequence
     - pairs admitted since the last core reset, modulo 128, starting at 0

Stream framing
--------------

An input A-line is exactly 256 beats, counted from the first beat that its
stream delivers into a slot. TLAST is expected on beat 255. A beat with TLAST
set before beat 255, or beat 255 without TLAST, sets the pair's framing flag
and the stream's sticky bit in the ERROR register. The beat count alone ends
the A-line, so an early, late or missing TLAST never changes which beats form
a pair. TLAST alone cannot show which A-line a beat belongs to, so recovery
from lost beats is by core reset, after which both sources restart at beat 0
of the same pair.

A stream that has delivered its 256 beats holds TREADY low until the other
stream has finished the same pair and a new fill slot is open. So one stream
can run at most one A-line ahead of the other.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Use
   * - current buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 6
     - 416.64 x 118.78
     - 3 slots x even, odd
   * - reference buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 6
     - 416.64 x 118.78
     - 3 slots x even, odd
   * - histogram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - 2 histograms x even, odd bank

Every macro sits behind a wrapper (``sram_sp``, ``sram_tp``) that ties DLY
high and the bit masks to all ones, selects nothing itself, and holds the
register that captures read data. DOUT goes straight to the D pin of that
register. A read presented in cycle c is in the wrapper's register in cycle
c + 2. The slot memory (``slot_mem``) selects each slot's macros for the role
that the slot is in and registers the read data once more, so a role sees its
data in cycle c + 3.

Read data comes 5.20 ns (single-port) and 5.33 ns (two-port) after the clock
at the slow corner. With the 5% derate, a scan flop's setup of about 0.29 ns
and 190 ps of uncertainty, about 0.3 ns and 0.17 ns are left in the period,
which leaves no room for logic between DOUT and its register.

In the histogram banks, port A reads a bin and port B writes it back. A read
presented in cycle c returns in cycle c + 2, the sum is registered in cycle
c + 3 and its write is presented in cycle c + 3. A pixel of the same bank that
addresses the same bin within that distance takes the forwarded sum and never
the macro's read data, because the macro gives undefined data when one port
reads an address that the other writes in the same cycle. The add and its
forwarding multiplexer fit one cycle.

A histogram is cleared through port B during the histogram role of the next
pair, which fills the other histogram, whatever the modes of the two pairs.
After a core reset and after a BIST run both histograms are cleared before
either stream is accepted, because SRAM contents survive both.

Registers
---------

The register port and its map are given in the interface description. The
registers live in the ``clk`` domain. When a slot enters the correlate role
it takes a copy of the mode and window, and every later role and the record
of that pair read the slot's copy.

ERROR holds three sticky bits, each cleared by writing 1 to it. Bits 0 and 1
are the framing bits of the current and reference streams (Stream framing).
Bit 2, output held, is set in every clk cycle in which out_tvalid is high and
out_tready is low at the ports. A bit whose event comes in the cycle of its
clear stays set.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reset
     - Logic
   * - clk
     - clk
     - 6.25 ns (40 ns in capture and shift)
     - rst_n
     - data path, sequencer, registers, BIST
   * - reg_clk
     - reg_clk
     - 40 ns
     - reg_rst_n
     - register port handshake
   * - tck
     - tck
     - 50 ns
     - trst_n
     - test access port

Each clock may run slower, at any ratio to the others. rst_n must then
last at least 32 clk periods and two tck periods, reg_rst_n four reg_clk
periods and trst_n 50 ns. The TCK cycles that a BIST start needs with a
slower clk are given in the interface description (Test access port).

The three clocks are asynchronous to each other. Crossings are the register
handshake (request and acknowledge through two-flop synchronizers, with
address, data and read data held stable and qualified by them) and the BIST
request, acknowledge and status between ``tck`` and ``clk``.

rst_n and reg_rst_n are asserted asynchronously and released through a
two-flop synchronizer in their own domain. In test_mode the synchronizers are
bypassed and each reset pin drives its domain's resets directly. trst_n acts on the TAP
directly, on assertion and release.

.. list-table:: Resets applied alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n
     - 200 ns (32 clk periods)
     - Every slot is emptied and every pair in flight is dropped. An output
       A-line in progress ends at once without TLAST. The registers return
       to their reset values and the sequence count to 0. A pending or
       running BIST is abandoned and its result cleared. cur_tready,
       ref_tready and out_tvalid are low from assertion until both histograms
       have been cleared, 270 cycles or less after release. No register
       access is carried out during the reset. A request already carried
       out keeps its acknowledge. reg_ack rises by the third reg_clk edge
       after the access, during the reset if need be, and stays high until
       reg_req falls, and the access is not repeated. A request not yet
       carried out, or raised during the reset, is not acknowledged during
       it and is carried out after the release, against the reset values,
       if reg_req is still high. reg_ack never falls while reg_req is high,
       and each request is acknowledged once. Both sources must restart at
       beat 0 of the same pair.
   * - reg_rst_n
     - 160 ns (4 reg_clk periods)
     - reg_ack falls and reg_rdata returns to 0. The master must lower
       reg_req in its own reset, at least three clk periods before the
       release, so that reg_ack does not rise after the release without a
       request. A transfer whose reg_req falls before reg_ack rises may or
       may not take effect.
   * - trst_n
     - 50 ns (1 tck period)
     - The TAP enters Test-Logic-Reset with IDCODE selected. A BIST run that
       was started continues, and its result stays in the BIST_RESULT
       register.

The minimum lengths cover the synchronizers that each reset must clear.
200 ns is two tck periods with margin, so the TAP has seen the BIST
acknowledge, running and done fall before the release. rst_n reaches
nothing in the reg_clk domain. 160 ns is the two-flop release synchronizer
of reg_clk with margin.

The clock tree is held to three targets of its own at the slow corner,
measured as the mean of early and late arrival at each clock pin. The clk
flops must lie within 0.40 ns of each other, because the port budgets allow
about 0.3 ns about the mean arrival at the port registers and the tree is
built with a skew bound of 0.25 ns. No flop of any clock may be reached later
than 2.5 ns, 40% of the period, so that the chip's tree can balance the block
against its neighbours. The SRAM clock pins must lead their read registers by
0.2 to 0.6 ns, around the 0.4 ns that the SRAM read path needs.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - clk
     - Purpose
   * - func
     - 0
     - 0
     - 6.25 ns
     - operation
   * - capture
     - 0
     - 1
     - 40 ns
     - scan capture, resets driven from rst_n
   * - shift
     - 1
     - 1
     - 40 ns
     - scan shift at 25 MHz
   * - bist
     - 0
     - 0
     - 6.25 ns
     - memory BIST at speed

Floorplan
---------

The outline is an L: a rectangle of width W and height H = W / 1.6 without
its northeast notch of 0.4 W by 0.45 H, where the FFT engine sits. The L has
0.82 W H. The die is that polygon, so the notch has no rows, grid or pins.

W is fixed at RTL freeze by area. Cells and SRAMs must fill 62% of the L's
core, which is the L less 10.08 um at the sides and 11.34 um at the top and
bottom. The first full pass at 12 lanes (run r1) measured 1,778,571 um2 of
standard cells in the routed layout, clock tree, hold buffers and antenna
diodes included and fill excluded, and the 16 SRAMs take 978,928 um2. The
two need 2,757,499 / 0.62 = 4,447,579 um2 of core. With the core's edges
snapped to the site (0.48 um) and row (3.78 um) grid, W = 2,980 um gives a
die of 2,979.84 by 1,863.54 um and a core of 4,448,212 um2, so utilization
is 62.0%. The notch starts at x = 1,788.00 um and y = 1,024.38 um, and the
die's bounding box is 5,553,051 um2. The reference row then leaves a gap of
0.30 mm between its two groups, where the 67 reference pins need 0.16 mm.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Macro pins face
   * - south edge
     - six reference macros in two groups of three, the reference pins and
       input register in the gap between them
     - north
   * - lane band, about 0.5 mm high, full width
     - the lag lanes and the read registers of both rows
     -
   * - current row, at 0.335 H
     - six current macros in two groups of three about a 0.2 mm gap
     - south
   * - north strip, up to the notch
     - shift_apply, phase_correct, egress, slot_ctrl
     -
   * - north arm, west part
     - four histogram macros in two rows against the west edge with
       phase_hist between them
     - lower row north, upper row south
   * - inner corner
     - the current stream pins, on the notch's west side, and their input
       register
     -
   * - west edge
     - output stream, register port, TAP, scan, clock and reset pins
     -

No pin edge faces a channel narrower than 80 um. The grid has Metal1 rails,
Metal5 straps that cross the macros' Metal4 supply pins, and TopMetal1 and
TopMetal2 straps. Signals stay at or below Metal5.

Each supply net is fed from the chip ring by five taps: three on the south
edge, at W / 6, W / 2 and 5 W / 6, and two on the west edge, at H / 4 and
3 H / 4. A south tap lands on the south end of the TopMetal1 strap nearest its
position, and a west tap on the west end of the nearest TopMetal2 strap.
These ten points are the only sources of the IR drop analysis.

Pin compatibility
~~~~~~~~~~~~~~~~~

Release 2.0 is placed and routed anew and must fit any chip planned for
release 1.0. Its die outline, every pin (name, layer, position and size),
the ten supply taps and the TopMetal1 and TopMetal2 straps are those of
release 1.0. A script compares the final layout with a committed record of
the final DEF of release 1.0 and fails on any difference in them.

Spare cells
~~~~~~~~~~~

Clusters of spare cells are placed so that a later fix can be made in the
metal layers alone. A cluster takes two abutting rows and holds the cells
below, with tie-low cells for its inputs.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Count
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
   * - sg13g2_inv_4, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1,
       sg13g2_xor2_1, sg13g2_buf_2, sg13g2_buf_8
     - 1 each
   * - sg13g2_slgcp_1 (clock gate)
     - 1
   * - sg13g2_sdfrbp_1 (scan flop with reset)
     - 2

The clusters stand in rows along each band between macro rows and along the
north strip, about 300 um apart along a band. In the lane band and in the
band between the histogram rows the two rows of clusters lie beside the
read-register strips. One more cluster stands beside each control unit: the
register port, the TAP, the BIST engine, ``slot_ctrl`` and ``egress``. No
cluster is placed on a macro or its halo, in a channel narrower than 80 um,
or in the inner corner, which is kept for the current stream's pins and
input register.

The inputs of the spare gates are tied low by the cluster's tie cells, at
most seven inputs to a tie cell, and their outputs are left open. Every
spare cell is dont_touch, so that no repair step sizes, moves or removes it.
The spare flops and the spare clock gate take the ungated clk net ahead of
the clock tree, so that the tree balances them with the other flops. The
flops also take the reset of the clk domain and scan_en, and are stitched
into the nearest clk scan chain. Only the flops' D pins and the clock
gate's functional enable are tied, and the clock gate's test enable is on
scan_en like that of every other gate.

Every register of the block must lie within 210 um of a cluster, measured
from its centre to the cluster's centre, and an own check of the routed
layout fails on any register farther away. A register that the rows leave
too far gets one more cluster at the nearest free place. The number of
clusters and the chain lengths come from the layout run. The hand-off
carries a spare list that gives every spare cell with its cluster and
position.

Test
----

Every flop of the ``clk`` and ``reg_clk`` domains is a scan flop, in 16 chains
that never mix clocks. The TAP stays out of the chains. No chain ends on the
first stage of a synchronizer. The SRAM read registers take their capture
value through their scan input in test_mode, so that no unknown from a macro
reaches a chain. Clock gates are sg13g2_slgcp_1 behind the ``clock_gate``
wrapper, with the test enable on scan_en, so they are open during shift and
follow their functional enable in capture.

The BIST engine (``mbist``) runs March C- on all 16 macros through their BIST
pins at the core clock:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The sequence runs twice. In the first pass 0 and 1 mean all-zero and all-one
words. The second pass uses the checkerboard background, in which every odd
bit of the written and the expected word is inverted (bits numbered from 0),
so 0 stands for 0xAAAAAAAA and 1 for 0x55555555. Two neighbouring bits of a
word then hold different values, which detects a bridge between adjacent bit
lines or a coupling fault between neighbouring columns that solid words miss.
In each pass the single-port macros and port A of the two-port macros run
together, and then port B of the two-port macros.

A macro fails if any bit of any read differs from the expected word. The read
check has three stages: the macro's read register, a compare stage placed
beside each macro that registers one mismatch bit for it, and the result. A
run ends only after its last read has passed all three. The run takes
10,244 clk cycles (BIST_STATUS bit 17). STATUS bit 1 is also set while the
start is pending, 10,249 cycles in all from an idle block. ``mbist``
holds MEN and BIST_MEN low for one cycle on either side of every change of
BIST_EN.

A BIST start is requested through the TAP. Admission closes two clk cycles
after a start becomes pending. A pair whose first beat has been accepted on
either stream by then is filled in full, and every pair in flight finishes,
including its output. STATUS bit 4 clears one cycle after bit 1 sets, so a
read can see both set once. Then ``mbist`` runs, both histograms are
cleared, every slot is marked empty, and the streams open again. A start
made while the histograms are being cleared waits until the clear ends.
The start request is held on the ``tck`` side until the ``clk`` side
acknowledges it, so a core reset does not lose a request made during it. A
core reset during a run abandons it and clears its result, and trst_n
leaves a run and its result in place.

Power
-----

At least 90% of the flops sit behind clock gates. Each unit has a coarse gate
next to the clock root of its region, whose enable ``slot_ctrl`` computes a
cycle ahead and registers beside the gate. Synthesis infers finer gates below.
With no pair in flight only the sequencer, the stream handshakes, the register
port and the synchronizers are clocked, and no SRAM has MEN high.

On the final netlist of layout r7 the block takes 64.5 mW at full load,
33.3 mW at half load and 3.98 mW idle at the typical corner (run w1). The
record of run w1 splits these figures into clock, registers, logic and
SRAMs.

Decoupling
~~~~~~~~~~

Release 2.0 places 2,100 pF of decap cells, sg13g2_decap_8 wherever it fits
and sg13g2_decap_4 in narrower gaps. 42% of it lies in the lane band and in
the read-register strips of the histogram macros, and the rest is spread
evenly over the other rows. The amount is set by the room the layout has,
not by the droop that the block allows, as derived below.

The decaps are placed after the repair on extracted wires and before a last
pass of detailed routing, which reroutes any wire that touches their
Metal1. The kit's decap cells are of class SPACER, so the repair's own rounds
of legalization and fill would take them for fillers. Every decap keeps two
sites from other cells and 5 um from a spare cluster.

With inputs always ready the block draws about 1.9 times full load (design
review R5), about 121 mW at the typical corner. An effective
121 mW / (1.2 V)^2 / 160 MHz = 525 pF (C_sw) is then charged in each cycle,
630 pC. If that charge comes from the capacitance C between the rails of
the block alone, a cycle lowers the supply by

.. code-block:: text

   dV = V C_sw / (C_sw + C)

The cells were timed at 1.08 V, 120 mV under the nominal supply. That
margin is split as follows.

.. list-table:: Supply margin at the slow corner
   :header-rows: 1

   * - Share
     - Supply
     - Basis
   * - chip supply, package and ring up to the taps
     - 5% (60 mV)
     - assumed, because no figure is given for the chip's part
   * - static drop of the block at 1.9 times full load
     - 3.0% (36 mV)
     - the limit of 2% at 1.25 times full load, scaled with the load
   * - droop within one cycle
     - 2% (24 mV)
     - what is left

A droop of 24 mV needs C = 525 pF x (1,200 / 24 - 1) = 25.7 nF.

The block's own quiet nets supply part of it. The routed layout of release
1.1 (layout e1) has 1,179 pF of wire capacitance in its extracted SPEF and
1,104 pF of cell inputs by the typical Liberty, 2,284 pF over 137,287 nets.
The net toggles of its full-load power run switch 238 pF a cycle, so at
1.9 times full load about 452 pF switch and 1,832 pF stay quiet. A quiet net
is held at one rail and decouples only through its capacitance to nodes at
the other, which is taken as half, about 0.9 nF. The SRAM pins and
internals and the n-well junctions are not counted, so the figure is low.
``scripts/decap_cap/block_cap.py`` makes these figures from the DEF, SPEF,
SAIF and Liberty.

The capacitance of the decap cells was simulated with ngspice on the kit's
cell netlists and device models, by a small signal at 160 MHz and by the
current of a 100 mV ramp about the bias, which agree within 0.3%
(``scripts/decap_cap/run.py``).

.. list-table:: Decap cells
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Typical, 1.2 V, 25 C
     - Slow, 1.08 V, 125 C
     - Leakage, typical
   * - sg13g2_decap_8
     - 12.70
     - 35.5 fF (2.79 fF/um2)
     - 33.8 fF (2.66 fF/um2)
     - 0.67 nA
   * - sg13g2_decap_4
     - 7.26
     - 17.9 fF (2.47 fF/um2)
     - 17.1 fF (2.35 fF/um2)
     - 0.33 nA

The 24.8 nF still missing would take 8.9 mm2 of sg13g2_decap_8, where layout
e1 has 1.52 mm2 of free sites (its fill cells). The decaps may take about
half of them, because fill, the repair buffers and the router need the
rest, which is 0.76 mm2 or 2,120 pF. The target is therefore 2,100 pF,
about 59,000 sg13g2_decap_8. With the block's own 0.9 nF the droop bound
becomes 1,200 mV x 525 / (525 + 2,100 + 916) = 178 mV (14.8%), against
24 mV allowed and 437 mV without decaps. Their leakage adds about 0.05 mW,
so the idle ratio rises by about 0.1 point.

This bound takes no charge through the taps within the cycle. From the
static drop of release 1.0 (9.90 mV at 66.5 mA, 1.25 times full load) the
grid has about 0.15 ohm from the worst cell to the taps, which with 3 nF
gives a time constant of about 0.45 ns, short against the 6.25 ns cycle.
The droop that the cells see therefore depends mostly on the chip's ring
and package and on the shape of the current within a cycle. No dynamic
drop analysis was run, so the 24 mV allowance is not verified.

The lane band, which holds the read registers of both slot rows, and the
strips beside the histogram macros carry 50.3% of the capacitance toggled
at full load and hold 41.5% of the free sites of layout e1 (0.63 mm2).
Half of their free sites, 0.32 mm2 or 882 pF, is 42% of the target, and
the remaining 1,218 pF take 49% of the free sites elsewhere.

Sizing
------

LANES is a package parameter, one of 4, 5, 6, 8 and 12. At other counts the
extra lanes add cells and no throughput. It is planned at 8 and set after the
first synthesis to the count that comes nearest 110,000 cells.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Memory BIST
     - BIST run (clk cycles)
     - VERSION
     - Identification register
   * - 1.0
     - full layout
     - solid words, two check stages
     - 5,123
     - 0x424D0100
     - 0x1B3E1001
   * - 1.1
     - change to the routed layout of 1.0
     - solid words and checkerboard, three check stages
     - 10,244
     - 0x424D0101
     - 0x2B3E1001
   * - 2.0
     - new layout with the pins of 1.0
     - as 1.1
     - 10,244
     - 0x424D0200
     - 0x3B3E1001
   * - 2.1
     - change to the routed layout of 2.0 in the metal layers
     - as 1.1
     - 10,244
     - 0x424D0201
     - 0x4B3E1001
   * - 2.2
     - new layout with the pins of 1.0
     - as 1.1
     - 10,244
     - 0x424D0202
     - 0x5B3E1001

Release 1.0 runs March C- once, on solid words, and checks each read in two
stages, from the macro's read register straight into the result. Its BIST
passes a bridge between neighbouring bits of a word, because solid words
give both bits the same value, and the testbench's bridge runs read
BIST_RESULT 0x00010000 on the release 1.0 RTL. Its engine also settles one
cycle less at the end of a run, and it has 20 fewer scan flops.

Release 1.1 has the function of release 2.0. It was made as a change to the
routed layout of release 1.0, with the new cells in the free sites of the
old logic.

Release 2.0 is placed and routed from the RTL with the outline, pins, supply
taps and top straps of release 1.0. It adds the spare clusters and the
decap cells, which neither earlier release has. Its scan chains also hold
the spare flops, so their lengths differ from those of both earlier
releases. The ports, port budgets, modes, clocks, the registers other than
VERSION and the TAP instructions are the same in releases 1.0, 1.1 and 2.0.

Release 2.1 adds the output-held bit of ERROR to release 2.0 and changes
its identification words. It is made as a change to the routed layout of
release 2.0 in Metal1 to Metal5 and Via1 to Via4 alone, and its new logic
is built from cells of the spare clusters.

Release 2.2 keeps the register port's handshake through rst_n (Changes
from release 2.1) and changes the identification words. It is placed and
routed anew from the RTL with the floorplan, pins, supply taps, top straps,
spare clusters and decaps of release 2.0.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

The angiography stage can hold the output stream off. While it does, the
slot being sent cannot be freed, and once all three slots hold pairs the
block holds cur_tready low against the FFT engine, which cannot wait because the swept source does
not pause. Release 2.0 has no register that shows whether the output was
ever held off, so software cannot tell this cause of a stalled input from
the others. Release 2.1 records it in ERROR.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - ERROR bit 2
     - reads 0, writes ignored
     - output held: set in every clk cycle in which out_tvalid is high and
       out_tready low, cleared by writing 1, 0 after rst_n
   * - VERSION
     - 0x424D0200
     - 0x424D0201
   * - Identification register
     - 0x3B3E1001 (version field 3)
     - 0x4B3E1001 (version field 4)

STATUS, the streams, ERROR bits 0 and 1, every other register, the BIST and
the TAP instructions are those of release 2.0.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 rst_n resets the clk side of the register handshake. A core
reset while the master still holds reg_req after reg_ack makes reg_ack fall
with reg_req high, and after the release the block takes the held reg_req
as a new request and carries out an access with the address and data that
the master then drives, which may be those of its next transfer. Release
2.2 keeps the request synchronizer and the clk side acknowledge out of
rst_n (Clocks and resets, row rst_n).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - register request held through rst_n after reg_ack
     - reg_ack falls during the reset; the request is carried out again
       after the release with the address and data then driven, and
       acknowledged again
     - reg_ack stays high until reg_req falls; the request is not carried
       out again
   * - VERSION
     - 0x424D0201
     - 0x424D0202
   * - Identification register
     - 0x4B3E1001 (version field 4)
     - 0x5B3E1001 (version field 5)

Every register, the streams, the BIST and the TAP instructions are those of
release 2.1.
