`timescale 1ns/1ps

module bist_fault_probe;

  // macros in the kit's models
  // The netlist is flat and names each macro with one escaped name below dut. Runs on it define NETLIST.
`ifdef NETLIST
`define SRAM_SLOT0_CUR_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot0_cur_even.u_macro .member
`define SRAM_SLOT0_CUR_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot0_cur_odd.u_macro .member
`define SRAM_SLOT0_REF_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot0_ref_even.u_macro .member
`define SRAM_SLOT0_REF_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot0_ref_odd.u_macro .member
`define SRAM_SLOT1_CUR_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot1_cur_even.u_macro .member
`define SRAM_SLOT1_CUR_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot1_cur_odd.u_macro .member
`define SRAM_SLOT1_REF_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot1_ref_even.u_macro .member
`define SRAM_SLOT1_REF_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot1_ref_odd.u_macro .member
`define SRAM_SLOT2_CUR_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot2_cur_even.u_macro .member
`define SRAM_SLOT2_CUR_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot2_cur_odd.u_macro .member
`define SRAM_SLOT2_REF_EVEN(member) bmr_tb.dut.\u_slot_mem.u_slot2_ref_even.u_macro .member
`define SRAM_SLOT2_REF_ODD(member) bmr_tb.dut.\u_slot_mem.u_slot2_ref_odd.u_macro .member
`define SRAM_HIST0_EVEN(member) bmr_tb.dut.\u_phase_hist.u_hist0_even.u_macro .member
`define SRAM_HIST0_ODD(member) bmr_tb.dut.\u_phase_hist.u_hist0_odd.u_macro .member
`define SRAM_HIST1_EVEN(member) bmr_tb.dut.\u_phase_hist.u_hist1_even.u_macro .member
`define SRAM_HIST1_ODD(member) bmr_tb.dut.\u_phase_hist.u_hist1_odd.u_macro .member
`else
`define SRAM_SLOT0_CUR_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot0_cur_even.u_macro.member
`define SRAM_SLOT0_CUR_ODD(member) bmr_tb.dut.u_slot_mem.u_slot0_cur_odd.u_macro.member
`define SRAM_SLOT0_REF_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot0_ref_even.u_macro.member
`define SRAM_SLOT0_REF_ODD(member) bmr_tb.dut.u_slot_mem.u_slot0_ref_odd.u_macro.member
`define SRAM_SLOT1_CUR_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot1_cur_even.u_macro.member
`define SRAM_SLOT1_CUR_ODD(member) bmr_tb.dut.u_slot_mem.u_slot1_cur_odd.u_macro.member
`define SRAM_SLOT1_REF_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot1_ref_even.u_macro.member
`define SRAM_SLOT1_REF_ODD(member) bmr_tb.dut.u_slot_mem.u_slot1_ref_odd.u_macro.member
`define SRAM_SLOT2_CUR_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot2_cur_even.u_macro.member
`define SRAM_SLOT2_CUR_ODD(member) bmr_tb.dut.u_slot_mem.u_slot2_cur_odd.u_macro.member
`define SRAM_SLOT2_REF_EVEN(member) bmr_tb.dut.u_slot_mem.u_slot2_ref_even.u_macro.member
`define SRAM_SLOT2_REF_ODD(member) bmr_tb.dut.u_slot_mem.u_slot2_ref_odd.u_macro.member
`define SRAM_HIST0_EVEN(member) bmr_tb.dut.u_phase_hist.u_hist0_even.u_macro.member
`define SRAM_HIST0_ODD(member) bmr_tb.dut.u_phase_hist.u_hist0_odd.u_macro.member
`define SRAM_HIST1_EVEN(member) bmr_tb.dut.u_phase_hist.u_hist1_even.u_macro.member
`define SRAM_HIST1_ODD(member) bmr_tb.dut.u_phase_hist.u_hist1_odd.u_macro.member
`endif
`define SP_MODEL i_SRAM_1P_behavioral_bm_bist
`define TP_MODEL i_SRAM_2P_behavioral_bm_bist

  int active_port = -1;
  int injected = 0;
  longint pin_checks = 0;
  logic [31:0] word;
  bit hit, after_fe;

  initial bmr_tb.fault_probe_present = 1;

  function automatic logic [31:0] faulty(logic [31:0] data);
    logic [31:0] result = data;
    int index = bmr_tb.fault_bit;
    case (bmr_tb.fault_kind)
      "stuck": result[index] = bmr_tb.fault_value;
      "and": result[index +: 2] = {2{&data[index +: 2]}};
      "or": result[index +: 2] = {2{|data[index +: 2]}};
      "flip": if (hit) result[index] = ~data[index];
      default: ;
    endcase
    return result;
  endfunction

  // forced word
  // A force in Verilator missed changes of design signals on its right-hand side, and of a word made in an
  // always_comb. The word is therefore set in a block that follows the model's register behind DOUT, and the
  // macro pins are compared with it in the middle of every cycle.
`define SRAM_FOLLOW(port, data, pins) \
  always @(data or injected or hit) if (active_port == port) word = faulty(data); \
  always @(negedge bmr_tb.clk) if (active_port == port) check_pins(port, pins);

  function automatic void check_pins(int port, logic [31:0] pins);
    pin_checks++;
    if (pins !== word)
      bmr_tb.fail($sformatf("%s gives %h at the macro pins, %h forced in the model", bmr_tb.port_name(port), pins,
                            word));
  endfunction

  `SRAM_FOLLOW(0, `SRAM_SLOT0_CUR_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT0_CUR_EVEN(A_DOUT))
  `SRAM_FOLLOW(1, `SRAM_SLOT0_CUR_ODD(`SP_MODEL.dr_r), `SRAM_SLOT0_CUR_ODD(A_DOUT))
  `SRAM_FOLLOW(2, `SRAM_SLOT0_REF_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT0_REF_EVEN(A_DOUT))
  `SRAM_FOLLOW(3, `SRAM_SLOT0_REF_ODD(`SP_MODEL.dr_r), `SRAM_SLOT0_REF_ODD(A_DOUT))
  `SRAM_FOLLOW(4, `SRAM_SLOT1_CUR_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT1_CUR_EVEN(A_DOUT))
  `SRAM_FOLLOW(5, `SRAM_SLOT1_CUR_ODD(`SP_MODEL.dr_r), `SRAM_SLOT1_CUR_ODD(A_DOUT))
  `SRAM_FOLLOW(6, `SRAM_SLOT1_REF_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT1_REF_EVEN(A_DOUT))
  `SRAM_FOLLOW(7, `SRAM_SLOT1_REF_ODD(`SP_MODEL.dr_r), `SRAM_SLOT1_REF_ODD(A_DOUT))
  `SRAM_FOLLOW(8, `SRAM_SLOT2_CUR_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT2_CUR_EVEN(A_DOUT))
  `SRAM_FOLLOW(9, `SRAM_SLOT2_CUR_ODD(`SP_MODEL.dr_r), `SRAM_SLOT2_CUR_ODD(A_DOUT))
  `SRAM_FOLLOW(10, `SRAM_SLOT2_REF_EVEN(`SP_MODEL.dr_r), `SRAM_SLOT2_REF_EVEN(A_DOUT))
  `SRAM_FOLLOW(11, `SRAM_SLOT2_REF_ODD(`SP_MODEL.dr_r), `SRAM_SLOT2_REF_ODD(A_DOUT))
  `SRAM_FOLLOW(12, `SRAM_HIST0_EVEN(`TP_MODEL.dr_a_r), `SRAM_HIST0_EVEN(A_DOUT))
  `SRAM_FOLLOW(13, `SRAM_HIST0_ODD(`TP_MODEL.dr_a_r), `SRAM_HIST0_ODD(A_DOUT))
  `SRAM_FOLLOW(14, `SRAM_HIST1_EVEN(`TP_MODEL.dr_a_r), `SRAM_HIST1_EVEN(A_DOUT))
  `SRAM_FOLLOW(15, `SRAM_HIST1_ODD(`TP_MODEL.dr_a_r), `SRAM_HIST1_ODD(A_DOUT))
  `SRAM_FOLLOW(16, `SRAM_HIST0_EVEN(`TP_MODEL.dr_b_r), `SRAM_HIST0_EVEN(B_DOUT))
  `SRAM_FOLLOW(17, `SRAM_HIST0_ODD(`TP_MODEL.dr_b_r), `SRAM_HIST0_ODD(B_DOUT))
  `SRAM_FOLLOW(18, `SRAM_HIST1_EVEN(`TP_MODEL.dr_b_r), `SRAM_HIST1_EVEN(B_DOUT))
  `SRAM_FOLLOW(19, `SRAM_HIST1_ODD(`TP_MODEL.dr_b_r), `SRAM_HIST1_ODD(B_DOUT))

  // the read that a flip acts on
  // A read of 0xFF straight after a read of 0xFE is flipped while 0xFF holds fault_stored. In a March C- pass
  // that is the final up(r0) at 0xFF alone.
  task automatic watch_access(logic write, logic read, logic [7:0] address, logic [31:0] stored);
    if (write === 1'b1) begin
      after_fe = 0;
    end else if (read === 1'b1) begin
      bit now = address === 8'hFF && after_fe && stored === bmr_tb.fault_stored;
      if (bmr_tb.fault_fired > 0) bmr_tb.fault_reads_after++;
      if (now) bmr_tb.fault_fired++;
      hit <= now;
      after_fe = address === 8'hFE;
    end
  endtask

`define SRAM_WATCH(port, sram) always @(posedge sram.B_CLK_MUX) if (active_port == port && bmr_tb.fault_kind == "flip") \
    watch_access(sram.B_MEN_MUX & sram.B_WEN_MUX, sram.B_MEN_MUX & sram.B_REN_MUX, sram.B_ADDR_MUX, sram.mem_arr[255]);
  `SRAM_WATCH(16, `SRAM_HIST0_EVEN(`TP_MODEL))
  `SRAM_WATCH(17, `SRAM_HIST0_ODD(`TP_MODEL))
  `SRAM_WATCH(18, `SRAM_HIST1_EVEN(`TP_MODEL))
  `SRAM_WATCH(19, `SRAM_HIST1_ODD(`TP_MODEL))

  // force and release
`define SRAM_DRIVE(port, dout) port: if (on) force dout = word; else release dout;
  task automatic drive(int port, bit on);
    case (port)
      `SRAM_DRIVE(0, `SRAM_SLOT0_CUR_EVEN(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(1, `SRAM_SLOT0_CUR_ODD(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(2, `SRAM_SLOT0_REF_EVEN(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(3, `SRAM_SLOT0_REF_ODD(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(4, `SRAM_SLOT1_CUR_EVEN(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(5, `SRAM_SLOT1_CUR_ODD(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(6, `SRAM_SLOT1_REF_EVEN(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(7, `SRAM_SLOT1_REF_ODD(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(8, `SRAM_SLOT2_CUR_EVEN(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(9, `SRAM_SLOT2_CUR_ODD(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(10, `SRAM_SLOT2_REF_EVEN(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(11, `SRAM_SLOT2_REF_ODD(`SP_MODEL.A_DOUT))
      `SRAM_DRIVE(12, `SRAM_HIST0_EVEN(`TP_MODEL.A_DOUT))
      `SRAM_DRIVE(13, `SRAM_HIST0_ODD(`TP_MODEL.A_DOUT))
      `SRAM_DRIVE(14, `SRAM_HIST1_EVEN(`TP_MODEL.A_DOUT))
      `SRAM_DRIVE(15, `SRAM_HIST1_ODD(`TP_MODEL.A_DOUT))
      `SRAM_DRIVE(16, `SRAM_HIST0_EVEN(`TP_MODEL.B_DOUT))
      `SRAM_DRIVE(17, `SRAM_HIST0_ODD(`TP_MODEL.B_DOUT))
      `SRAM_DRIVE(18, `SRAM_HIST1_EVEN(`TP_MODEL.B_DOUT))
      `SRAM_DRIVE(19, `SRAM_HIST1_ODD(`TP_MODEL.B_DOUT))
      default: bmr_tb.fail($sformatf("no SRAM port %0d", port));
    endcase
  endtask

  // The bench may release one fault and name the next in the same step, so every change of fault_enable
  // releases the port held and forces the one named, if any.
  always @(bmr_tb.fault_enable) begin
    if (active_port >= 0) drive(active_port, 0);
    active_port = -1;
    hit = 0;
    after_fe = 0;
    if (bmr_tb.fault_enable) begin
      case (bmr_tb.fault_kind)
        "stuck", "and", "or", "flip": ;
        default: bmr_tb.fail($sformatf("no SRAM fault kind '%s'", bmr_tb.fault_kind));
      endcase
      active_port = bmr_tb.fault_port;
      injected++;
      drive(active_port, 1);
    end
  end

  final $display("BIST FAULT PROBE: %0d faults injected, %0d pin checks", injected, pin_checks);

endmodule
