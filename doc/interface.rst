Interface
=========

The block has three AXI4-Stream interfaces on ``clk``, a register port on its
own clock, a test access port, and scan ports. Every input is sampled and
every output launched on the rising edge of its clock, except TDO, which
changes on the falling edge of TCK.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 160 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - cur_tvalid
     - in
     - 1
     - clk
     - current stream valid
   * - cur_tready
     - out
     - 1
     - clk
     - current stream ready
   * - cur_tdata
     - in
     - 64
     - clk
     - two current pixels, pixel 2m in 31:0
   * - cur_tlast
     - in
     - 1
     - clk
     - last beat of a current A-line (beat 255)
   * - ref_tvalid
     - in
     - 1
     - clk
     - reference stream valid
   * - ref_tready
     - out
     - 1
     - clk
     - reference stream ready
   * - ref_tdata
     - in
     - 64
     - clk
     - two reference pixels, pixel 2m in 31:0
   * - ref_tlast
     - in
     - 1
     - clk
     - last beat of a reference A-line (beat 255)
   * - out_tvalid
     - out
     - 1
     - clk
     - output stream valid
   * - out_tready
     - in
     - 1
     - clk
     - output stream ready
   * - out_tdata
     - out
     - 64
     - clk
     - corrected current pixel in 63:32, shifted reference pixel in 31:0
   * - out_tuser
     - out
     - 32
     - clk
     - the pair's record, on every beat
   * - out_tlast
     - out
     - 1
     - clk
     - beat 511 of a pair
   * - reg_clk
     - in
     - 1
     -
     - register clock, 25 MHz
   * - reg_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - request
   * - reg_write
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 6
     - reg_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is high
   * - tck
     - in
     - 1
     -
     - test clock, 20 MHz
   * - tms
     - in
     - 1
     - tck
     - test mode select
   * - tdi
     - in
     - 1
     - tck
     - test data in
   * - tdo
     - out
     - 1
     - tck (falling)
     - test data out
   * - trst_n
     - in
     - 1
     - async
     - test reset, active low
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - scan test mode
   * - scan_in
     - in
     - 16
     - clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - clk
     - scan chain outputs

In functional mode scan_en and test_mode are held low. Before scan insertion
scan_out is driven low.

Streams
-------

A beat transfers on a rising edge of clk where TVALID and TREADY are both
high. The block follows AXI4-Stream: it never waits for TREADY before raising
out_tvalid, and holds out_tdata, out_tuser and out_tlast stable while
out_tvalid is high and out_tready low. Every stream port has a register or a
registered skid buffer directly behind it, so TREADY is a register output.

A pair is admitted when a slot is free, the histograms are clear and no BIST
is pending. Both input streams of a pair are written into the same slot. A
stream that has delivered 256 beats holds TREADY low until the other stream
has delivered its 256 and a new slot is open. The order in which the two
streams deliver their beats is free.

The framing rule is given in the specification: 256 beats make an A-line,
whatever TLAST says. A TLAST error sets the pair's framing flag and a sticky
bit in ERROR.

Every clk cycle in which out_tvalid is high and out_tready low sets the
sticky output-held bit in ERROR (bit 2).

Output pairs leave in the order in which they were admitted. With out_tready
always high and the units idle, the first output beat of a pair follows its
last input beat by at most 1,450 + 256 (P - 3) cycles, where P = ceil(24 /
LANES).

Register port
-------------

The register port is a four-phase handshake on reg_clk:

1. The master drives reg_addr, reg_write and reg_wdata, and raises reg_req
   at a later reg_clk edge. It holds all four until reg_ack rises.
2. The block performs the access on ``clk`` and raises reg_ack. reg_rdata is
   valid from the edge on which reg_ack rises until reg_ack falls.
3. The master lowers reg_req.
4. The block lowers reg_ack. The master may raise reg_req again only after
   it has seen reg_ack low.

A transfer takes about three reg_clk periods and three clk periods each way.
A write takes effect in the ``clk`` domain before reg_ack rises. A read
returns the value at one ``clk`` edge between the rise of reg_req and the
rise of reg_ack.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CONTROL
     - read, write
     - 0x00000003
     - 1:0 mode (0 bypass, 1 shift only, 2 phase only, 3 full)
   * - 0x01
     - WINDOW
     - read, write
     - 0x01FF0000
     - 8:0 first pixel, 24:16 last pixel
   * - 0x02
     - STATUS
     - read
     - 0x00000000
     - 0 a pair is in flight, from the clk edge that accepts its first beat
       to the edge on which PAIR_COUNT counts it, 1 BIST pending or running,
       2 BIST done, 3 BIST failed on some macro, 4 streams open to a new
       pair (a slot is free, the histograms are clear and no BIST is
       pending), clear while a pair is being filled. An idle block reads
       0x00000010 once the histograms are cleared after reset.
   * - 0x03
     - ERROR
     - read, write 1 to clear
     - 0x00000000
     - 0 current framing error, 1 reference framing error, 2 output held
       (out_tvalid high and out_tready low in some clk cycle)
   * - 0x04
     - PAIR_COUNT
     - read
     - 0x00000000
     - pairs whose last output beat has been sent, modulo 2^32
   * - 0x05
     - LAST_RECORD
     - read
     - 0x00000000
     - record of the last pair whose last output beat has been sent
   * - 0x06
     - BIST_RESULT
     - read
     - 0x00000000
     - 15:0 fail bit of each macro, 16 done
   * - 0x07
     - VERSION
     - read
     - 0x424D0202
     - fixed word that identifies the release (see Releases)

Bits that a register does not list read 0 and ignore writes. Addresses 0x08
to 0x3F read 0 and ignore writes. A write to a read-only register is ignored.

BIST_RESULT bit 4s + b is slot s (0 to 2) with b: 0 current even, 1 current
odd, 2 reference even, 3 reference odd. Bit 12 + 2h + b is histogram h (0 or
1), bank b (0 even, 1 odd).

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONTROL or WINDOW written while pairs are in flight
     - Each pair uses the mode and window that the registers held when its
       slot entered the correlate role. A pair that enters after reg_ack rose
       uses the new value, one that entered before reg_req rose the old one,
       and one in between either. Every later pair of a pair that took the
       new value takes it too. The record's mode field shows the mode taken.
   * - ERROR cleared in the cycle that a framing error is found or an
       output beat is held
     - The new event wins: the bit stays set.
   * - PAIR_COUNT or LAST_RECORD read as a pair ends
     - Both change together on the clock edge after the one where the last
       output beat transfers. A read returns the values before or after that
       edge, never a mix, because both are read on one edge.
   * - Two pixels of one bank that address the same histogram bin within
       three cycles
     - Each sees the sum of all earlier pixels of that bin. The result
       equals the sum taken in pixel order.
   * - A register request during rst_n
     - No access is carried out during rst_n. A request already carried out
       when rst_n is asserted keeps its acknowledge. reg_ack rises by the
       third reg_clk edge after the access, during the reset if need be,
       and stays high until reg_req falls, and the access is not repeated
       after the release. A request not yet carried out, or raised during
       rst_n, is not acknowledged during the reset. It is carried out after
       the release, against the reset values, if reg_req is still high.
       reg_ack never falls while reg_req is high, and each request is
       acknowledged once.
   * - A BIST start while pairs are in flight, or while only one stream has
       begun a pair
     - The pair that has begun, or that begins in the two clk cycles after
       the start becomes pending, is filled in full, every pair in flight is
       sent in full, and then the BIST runs. The streams reopen once the
       histograms have been cleared after it.
   * - A BIST start while a BIST run is in progress
     - The new start is held pending and the run in progress completes.
       Its result is then cleared, and a new full run starts after the
       histograms have been cleared. STATUS bit 1 stays set until the new
       run ends, and the result then held is that of the new run. Further
       starts while one is pending add no run.
   * - One stream far ahead of the other
     - The stream that is ahead stalls after 256 beats of the open pair.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001 in Capture-IR. trst_n resets the controller to
Test-Logic-Reset asynchronously, and its release is not synchronized, so the
first TCK edge after trst_n rises is already seen. TDO changes on the falling
edge of TCK and is 0 outside the Shift-IR and Shift-DR states.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0000
     - EXTEST
     - bypass (1 bit)
   * - 0b0001
     - IDCODE
     - identification (32 bits), the default after reset
   * - 0b0010
     - SAMPLE/PRELOAD
     - bypass (1 bit)
   * - 0b1000
     - BIST_START
     - bypass (1 bit). Entering Run-Test/Idle with this instruction
       requests a BIST run. The request crosses to clk in the four TCK
       cycles after the entry, so TCK must run for at least four more
       cycles, in any state.
   * - 0b1001
     - BIST_STATUS
     - status (18 bits): 15:0 fail bits, 16 done, 17 running. The fail
       bits read 0 until done is set.
   * - 0b1111
     - BYPASS
     - bypass (1 bit)

Other codes select the bypass register. The block has no board-level pins, so
EXTEST and SAMPLE/PRELOAD select the bypass register and the chip's boundary
register is left to the pad ring.

The four TCK cycles of a BIST start hold with clk at 160 MHz, for a start
entered at least two TCK cycles after the previous request was withdrawn.
For a start made during rst_n they count from its release. In general the
TAP raises the request at the first TCK edge after the entry, or at the
third after the previous request's acknowledge has fallen if that is later.
clk acknowledges it on its third edge after that, or on its fifth after the
release of rst_n, and the TAP withdraws it on the third TCK edge after the
acknowledge. TCK must run until then. If it stops before the request is
raised, the run waits for TCK. If it stops between the two, the run comes,
but the request stays raised and a later rst_n alone starts another run.

The identification register reads 0x5B3E1001: version 0x5 in 31:28, part
number 0xB3E1 in 27:12, manufacturer field 0 in 11:1, and 1 in bit 0. The
manufacturer field is set at chip integration through the ``IDCODE``
parameter of ``bmr``.

Releases
--------

This description is of release 2.2. Releases 2.1 and earlier differ in
the register port under rst_n: a core reset clears the clk side of the
handshake, so reg_ack falls during the reset even while reg_req is high,
and a request still held after its acknowledge is taken as new after the
release and carried out with the address and data then driven. Release 2.1
differs otherwise only in its identification values. Release 2.0 has no
output-held bit (ERROR bit 2 reads 0 and ignores writes). Release 1.1 has the function of release 2.0 and
differs from it only in its identification values and scan chain lengths.
Release 1.0 runs the memory BIST on solid words only, so a run takes 5,123
clk cycles against 10,244 and misses a bridge between neighbouring bits of
a word. The March sequence and the run lengths are given in the Test
section of the specification. In every release the ports, their timing,
the modes and clocks, the registers other than ERROR and VERSION and the
TAP instructions are the same, and so is every outcome in the table of
concurrent requests for the bits that a release has, except that of a
register request during rst_n. The integration
description gives the chain lengths of each release. Software can tell the
releases apart by the VERSION register or the identification register.

.. list-table:: Release identification
   :header-rows: 1

   * - Release
     - VERSION (0x07)
     - Identification register
   * - 1.0
     - 0x424D0100
     - 0x1B3E1001
   * - 1.1
     - 0x424D0101
     - 0x2B3E1001
   * - 2.0
     - 0x424D0200
     - 0x3B3E1001
   * - 2.1
     - 0x424D0201
     - 0x4B3E1001
   * - 2.2
     - 0x424D0202
     - 0x5B3E1001

The identification values are given with the default manufacturer field.
