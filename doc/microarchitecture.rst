Microarchitecture
=================

This manual gives the modules of ``bmr`` and the signals between them. The
arithmetic and the behaviour at the ports are in the specification and the
interface description.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Clock
     - Function
   * - ``bmr``
     - top
     -
     - ports, clock gates, unit connections
   * - ``bmr_pkg``
     - package
     -
     - LANES, passes, widths, mode codes
   * - ``reset_sync``
     - 2
     - clk, reg_clk
     - asynchronous assertion, synchronized release, bypass in test_mode
   * - ``sync2``
     - several
     - any
     - two-flop synchronizer
   * - ``clock_gate``
     - several
     - clk
     - sg13g2_slgcp_1 with GATE, SCE and CLK
   * - ``sram_sp``
     - 12
     - clk
     - single-port macro, read register, DLY and masks tied
   * - ``sram_tp``
     - 4
     - clk
     - two-port macro, read registers, DLY and masks tied
   * - ``slot_mem``
     - 1
     - clk
     - the 12 slot macros, role selection, read pipeline
   * - ``ingest``
     - 1
     - clk
     - input registers, beat counting, framing check, slot writes
   * - ``slot_ctrl``
     - 1
     - clk
     - slot states, role hand-off, per-slot settings and results, gate
       enables, admission, clearing and BIST sequencing
   * - ``lag_array``
     - 1
     - clk
     - reference broadcast, current delay line, LANES ``lag_lane``
   * - ``lag_lane``
     - LANES
     - clk
     - two complex multipliers and a 34-bit complex accumulator
   * - ``peak_pick``
     - 1
     - clk
     - magnitudes, arg max, parabola fit by serial division
   * - ``interpolate``
     - 2
     - clk
     - two-pixel linear interpolation of the reference by a shift
   * - ``shift_apply``
     - 1
     - clk
     - slot reads, interpolation, conjugate product, two CORDICs
   * - ``cordic``
     - 2
     - clk
     - 14-stage vectoring CORDIC, bin and magnitude
   * - ``phase_hist``
     - 1
     - clk
     - four two-port macros, read-add-write with forwarding, peak search,
       clearing
   * - ``phase_correct``
     - 1
     - clk
     - slot reads, interpolation, rotation by the peak bin, flow control
   * - ``egress``
     - 1
     - clk
     - output register and skid buffer, TLAST, record
   * - ``regs``
     - 1
     - clk
     - register file
   * - ``reg_port``
     - 1
     - reg_clk, clk
     - request and acknowledge handshake across the clocks
   * - ``tap``
     - 1
     - tck
     - IEEE 1149.1 controller, IDCODE, BIST request and status
   * - ``mbist``
     - 1
     - clk
     - BIST request synchronizer, March C- engine with solid and
       checkerboard passes, compare stages, result

Conventions
-----------

Every ``clk`` domain flop is reset by ``rst_n`` (active low, asynchronous
assertion, from ``reset_sync``) unless it holds only data that a valid bit
qualifies, or belongs to the register port's handshake (below). Unit ports are active high. A unit receives its clock through its
coarse gate in ``bmr``, and ``slot_ctrl`` opens that gate one cycle before it
raises the unit's ``start``.

A role unit sees ``start`` high for one cycle with its parameters valid, and
the parameters stay stable until the unit raises ``done`` for one cycle. Its
results are valid with ``done`` and stay until the next ``start``.

A slot read is presented by registered outputs ``*_re`` and ``*_addr`` in
cycle c. ``slot_mem`` returns ``*_rdata`` (even pixel in 31:0, odd pixel in
63:32) in cycle c + 3, with no valid bit: the unit delays its own valid by
three cycles.

Unit ports
----------

``slot_mem``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     -
   * - fill_act, fill_slot
     - in
     - 1, 2
     - fill role active and its slot
   * - corr_act, corr_slot, hist_act, hist_slot, out_act, out_slot
     - in
     - 1, 2
     - the other roles likewise
   * - cur_we, cur_waddr, cur_wdata
     - in
     - 1, 8, 64
     - ingest's current write
   * - ref_we, ref_waddr, ref_wdata
     - in
     - 1, 8, 64
     - ingest's reference write
   * - corr_cur_re, corr_cur_addr, corr_ref_re, corr_ref_addr
     - in
     - 1, 8, 1, 8
     - correlate reads
   * - corr_cur_rdata, corr_ref_rdata
     - out
     - 64, 64
     -
   * - hist_cur_re, hist_cur_addr, hist_ref_re, hist_ref_addr
     - in
     - 1, 8, 1, 8
     - histogram reads
   * - hist_cur_rdata, hist_ref_rdata
     - out
     - 64, 64
     -
   * - out_cur_re, out_cur_addr, out_ref_re, out_ref_addr
     - in
     - 1, 8, 1, 8
     - output reads
   * - out_cur_rdata, out_ref_rdata
     - out
     - 64, 64
     -
   * - bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din
     - in
     - 1, 1, 1, 1, 8, 32
     - BIST pins, common to the 12 macros
   * - bist_dout
     - out
     - 384
     - read registers, macro i in bits 32i + 31 to 32i, numbered as in
       BIST_RESULT

``lag_array`` and ``peak_pick``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - start
     - in
     - 1
     - to ``lag_array``
   * - first, last
     - in
     - 9, 9
     - the slot's window
   * - cur_re, cur_addr, ref_re, ref_addr, cur_rdata, ref_rdata
     - 
     -
     - slot reads (correlate client)
   * - done
     - out
     - 1
     - from ``peak_pick``
   * - shift, lag_edge, no_peak
     - out
     - 12, 1, 1
     - from ``peak_pick``, as in the record

``lag_array`` passes the 24 complex sums to ``peak_pick`` one lag a cycle
(``acc_valid``, ``acc_lag`` 5 bits for lag + 12, ``acc_re``, ``acc_im`` 34
bits each, ``acc_last``).

``shift_apply`` and ``phase_hist``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - start, shift, first, last
     - in
     - 1, 12, 9, 9
     - to ``shift_apply``; shift is the applied shift
   * - cur_re, cur_addr, ref_re, ref_addr, cur_rdata, ref_rdata
     -
     -
     - slot reads (histogram client)
   * - start, hist_sel
     - in
     - 1, 1
     - to ``phase_hist``, in the same cycle as ``shift_apply``
   * - done, peak_bin
     - out
     - 1, 8
     - from ``phase_hist``
   * - init_clear, clear_busy
     - in, out
     - 1, 1
     - clear both histograms (after reset and BIST); busy until clear
   * - tpa_bist_*, tpb_bist_*, tpa_dout, tpb_dout
     -
     -
     - BIST pins of ports A and B, and read registers (128 bits each,
       histogram h bank b in word 2h + b)

``shift_apply`` passes ``phase_hist`` one pixel pair a cycle: ``px_valid``,
``px_even_use``, ``px_even_bin`` (8), ``px_even_mag`` (23), ``px_odd_use``,
``px_odd_bin``, ``px_odd_mag`` and ``px_last``. A pixel outside the window has
its ``use`` bit clear.

``phase_correct`` and ``egress``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - start, shift, rotate, bin, record
     - in
     - 1, 12, 1, 8, 32
     - shift is the applied shift; rotate is mode bit 1
   * - cur_re, cur_addr, ref_re, ref_addr, cur_rdata, ref_rdata
     -
     -
     - slot reads (output client)
   * - out_tvalid, out_tready, out_tdata, out_tuser, out_tlast
     -
     -
     - output stream
   * - done
     - out
     - 1
     - from ``egress``: beat 511 has transferred
   * - pair_sent, sent_record
     - out
     - 1, 32
     - from ``egress``, with ``done``, for PAIR_COUNT and LAST_RECORD

``mbist``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n, scan_en
     - in
     - 1
     - free-running clock; the engine has its own gate
   * - bist_req
     - in
     - 1
     - from ``tap``, in the tck domain
   * - bist_ack
     - out
     - 1
     - to ``tap``: the synchronized request, echoed
   * - pending
     - out
     - 1
     - a request has been seen and the run has not started
   * - go
     - in
     - 1
     - from ``slot_ctrl``: no pair in flight, run now
   * - running, done, fail, failed
     - out
     - 1, 1, 16, 1
     - result, held until the next request or rst_n; failed is set when
       any fail bit is
   * - sp_bist_*, tpa_bist_*, tpb_bist_*
     - out
     -
     - BIST pins (en, men, wen, ren, addr 8, din 32)
   * - sp_dout, tpa_dout, tpb_dout
     - in
     - 384, 128, 128
     - read registers

The engine runs March C- on the single-port macros and port A of the
two-port macros together, then on port B, first on solid words and then
again with ``background`` set. The even bits of every BIST data bus come
from ``din`` and the odd bits from a register of their own (``din_odd``),
which holds the complement of ``din`` while ``background`` is set. Each read
word is compared bit by bit with the expected word, built the same way, two
cycles after the read. A register for each macro (``mismatch_held``),
placed beside the macro, holds its mismatch bit for one cycle, and ``fail``
and ``failed`` take it from there. After the last read the state machine
passes DRAIN and SETTLE before EXIT, so that the last read reaches the
result.

``tap``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - tck, trst_n, tms, tdi, tdo
     -
     - 1
     - TAP pins
   * - bist_req, bist_ack
     - out, in
     - 1, 1
     - BIST request, held until the acknowledge (synchronized inside)
   * - bist_running, bist_done, bist_fail
     - in
     - 1, 1, 16
     - ``clk`` domain status; running and done are synchronized inside,
       and fail is sampled only while the synchronized done is high

``regs`` and ``reg_port``

``reg_port`` synchronizes reg_req into ``clk``, presents a one-cycle access
(``acc_valid``, ``acc_write``, ``acc_addr``, ``acc_wdata``) to ``regs``,
captures ``acc_rdata`` in the same cycle into a flop with no reset, raises the
``clk`` side acknowledge, and captures the read data into reg_clk flops on the
synchronized rise of that acknowledge. The request synchronizer and the
``clk`` side acknowledge (``ack_clk``) have no reset. ``ack_clk`` is set by
the access and cleared once the synchronized reg_req is low, and a core
reset, which holds ``acc_valid`` low, leaves it set while reg_req stays
high, so a request already carried out is not carried out again after the
release. Both clear within three ``clk`` edges of reg_req falling from any
start state. ``regs`` holds CONTROL, WINDOW, ERROR,
PAIR_COUNT and LAST_RECORD and reads STATUS and BIST_RESULT from
``slot_ctrl`` and ``mbist``.

ERROR is the register ``error`` of three flops. Bits 0 and 1 take the framing
flags of ``ingest``, and bit 2 takes ``out_held``, which ``bmr`` forms from
the ports as out_tvalid and not out_tready. That is the complement of the
load enable of the output register in ``egress`` (``out_load``). Each bit is
set when its input is high, and cleared by a write of 1 in a cycle in which
its input is low.

Sequencing decisions
--------------------

Each role goes through idle, arm (its clock gate opens and its parameters
and record are registered), run (``start`` in the first cycle) and a tail
cycle after ``done``, so that the unit sees one more edge to drop ``done``.
The slots rotate 0, 1, 2 with one pointer for each role, which hands each
role the oldest ready slot. The sequence count and the framing flag are
stored at the end of fill. hist_sel toggles at the end of each histogram
role and returns to 0 after BIST. The role gates are held open while rst_n
is asserted, so that every unit sees the reset. The memory gate is open
while any slot is not empty and during BIST.

Each input port has one register rather than a two-entry skid buffer:
TREADY is computed a cycle ahead from TVALID and the beat counts, and a beat
is accepted only once its slot is assigned, so a second entry could never
fill. Role overheads of a few cycles bring the pair interval at 12 lanes to
632 cycles against the 593 of the specification's table, inside the 912
allowed.

Releases
--------

This manual is of release 2.1. Release 2.0 has the same RTL apart from
``error[2]``, ``out_held`` and its VERSION and IDCODE words, and release 1.1
has the RTL of release 2.0 apart from its VERSION and IDCODE words. In
release 1.0 ``mbist`` has no ``background``, ``din_odd``,
``mismatch_held`` or SETTLE state: it writes ``din`` to every
bit, compares each read with an all-zero or all-one word and takes the
mismatch bits straight into ``fail``. The spare cells and decap cells of
release 2.0 are added by the layout and have no module in the RTL.
