`timescale 1ns/1ps

// Second top beside bmr_tb, for four-state runs of the bench: the register
// named by HOLD_REG behaves as if it had no reset. It starts unknown, keeps
// its value through every fall of its reset HOLD_RESET and is released half
// a clock cycle after each rise, so that only the design's own loads change
// it. The probe fails a run on any unknown control output, or on unknown data
// of a valid beat or an acknowledged register read, after the core reset has
// first been released. The bench's own checks (case equality on every beat)
// still judge the data.
//
// HOLD_REG and HOLD_RESET are hierarchical names given as macros.

module reset_hold_probe;

`ifndef HOLD_REG
  initial $fatal(1, "RESET HOLD FAIL: no HOLD_REG given");
`else

  logic [63:0] held;
  int unsigned holds;
  longint unsigned checked;
  bit core_out_of_reset;

  initial begin
    held = 'x;
    holds = 1;
    force `HOLD_REG = held;
    forever begin
      @(posedge `HOLD_RESET);
      @(negedge bmr_tb.clk);
      release `HOLD_REG;
      @(negedge `HOLD_RESET);
      held = 'x;
      held = `HOLD_REG;
      force `HOLD_REG = held;
      holds++;
    end
  end

  initial begin
    checked = 0;
    core_out_of_reset = 0;
    @(posedge bmr_tb.rst_n);
    core_out_of_reset = 1;
  end

  always @(posedge bmr_tb.clk) begin
    if (core_out_of_reset) begin
      checked++;
      if ($isunknown({bmr_tb.cur_tready, bmr_tb.ref_tready, bmr_tb.out_tvalid}))
        $error("RESET HOLD FAIL: unknown stream handshake at cycle %0d", bmr_tb.cycle);
      if (bmr_tb.out_tvalid === 1'b1 &&
          $isunknown({bmr_tb.out_tdata, bmr_tb.out_tuser, bmr_tb.out_tlast}))
        $error("RESET HOLD FAIL: unknown output beat at cycle %0d", bmr_tb.cycle);
    end
  end

  always @(posedge bmr_tb.reg_clk) begin
    if (core_out_of_reset && bmr_tb.reg_rst_n === 1'b1) begin
      if ($isunknown(bmr_tb.reg_ack))
        $error("RESET HOLD FAIL: unknown reg_ack");
      if (bmr_tb.reg_ack === 1'b1 && $isunknown(bmr_tb.reg_rdata))
        $error("RESET HOLD FAIL: unknown reg_rdata");
    end
  end

  final begin
    $display("RESET HOLD PROBE: register held over %0d resets, %0d clk cycles checked",
             holds, checked);
  end

`endif

endmodule
