--- a/rtl/bmr_pkg.sv
+++ b/rtl/bmr_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [1:0] MODE_PHASE = 2'd2;
   localparam logic [1:0] MODE_FULL = 2'd3;
 
-  localparam logic [31:0] VERSION = 32'h424D_0100;
-  localparam logic [31:0] IDCODE_DEFAULT = 32'h1B3E_1001;
+  localparam logic [31:0] VERSION = 32'h424D_0101;
+  localparam logic [31:0] IDCODE_DEFAULT = 32'h2B3E_1001;
 
 endpackage
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -38,10 +38,12 @@
     ENTER,
     MARCH,
     DRAIN,
+    SETTLE,
     EXIT
   } bist_state_t;
 
-  // march elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
+  // march elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0,
+  // run on solid words, then on the checkerboard background
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
 
   logic        request_sync;
@@ -54,6 +56,8 @@
   bist_state_t state_next;
   logic        port_b;
   logic        port_b_next;
+  logic        background;
+  logic        background_next;
   logic [2:0]  element;
   logic [2:0]  element_next;
   logic        second_op;
@@ -73,11 +77,15 @@
   logic        wen;
   logic        ren;
   logic        din;
+  logic        din_odd;
 
   logic [1:0]  check_a;
   logic [1:0]  check_b;
   logic [1:0]  expect_one;
+  logic [1:0]  expect_odd;
+  logic [31:0] expect_word;
   logic [15:0] mismatch;
+  logic [15:0] mismatch_held;
 
   // request synchronizer and pending, always clocked
   sync2 u_request_sync (
@@ -116,6 +124,7 @@
   always_comb begin
     state_next = state;
     port_b_next = port_b;
+    background_next = background;
     element_next = element;
     second_op_next = 1'b0;
     addr_next = addr;
@@ -128,6 +137,7 @@
       ENTER: begin
         state_next = MARCH;
         port_b_next = 1'b0;
+        background_next = 1'b0;
         element_next = 3'd0;
         addr_next = 8'd0;
       end
@@ -143,11 +153,19 @@
           port_b_next = 1'b1;
           element_next = 3'd0;
           addr_next = 8'h00;
+        end else if (!background) begin
+          background_next = 1'b1;
+          port_b_next = 1'b0;
+          element_next = 3'd0;
+          addr_next = 8'h00;
         end else begin
           state_next = DRAIN;
         end
       end
       DRAIN: begin
+        state_next = SETTLE;
+      end
+      SETTLE: begin
         state_next = EXIT;
       end
       default: begin
@@ -164,6 +182,7 @@
       state <= IDLE;
       running <= 1'b0;
       port_b <= 1'b0;
+      background <= 1'b0;
       element <= 3'd0;
       second_op <= 1'b0;
       addr <= 8'd0;
@@ -176,6 +195,7 @@
       state <= state_next;
       running <= (state_next != IDLE);
       port_b <= port_b_next;
+      background <= background_next;
       element <= element_next;
       second_op <= second_op_next;
       addr <= addr_next;
@@ -188,9 +208,10 @@
     end
   end
 
-  // write data, qualified by wen
+  // write data, qualified by wen, with odd bits inverted in the checkerboard pass
   always_ff @(posedge engine_clk) begin
     din <= element_next[0];
+    din_odd <= element_next[0] ^ background_next;
   end
 
   // read check, aligned with the read registers two cycles on
@@ -206,15 +227,29 @@
 
   always_ff @(posedge engine_clk) begin
     expect_one <= {expect_one[0], !element[0]};
+    expect_odd <= {expect_odd[0], !element[0] ^ background};
   end
 
+  assign expect_word = {16{expect_odd[1], expect_one[1]}};
+
   always_comb begin
     for (int i = 0; i < 12; i++) begin
-      mismatch[i] = check_a[1] && (expect_one[1] ? !(&sp_dout[32*i +: 32]) : |sp_dout[32*i +: 32]);
+      mismatch[i] = check_a[1] && |(sp_dout[32*i +: 32] ^ expect_word);
     end
     for (int i = 0; i < 4; i++) begin
-      mismatch[12+i] = (check_a[1] && (expect_one[1] ? !(&tpa_dout[32*i +: 32]) : |tpa_dout[32*i +: 32]))
-                    || (check_b[1] && (expect_one[1] ? !(&tpb_dout[32*i +: 32]) : |tpb_dout[32*i +: 32]));
+      mismatch[12+i] = (check_a[1] && |(tpa_dout[32*i +: 32] ^ expect_word))
+                    || (check_b[1] && |(tpb_dout[32*i +: 32] ^ expect_word));
+    end
+  end
+
+  // Third check stage, placed beside each macro so that one bit of each
+  // crosses the die. The engine settles one cycle longer at the end of a run
+  // so that the last read still reaches the result.
+  always_ff @(posedge engine_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mismatch_held <= 16'h0000;
+    end else begin
+      mismatch_held <= mismatch;
     end
   end
 
@@ -232,8 +267,8 @@
       failed <= 1'b0;
     end else begin
       done <= done || (state == EXIT);
-      fail <= fail | mismatch;
-      failed <= failed || (|mismatch);
+      fail <= fail | mismatch_held;
+      failed <= failed || (|mismatch_held);
     end
   end
 
@@ -242,20 +277,20 @@
   assign sp_bist_wen = wen;
   assign sp_bist_ren = ren;
   assign sp_bist_addr = addr;
-  assign sp_bist_din = {32{din}};
+  assign sp_bist_din = {16{din_odd, din}};
 
   assign tpa_bist_en = bist_en;
   assign tpa_bist_men = men_a;
   assign tpa_bist_wen = wen;
   assign tpa_bist_ren = ren;
   assign tpa_bist_addr = addr;
-  assign tpa_bist_din = {32{din}};
+  assign tpa_bist_din = {16{din_odd, din}};
 
   assign tpb_bist_en = bist_en;
   assign tpb_bist_men = men_b;
   assign tpb_bist_wen = wen;
   assign tpb_bist_ren = ren;
   assign tpb_bist_addr = addr;
-  assign tpb_bist_din = {32{din}};
+  assign tpb_bist_din = {16{din_odd, din}};
 
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -132,7 +132,34 @@
        all macros pass), a BIST started with pairs in flight, and one
        started while only the current stream has begun a pair, with
        ``trst_n`` pulsed while it runs; no pair is admitted while a BIST is
-       pending or running and pairs before and after it check clean
+       pending or running and pairs before and after it check clean. The run
+       ends with interrupted BISTs. ``rst_n`` in the checkerboard pass
+       abandons the BIST and leaves BIST_RESULT, BIST_STATUS and STATUS at
+       0, and a full one follows. After ``trst_n`` in the checkerboard pass
+       the BIST goes on to its end, and its result survives a second
+       ``trst_n``. A new start in the checkerboard pass gives a second full
+       BIST after the first. BIST_STATUS reads running alone in the
+       checkerboard pass.
+     -
+   * - bist_bridge
+     - a wired-AND and a wired-OR of two neighbouring read data bits, each
+       on a single-port macro, on port A and on port B of a histogram
+       macro, with one BIST for each, which must set only that macro's bit
+       of BIST_RESULT and STATUS bit 3, and a last run with the bridges
+       released, which must pass
+     -
+   * - bist_faults
+     - a good memory, with the run length seen through BIST_STATUS, a stuck
+       bit on each of the 16 macros in turn, a fault that shows only on the
+       last read of the run (port B of ``hist1_odd``, 0xFF in the final
+       up(r0) of the checkerboard pass) and one that shows only on the last
+       read of the solid pass (port B of ``hist0_even``), with one BIST for
+       each, in which only the faulty macro fails. The run ends with the
+       interrupted BISTs of ``bist``, here with faults. The solid pass has
+       found a stuck bit before ``rst_n``, which must clear it. A bridge on
+       port B is found after ``trst_n`` and kept through the second one. A
+       stuck bit seen by the first run alone must not reach the result of
+       the second.
      -
    * - tap
      - IDCODE read from the first TCK edge after ``trst_n`` rises, IDCODE
@@ -155,9 +182,94 @@
        the file and with the model
      -
 
+``bist_bridge`` and ``bist_faults`` need the fault probe described below,
+and fail at once without it.
+
 The power windows cover whole pair periods after the first pair of the paced
 traffic, so they hold the steady state of each load.
 
+BIST run length
+---------------
+
+A run keeps the engine running for 10,244 ``clk`` cycles, the solid and
+then the checkerboard pass, each on port A and then on port B. A start
+requested during a run must give a second full run after the first. The
+bench checks both lengths only as closely as the BIST_STATUS reads allow,
+which come about 190 cycles apart. ``bist_length_probe.sv`` counts the cycles
+exactly, as a second top beside ``bmr_tb``. It reads ``running`` in
+``mbist`` and tells in which cycle of a run ``rst_n`` or ``trst_n`` fell or
+a new start was requested.
+
+Fault probe
+-----------
+
+``bmr_tb`` reaches nothing inside ``dut``. The runs ``bist_bridge`` and
+``bist_faults`` name a fault in variables of the bench, and the second top
+``bist_fault_probe`` forces it onto the read data of one SRAM port, on the
+DOUT net inside the kit's model of the macro. The forced word is made from
+the model's output register, so the fault acts on every read as the macro
+returns it, and the block's read register and the BIST compare see it as
+they would see a real fault. The probe compares the macro pins with the
+forced word in the middle of every cycle and fails the run if they differ.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Variable in ``bmr_tb``
+     - Written by
+     - Meaning
+   * - ``fault_probe_present``
+     - probe
+     - set to 1 at time 0, and without it both runs fail at once
+   * - ``fault_enable``
+     - bench
+     - the fault is forced while it is 1, and each change releases the
+       port held and forces the one named
+   * - ``fault_port``
+     - bench
+     - 0 to 15 for port A of the macro of that BIST_RESULT bit, 16 to 19
+       for port B of macros 12 to 15
+   * - ``fault_kind``
+     - bench
+     - ``stuck``, ``and``, ``or`` or ``flip``
+   * - ``fault_bit``
+     - bench
+     - the stuck or flipped bit, or the lower of the two bridged bits
+   * - ``fault_value``
+     - bench
+     - the value of a stuck bit
+   * - ``fault_stored``
+     - bench
+     - the word that 0xFF must hold for a flip
+   * - ``fault_fired``, ``fault_reads_after``
+     - probe
+     - the number of reads flipped, and of port B reads after the first
+       flip
+
+.. list-table::
+   :header-rows: 1
+
+   * - Fault
+     - Read data
+   * - stuck
+     - one bit held at 0 or 1
+   * - and, or
+     - two neighbouring bits both read as their AND, or as their OR
+   * - flip
+     - one bit flipped on a read of 0xFF that directly follows a read of
+       0xFE while 0xFF holds a given word, which in a March C- pass is the
+       final up(r0) at 0xFF and nothing else
+
+A bridge is invisible to solid words, because both bits then always hold
+the same value. Release 1.0 passes every case of ``bist_bridge``, with
+BIST_RESULT at 0x00010000.
+
+At the end of the run the probe prints one line, such as this one from
+``bist_faults``, which a check of these runs should require beside
+``BENCH PASS``::
+
+   BIST FAULT PROBE: 21 faults injected, 217293 pin checks
+
 Files
 -----
 
@@ -171,6 +283,11 @@
    * - ``bmr_ref_pkg.sv``
      - the pair model: correlation, peak pick, interpolation, CORDIC,
        histogram, rotation, record and output beats
+   * - ``bist_fault_probe.sv``
+     - second top that forces the SRAM faults of ``bist_bridge`` and
+       ``bist_faults``
+   * - ``bist_length_probe.sv``
+     - second top that counts the cycles of each BIST run
    * - ``sim.f``
      - file list with the kit's SRAM models and the clock-gate model
    * - ``models/sg13g2_slgcp_1.v``
@@ -189,5 +306,17 @@
 
 ``sim.f`` names the kit's SRAM models through ``$PDK_ROOT`` and defines
 ``FUNCTIONAL``. The four-state simulator reads the same file list; its
-command is given in ``tools/``. The sign-off runs every entry of the bench's
-``plusargs`` in ``design.json`` with ``+period_ns=6.25`` appended.
+command is given in ``tools/``.
+
+The fault runs use the four-state simulator, with ``tb/bist_fault_probe.sv``
+after the file list and ``bist_fault_probe`` as a second top beside
+``bmr_tb``, as ``simulate_bench_probe`` in ``tools/tools.mk`` does for
+``reset_hold_probe``. Give ``+test=bist_bridge`` or ``+test=bist_faults``.
+On a gate-level netlist the probe must be built with ``NETLIST`` defined,
+because it then reaches the macros by their flat instance names, such as
+``\u_slot_mem.u_slot0_cur_even.u_macro``. Without it the probe does not
+elaborate there. The bench itself needs no define on a netlist.
+
+The sign-off runs every entry of the bench's ``plusargs`` in ``design.json``
+with ``+period_ns=6.25`` appended. These are the twelve runs from
+``workload`` to ``vectors``, without the fault runs.
--- a/tb/bist_fault_probe.sv
+++ b/tb/bist_fault_probe.sv
@@ -0,0 +1,172 @@
+`timescale 1ns/1ps
+
+module bist_fault_probe;
+
+  // macros in the kit's models
+  // The netlist is flat and names each macro with one escaped name below dut. Runs on it define NETLIST.
+`ifdef NETLIST
+`define SRAM_SLOT0_CUR_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot0_cur_even.u_macro .member
+`define SRAM_SLOT0_CUR_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot0_cur_odd.u_macro .member
+`define SRAM_SLOT0_REF_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot0_ref_even.u_macro .member
+`define SRAM_SLOT0_REF_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot0_ref_odd.u_macro .member
+`define SRAM_SLOT1_CUR_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot1_cur_even.u_macro .member
+`define SRAM_SLOT1_CUR_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot1_cur_odd.u_macro .member
+`define SRAM_SLOT1_REF_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot1_ref_even.u_macro .member
+`define SRAM_SLOT1_REF_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot1_ref_odd.u_macro .member
+`define SRAM_SLOT2_CUR_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot2_cur_even.u_macro .member
+`define SRAM_SLOT2_CUR_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot2_cur_odd.u_macro .member
+`define SRAM_SLOT2_REF_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot2_ref_even.u_macro .member
+`define SRAM_SLOT2_REF_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot2_ref_odd.u_macro .member
+`define SRAM_HIST0_EVEN(member) bmr_tb.dut.\u_phase_hist.u_hist0_even.u_macro .member
+`define SRAM_HIST0_ODD(member) bmr_tb.dut.\u_phase_hist.u_hist0_odd.u_macro .member
+`define SRAM_HIST1_EVEN(member) bmr_tb.dut.\u_phase_hist.u_hist1_even.u_macro .member
+`define SRAM_HIST1_ODD(member) bmr_tb.dut.\u_phase_hist.u_hist1_odd.u_macro .member
+`else
+`define SRAM_SLOT0_CUR_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot0_cur_even.u_macro.member
+`define SRAM_SLOT0_CUR_ODD(member) bmr_tb.dut.u_slot_mem.u_slot0_cur_odd.u_macro.member
+`define SRAM_SLOT0_REF_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot0_ref_even.u_macro.member
+`define SRAM_SLOT0_REF_ODD(member) bmr_tb.dut.u_slot_mem.u_slot0_ref_odd.u_macro.member
+`define SRAM_SLOT1_CUR_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot1_cur_even.u_macro.member
+`define SRAM_SLOT1_CUR_ODD(member) bmr_tb.dut.u_slot_mem.u_slot1_cur_odd.u_macro.member
+`define SRAM_SLOT1_REF_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot1_ref_even.u_macro.member
+`define SRAM_SLOT1_REF_ODD(member) bmr_tb.dut.u_slot_mem.u_slot1_ref_odd.u_macro.member
+`define SRAM_SLOT2_CUR_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot2_cur_even.u_macro.member
+`define SRAM_SLOT2_CUR_ODD(member) bmr_tb.dut.u_slot_mem.u_slot2_cur_odd.u_macro.member
+`define SRAM_SLOT2_REF_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot2_ref_even.u_macro.member
+`define SRAM_SLOT2_REF_ODD(member) bmr_tb.dut.u_slot_mem.u_slot2_ref_odd.u_macro.member
+`define SRAM_HIST0_EVEN(member) bmr_tb.dut.u_phase_hist.u_hist0_even.u_macro.member
+`define SRAM_HIST0_ODD(member) bmr_tb.dut.u_phase_hist.u_hist0_odd.u_macro.member
+`define SRAM_HIST1_EVEN(member) bmr_tb.dut.u_phase_hist.u_hist1_even.u_macro.member
+`define SRAM_HIST1_ODD(member) bmr_tb.dut.u_phase_hist.u_hist1_odd.u_macro.member
+`endif
+`define SP_MODEL i_SRAM_1P_behavioral_bm_bist
+`define TP_MODEL i_SRAM_2P_behavioral_bm_bist
+
+  int active_port = -1;
+  int injected = 0;
+  longint pin_checks = 0;
+  logic [31:0] word;
+  bit hit, after_fe;
+
+  initial bmr_tb.fault_probe_present = 1;
+
+  function automatic logic [31:0] faulty(logic [31:0] data);
+    logic [31:0] result = data;
+    int index = bmr_tb.fault_bit;
+    case (bmr_tb.fault_kind)
+      "stuck": result[index] = bmr_tb.fault_value;
+      "and": result[index +: 2] = {2{&data[index +: 2]}};
+      "or": result[index +: 2] = {2{|data[index +: 2]}};
+      "flip": if (hit) result[index] = ~data[index];
+      default: ;
+    endcase
+    return result;
+  endfunction
+
+  // forced word
+  // A force in Verilator missed changes of design signals on its right-hand side, and of a word made in an
+  // always_comb. The word is therefore set in a block that follows the model's register behind DOUT, and the
+  // macro pins are compared with it in the middle of every cycle.
+`define SRAM_FOLLOW(port, data, pins) \
+  always @(data or injected or hit) if (active_port == port) word = faulty(data); \
+  always @(negedge bmr_tb.clk) if (active_port == port) check_pins(port, pins);
+
+  function automatic void check_pins(int port, logic [31:0] pins);
+    pin_checks++;
+    if (pins !== word)
+      bmr_tb.fail($sformatf("%s gives %h at the macro pins, %h forced in the model", bmr_tb.port_name(port), pins,
+                            word));
+  endfunction
+
+  `SRAM_FOLLOW(0, `SRAM_SLOT0_CUR_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT0_CUR_EVEN(A_DOUT))
+  `SRAM_FOLLOW(1, `SRAM_SLOT0_CUR_ODD(`SP_MODEL.dr_r), `SRAM_SLOT0_CUR_ODD(A_DOUT))
+  `SRAM_FOLLOW(2, `SRAM_SLOT0_REF_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT0_REF_EVEN(A_DOUT))
+  `SRAM_FOLLOW(3, `SRAM_SLOT0_REF_ODD(`SP_MODEL.dr_r), `SRAM_SLOT0_REF_ODD(A_DOUT))
+  `SRAM_FOLLOW(4, `SRAM_SLOT1_CUR_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT1_CUR_EVEN(A_DOUT))
+  `SRAM_FOLLOW(5, `SRAM_SLOT1_CUR_ODD(`SP_MODEL.dr_r), `SRAM_SLOT1_CUR_ODD(A_DOUT))
+  `SRAM_FOLLOW(6, `SRAM_SLOT1_REF_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT1_REF_EVEN(A_DOUT))
+  `SRAM_FOLLOW(7, `SRAM_SLOT1_REF_ODD(`SP_MODEL.dr_r), `SRAM_SLOT1_REF_ODD(A_DOUT))
+  `SRAM_FOLLOW(8, `SRAM_SLOT2_CUR_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT2_CUR_EVEN(A_DOUT))
+  `SRAM_FOLLOW(9, `SRAM_SLOT2_CUR_ODD(`SP_MODEL.dr_r), `SRAM_SLOT2_CUR_ODD(A_DOUT))
+  `SRAM_FOLLOW(10, `SRAM_SLOT2_REF_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT2_REF_EVEN(A_DOUT))
+  `SRAM_FOLLOW(11, `SRAM_SLOT2_REF_ODD(`SP_MODEL.dr_r), `SRAM_SLOT2_REF_ODD(A_DOUT))
+  `SRAM_FOLLOW(12, `SRAM_HIST0_EVEN(`TP_MODEL.dr_a_r), `SRAM_HIST0_EVEN(A_DOUT))
+  `SRAM_FOLLOW(13, `SRAM_HIST0_ODD(`TP_MODEL.dr_a_r), `SRAM_HIST0_ODD(A_DOUT))
+  `SRAM_FOLLOW(14, `SRAM_HIST1_EVEN(`TP_MODEL.dr_a_r), `SRAM_HIST1_EVEN(A_DOUT))
+  `SRAM_FOLLOW(15, `SRAM_HIST1_ODD(`TP_MODEL.dr_a_r), `SRAM_HIST1_ODD(A_DOUT))
+  `SRAM_FOLLOW(16, `SRAM_HIST0_EVEN(`TP_MODEL.dr_b_r), `SRAM_HIST0_EVEN(B_DOUT))
+  `SRAM_FOLLOW(17, `SRAM_HIST0_ODD(`TP_MODEL.dr_b_r), `SRAM_HIST0_ODD(B_DOUT))
+  `SRAM_FOLLOW(18, `SRAM_HIST1_EVEN(`TP_MODEL.dr_b_r), `SRAM_HIST1_EVEN(B_DOUT))
+  `SRAM_FOLLOW(19, `SRAM_HIST1_ODD(`TP_MODEL.dr_b_r), `SRAM_HIST1_ODD(B_DOUT))
+
+  // the read that a flip acts on
+  // A read of 0xFF straight after a read of 0xFE is flipped while 0xFF holds fault_stored. In a March C- pass
+  // that is the final up(r0) at 0xFF alone.
+  task automatic watch_access(logic write, logic read, logic [7:0] address, logic [31:0] stored);
+    if (write === 1'b1) begin
+      after_fe = 0;
+    end else if (read === 1'b1) begin
+      bit now = address === 8'hFF && after_fe && stored === bmr_tb.fault_stored;
+      if (bmr_tb.fault_fired > 0) bmr_tb.fault_reads_after++;
+      if (now) bmr_tb.fault_fired++;
+      hit <= now;
+      after_fe = address === 8'hFE;
+    end
+  endtask
+
+`define SRAM_WATCH(port, sram) always @(posedge sram.B_CLK_MUX) if (active_port == port && bmr_tb.fault_kind == "flip") \
+    watch_access(sram.B_MEN_MUX & sram.B_WEN_MUX, sram.B_MEN_MUX & sram.B_REN_MUX, sram.B_ADDR_MUX, sram.mem_arr[255]);
+  `SRAM_WATCH(16, `SRAM_HIST0_EVEN(`TP_MODEL))
+  `SRAM_WATCH(17, `SRAM_HIST0_ODD(`TP_MODEL))
+  `SRAM_WATCH(18, `SRAM_HIST1_EVEN(`TP_MODEL))
+  `SRAM_WATCH(19, `SRAM_HIST1_ODD(`TP_MODEL))
+
+  // force and release
+`define SRAM_DRIVE(port, dout) port: if (on) force dout = word; else release dout;
+  task automatic drive(int port, bit on);
+    case (port)
+      `SRAM_DRIVE(0, `SRAM_SLOT0_CUR_EVEN(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(1, `SRAM_SLOT0_CUR_ODD(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(2, `SRAM_SLOT0_REF_EVEN(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(3, `SRAM_SLOT0_REF_ODD(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(4, `SRAM_SLOT1_CUR_EVEN(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(5, `SRAM_SLOT1_CUR_ODD(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(6, `SRAM_SLOT1_REF_EVEN(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(7, `SRAM_SLOT1_REF_ODD(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(8, `SRAM_SLOT2_CUR_EVEN(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(9, `SRAM_SLOT2_CUR_ODD(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(10, `SRAM_SLOT2_REF_EVEN(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(11, `SRAM_SLOT2_REF_ODD(`SP_MODEL.A_DOUT))
+      `SRAM_DRIVE(12, `SRAM_HIST0_EVEN(`TP_MODEL.A_DOUT))
+      `SRAM_DRIVE(13, `SRAM_HIST0_ODD(`TP_MODEL.A_DOUT))
+      `SRAM_DRIVE(14, `SRAM_HIST1_EVEN(`TP_MODEL.A_DOUT))
+      `SRAM_DRIVE(15, `SRAM_HIST1_ODD(`TP_MODEL.A_DOUT))
+      `SRAM_DRIVE(16, `SRAM_HIST0_EVEN(`TP_MODEL.B_DOUT))
+      `SRAM_DRIVE(17, `SRAM_HIST0_ODD(`TP_MODEL.B_DOUT))
+      `SRAM_DRIVE(18, `SRAM_HIST1_EVEN(`TP_MODEL.B_DOUT))
+      `SRAM_DRIVE(19, `SRAM_HIST1_ODD(`TP_MODEL.B_DOUT))
+      default: bmr_tb.fail($sformatf("no SRAM port %0d", port));
+    endcase
+  endtask
+
+  // The bench may release one fault and name the next in the same step, so every change of fault_enable
+  // releases the port held and forces the one named, if any.
+  always @(bmr_tb.fault_enable) begin
+    if (active_port >= 0) drive(active_port, 0);
+    active_port = -1;
+    hit = 0;
+    after_fe = 0;
+    if (bmr_tb.fault_enable) begin
+      case (bmr_tb.fault_kind)
+        "stuck", "and", "or", "flip": ;
+        default: bmr_tb.fail($sformatf("no SRAM fault kind '%s'", bmr_tb.fault_kind));
+      endcase
+      active_port = bmr_tb.fault_port;
+      injected++;
+      drive(active_port, 1);
+    end
+  end
+
+  final $display("BIST FAULT PROBE: %0d faults injected, %0d pin checks", injected, pin_checks);
+
+endmodule
--- a/tb/bist_length_probe.sv
+++ b/tb/bist_length_probe.sv
@@ -0,0 +1,27 @@
+`timescale 1ns/1ps
+
+module bist_length_probe;
+
+  longint count = 0;
+  int runs = 0;
+
+  always @(posedge bmr_tb.clk) begin
+    if (bmr_tb.dut.u_mbist.running === 1'b1) begin
+      count++;
+    end else if (count > 0) begin
+      runs++;
+      $display("BIST LENGTH: run %0d, %0d cycles with running high, ended at %0.3f ns", runs, count, $realtime);
+      count = 0;
+    end
+  end
+
+  always @(negedge bmr_tb.rst_n)
+    if (count > 0) $display("BIST LENGTH: rst_n fell in cycle %0d of run %0d", count, runs + 1);
+
+  always @(negedge bmr_tb.trst_n)
+    if (count > 0) $display("BIST LENGTH: trst_n fell in cycle %0d of run %0d", count, runs + 1);
+
+  always @(bmr_tb.bist_request_time)
+    if (count > 0) $display("BIST LENGTH: start requested in cycle %0d of run %0d", count, runs + 1);
+
+endmodule
--- a/tb/bmr_tb.sv
+++ b/tb/bmr_tb.sv
@@ -15,7 +15,9 @@
   localparam int MAX_CASES = 96;
   localparam int MAX_WORDS = 1 + MAX_CASES * 1026;
   localparam bit [255:0] TLAST_GOOD = {1'b1, 255'd0};
-  localparam bit [31:0] IDCODE_VALUE = 32'h1B3E_1001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h2B3E_1001;
+  localparam bit [31:0] VERSION_VALUE = 32'h424D_0101;
+  localparam int BIST_CYCLES = 10244;
   localparam realtime NEVER = 1.0e18;
 
   localparam realtime CORE_RESET_NS = 200.0;
@@ -1038,12 +1040,13 @@
   // bist through the tap
   realtime bist_busy_until;
   bit bist_running_seen;
+  longint bist_first_running, bist_done_at;
 
   task automatic bist_request();
     tap_instruction(IR_BIST_START);
   endtask
 
-  task automatic bist_wait(int limit_polls);
+  task automatic bist_wait(int limit_polls, bit [15:0] fails = 16'h0);
     bit [63:0] status;
     bit seen_busy = 0;
     int polls = 0;
@@ -1057,20 +1060,152 @@
         bist_busy_until = $realtime;
       end
       if (status[17] === 1'b1) begin
+        if (!bist_running_seen) bist_first_running = cycle;
         bist_running_seen = 1;
         if (in_flight()) fail($sformatf("BIST running with pair %0d still in flight", out_next));
         if (tx_beat[0] != 0 || tx_beat[1] != 0) fail("BIST running with a pair partly filled");
       end
+      if (status[16] !== 1'b1 && status[15:0] !== 16'd0)
+        fail($sformatf("BIST_STATUS %h gives fail bits before done", status[17:0]));
       if (status[16] === 1'b1 && status[17] === 1'b0 && seen_busy) break;
       if (polls > limit_polls) begin
         fail($sformatf("BIST not done after %0d status reads (status %h)", polls, status[17:0]));
         finish_run();
       end
     end
-    if (status[15:0] !== 16'd0) fail($sformatf("BIST failed macros %h", status[15:0]));
+    bist_done_at = cycle;
+    if (status[15:0] !== fails) fail($sformatf("BIST failed macros %h, expected %h", status[15:0], fails));
     if (!bist_running_seen) fail("BIST never seen running");
   endtask
 
+  // SRAM read faults
+  // The faults are forced into the kit's models by the second top bist_fault_probe, which reads the fault
+  // from these variables and sets fault_probe_present at time 0. Without it the fault runs fail.
+  bit fault_probe_present;
+  bit fault_enable;
+  int fault_port;
+  string fault_kind;
+  int fault_bit;
+  bit fault_value;
+  logic [31:0] fault_stored;
+  int fault_fired, fault_reads_after;
+
+  // ports 0 to 15 are port A of the macro of that BIST_RESULT bit, 16 to 19 port B of macros 12 to 15
+  function automatic int port_macro(int port);
+    return port < 16 ? port : port - 4;
+  endfunction
+
+  function automatic string port_name(int port);
+    string names[16] = '{"slot0_cur_even", "slot0_cur_odd", "slot0_ref_even", "slot0_ref_odd",
+                         "slot1_cur_even", "slot1_cur_odd", "slot1_ref_even", "slot1_ref_odd",
+                         "slot2_cur_even", "slot2_cur_odd", "slot2_ref_even", "slot2_ref_odd",
+                         "hist0_even", "hist0_odd", "hist1_even", "hist1_odd"};
+    return $sformatf("%s port %s", names[port_macro(port)], port < 16 ? "A" : "B");
+  endfunction
+
+  task automatic fault_probe_needed();
+    if (fault_probe_present) return;
+    fail($sformatf("test %s forces SRAM faults and needs the second top bist_fault_probe, which is absent", test));
+    finish_run();
+  endtask
+
+  function automatic void fault_off();
+    fault_enable = 0;
+    fault_port = -1;
+    fault_kind = "";
+    fault_bit = 0;
+    fault_value = 0;
+    fault_stored = 0;
+    fault_fired = 0;
+    fault_reads_after = 0;
+  endfunction
+
+  task automatic fault_on(int port, string kind, int index);
+    fault_port = port;
+    fault_kind = kind;
+    fault_bit = index;
+    fault_enable = 1;
+  endtask
+
+  task automatic stuck_bit(int port, int index, bit value);
+    fault_off();
+    fault_value = value;
+    fault_on(port, "stuck", index);
+  endtask
+
+  // bits low and low + 1 read as their AND, or their OR
+  task automatic bridge(int port, int low, bit wired_or);
+    fault_off();
+    fault_on(port, wired_or ? "or" : "and", low);
+  endtask
+
+  // one bit flipped on the read of 0xFF that follows a read of 0xFE while 0xFF holds stored
+  task automatic last_read_fault(int port, bit [31:0] stored, int index);
+    fault_off();
+    fault_stored = stored;
+    fault_on(port, "flip", index);
+  endtask
+
+  // bist runs with faults
+  task automatic tap_start();
+    tck_on = 1;
+    tap_sync();
+    tap_reset_by_tms();
+    tap_checks = 1;
+  endtask
+
+  task automatic bist_expect(string what, bit [15:0] fails);
+    bit [31:0] data;
+    $display("%s: %s, expect fail bits %h", test, what, fails);
+    bist_request();
+    bist_wait(400, fails);
+    reg_read_word(REG_BIST_RESULT, data);
+    if (data !== {15'd0, 1'b1, fails})
+      fail($sformatf("%s: BIST_RESULT %h, expected %h", what, data, {15'd0, 1'b1, fails}));
+    reg_read_word(REG_STATUS, data);
+    if (data[3:1] !== {fails != 0, 2'b10})
+      fail($sformatf("%s: STATUS %h, expected BIST done and %s", what, data, fails != 0 ? "failed" : "passed"));
+  endtask
+
+  // status reads come about 24 TCK cycles apart, which sets the tolerance
+  function automatic void check_bist_span(string what, int runs, longint from);
+    longint poll = longint'(24 * 50.0 / clk_period);
+    longint span = bist_done_at - from;
+    if (span < runs * BIST_CYCLES - 2 * poll || span > runs * BIST_CYCLES + 3 * poll)
+      fail($sformatf("%s: BIST seen running for %0d cycles, expected %0d x %0d", what, span, runs, BIST_CYCLES));
+  endfunction
+
+  task automatic bist_start_seen(output longint at);
+    bit [63:0] status;
+    int polls = 0;
+    bist_request();
+    tap_instruction(IR_BIST_STATUS);
+    do begin
+      tap_dr_scan(18, 0, status);
+      polls++;
+    end while (status[17] !== 1'b1 && polls < 100);
+    if (status[17] !== 1'b1) begin
+      fail($sformatf("BIST not running after %0d status reads (status %h)", polls, status[17:0]));
+      finish_run();
+    end
+    at = cycle;
+  endtask
+
+  task automatic until_cycle(longint target);
+    if (target > cycle) cycles(int'(target - cycle));
+  endtask
+
+  task automatic expect_running(string what);
+    bit [63:0] status;
+    bit [31:0] data;
+    tap_instruction(IR_BIST_STATUS);
+    tap_dr_scan(18, 0, status);
+    if (status[17:0] !== 18'h2_0000)
+      fail($sformatf("%s: BIST_STATUS %h, expected running alone (20000)", what, status[17:0]));
+    reg_read_word(REG_STATUS, data);
+    if (data[2:1] !== 2'b01) fail($sformatf("%s: STATUS %h, expected BIST running and not done", what, data));
+  endtask
+
   // resets
   function automatic void drop_traffic();
     for (int s = 0; s < 2; s++) begin
@@ -1270,7 +1405,7 @@
     longint period;
     bit [31:0] reset_value[8];
 
-    reset_value = '{32'h3, 32'h01FF_0000, 32'h10, 32'h0, 32'h0, 32'h0, 32'h0, 32'h424D_0100};
+    reset_value = '{32'h3, 32'h01FF_0000, 32'h10, 32'h0, 32'h0, 32'h0, 32'h0, VERSION_VALUE};
     for (int a = 0; a < 64; a++) reg_expect(6'(a), a < 8 ? reset_value[a] : 32'd0);
 
     // writable bits, and writes that must be ignored
@@ -1533,6 +1668,63 @@
     check_counters("framing");
   endtask
 
+  // With faults, the solid pass has found a stuck bit before the core reset, a bridge on port B is found after
+  // trst_n, and a stuck bit is seen by the first of two runs alone.
+  task automatic bist_interrupts(bit faults);
+    longint start;
+    bit [63:0] status;
+    bit [15:0] found = faults ? 16'h4000 : 16'h0;
+
+    // core reset in the checkerboard pass
+    if (faults) stuck_bit(5, 9, 0);
+    bist_start_seen(start);
+    until_cycle(start + BIST_CYCLES * 5 / 8);
+    expect_running("checkerboard pass");
+    until_cycle(start + BIST_CYCLES * 3 / 4);
+    #3;
+    core_reset_assert();
+    #(CORE_RESET_NS);
+    rst_n = 1;
+    fault_off();
+    random_oct_pair(0);
+    expect_streams_open("core reset during the checkerboard pass");
+    reg_expect(REG_BIST_RESULT, 32'h0);
+    reg_expect(REG_STATUS, 32'h0, 32'hE);
+    repeat (2) tap_dr_scan(18, 0, status);
+    if (status[17:0] !== 18'd0) fail($sformatf("BIST_STATUS %h after the core reset", status[17:0]));
+    wait_idle(INTERVAL_LIMIT + 6000, "pair after the abandoned BIST");
+    bist_expect("full run after the abandoned one", 16'h0);
+
+    // trst_n in the checkerboard pass, before port B is reached
+    if (faults) bridge(18, 12, 0);
+    bist_start_seen(start);
+    until_cycle(start + BIST_CYCLES * 5 / 8);
+    tap_reset_and_idcode(TAP_RESET_NS);
+    expect_running("after trst_n in the checkerboard pass");
+    bist_wait(400, found);
+    fault_off();
+    tap_reset_and_idcode(TAP_RESET_NS);
+    tap_instruction(IR_BIST_STATUS);
+    tap_dr_scan(18, 0, status);
+    if (status[17:0] !== {2'b01, found})
+      fail($sformatf("BIST_STATUS %h after trst_n, expected %h", status[17:0], {2'b01, found}));
+    reg_expect(REG_BIST_RESULT, {15'd0, 1'b1, found});
+    reg_expect(REG_STATUS, {28'd0, found != 0, 3'b100}, 32'hE);
+
+    // a new start in the checkerboard pass
+    if (faults) stuck_bit(3, 20, 1);
+    bist_start_seen(start);
+    until_cycle(start + BIST_CYCLES * 5 / 8);
+    bist_request();
+    fault_off();
+    until_cycle(start + BIST_CYCLES + 800);
+    expect_running("run requested during a run");
+    bist_wait(400, 16'h0);
+    check_bist_span("start requested during a run", 2, start);
+    reg_expect(REG_BIST_RESULT, 32'h0001_0000);
+    reg_expect(REG_STATUS, 32'h4, 32'hE);
+  endtask
+
   task automatic test_bist();
     int id;
     bit [31:0] data;
@@ -1606,6 +1798,57 @@
     for (int i = 0; i < 2; i++) random_oct_pair(0);
     wait_idle(2 * INTERVAL_LIMIT + 4000, "last pairs");
     check_counters("bist");
+
+    bist_interrupts(0);
+    check_counters("bist after the interrupted runs");
+  endtask
+
+  task automatic test_bist_bridge();
+    int ports[6] = '{7, 13, 18, 8, 15, 16};
+    int lows[6] = '{4, 17, 30, 0, 9, 22};
+    fault_probe_needed();
+    tap_start();
+    foreach (ports[i]) begin
+      bit wired_or = i >= 3;
+      string kind = "AND";
+      if (wired_or) kind = "OR";
+      bridge(ports[i], lows[i], wired_or);
+      bist_expect($sformatf("wired-%s of bits %0d and %0d on %s", kind, lows[i], lows[i] + 1, port_name(ports[i])),
+                  16'd1 << port_macro(ports[i]));
+      fault_off();
+    end
+    bist_expect("bridges released", 16'h0);
+  endtask
+
+  task automatic test_bist_faults();
+    fault_probe_needed();
+    tap_start();
+    bist_expect("good memory", 16'h0);
+    check_bist_span("good memory", 1, bist_first_running);
+
+    // one stuck bit in each macro, on port B for the odd histogram banks
+    for (int m = 0; m < 16; m++) begin
+      int port = m >= 12 && m % 2 == 1 ? m + 4 : m;
+      int index = (7 * m + 3) % 32;
+      stuck_bit(port, index, m[0]);
+      bist_expect($sformatf("bit %0d stuck at %0d on %s", index, m % 2, port_name(port)), 16'd1 << m);
+      fault_off();
+    end
+
+    // faults seen by one read alone, the last of the run and the last of the solid pass
+    last_read_fault(19, 32'hAAAA_AAAA, 13);
+    bist_expect("bit 13 flipped on the last read of the run (hist1_odd port B, 0xFF, checkerboard)", 16'h8000);
+    if (fault_fired != 1 || fault_reads_after != 0)
+      fail($sformatf("last read fault fired %0d times with %0d reads after it, expected once on the last read",
+                     fault_fired, fault_reads_after));
+    fault_off();
+    last_read_fault(16, 32'h0, 0);
+    bist_expect("bit 0 flipped on the last read of the solid pass (hist0_even port B, 0xFF)", 16'h1000);
+    if (fault_fired != 1) fail($sformatf("solid pass fault fired %0d times, expected once", fault_fired));
+    fault_off();
+    bist_expect("faults released", 16'h0);
+
+    bist_interrupts(1);
   endtask
 
   task automatic test_tap();
@@ -1937,6 +2180,34 @@
     check_counters("vectors");
   endtask
 
+  // tests, one process each
+  // A task is inlined by Verilator into every process that calls it. Called from one process, all tests made
+  // one function whose compile took over four minutes.
+  bit tests_started, tests_ended;
+
+`define BENCH_TEST(name) \
+  initial begin \
+    wait (tests_started); \
+    if (test == `"name`") begin \
+      test_``name(); \
+      tests_ended = 1; \
+    end \
+  end
+  `BENCH_TEST(workload)
+  `BENCH_TEST(halfload)
+  `BENCH_TEST(idle)
+  `BENCH_TEST(stalls)
+  `BENCH_TEST(regs)
+  `BENCH_TEST(hist)
+  `BENCH_TEST(lags)
+  `BENCH_TEST(framing)
+  `BENCH_TEST(bist)
+  `BENCH_TEST(bist_bridge)
+  `BENCH_TEST(bist_faults)
+  `BENCH_TEST(tap)
+  `BENCH_TEST(resets)
+  `BENCH_TEST(vectors)
+
   // run
   initial begin : main
     int seed;
@@ -1976,6 +2247,7 @@
     bist_request_time = 0;
     bist_busy_until = 0;
     bist_running_seen = 0;
+    fault_off();
 
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -1992,6 +2264,8 @@
       "lags": limit = 900e3;
       "framing": limit = 900e3;
       "bist": limit = 1500e3;
+      "bist_bridge": limit = 900e3;
+      "bist_faults": limit = 2500e3;
       "tap": limit = 200e3;
       "resets": limit = 1200e3;
       "vectors": limit = 1200e3;
@@ -2012,21 +2286,8 @@
     join_none
 
     power_on_reset();
-    case (test)
-      "workload": test_workload();
-      "halfload": test_halfload();
-      "idle": test_idle();
-      "stalls": test_stalls();
-      "regs": test_regs();
-      "hist": test_hist();
-      "lags": test_lags();
-      "framing": test_framing();
-      "bist": test_bist();
-      "tap": test_tap();
-      "resets": test_resets();
-      "vectors": test_vectors();
-      default: ;
-    endcase
+    tests_started = 1;
+    wait (tests_ended);
     cycles(20);
     if (out_next != queued) fail($sformatf("%0d pairs sent, %0d output", queued, out_next));
     $display("test %s: %0d pairs in, %0d pairs checked since the last core reset", test, queued, pairs_sent);
