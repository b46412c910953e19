`timescale 1ns/1ps

module bist_length_probe;

  longint count = 0;
  int runs = 0;

  always @(posedge bmr_tb.clk) begin
    if (bmr_tb.dut.u_mbist.running === 1'b1) begin
      count++;
    end else if (count > 0) begin
      runs++;
      $display("BIST LENGTH: run %0d, %0d cycles with running high, ended at %0.3f ns", runs, count, $realtime);
      count = 0;
    end
  end

  always @(negedge bmr_tb.rst_n)
    if (count > 0) $display("BIST LENGTH: rst_n fell in cycle %0d of run %0d", count, runs + 1);

  always @(negedge bmr_tb.trst_n)
    if (count > 0) $display("BIST LENGTH: trst_n fell in cycle %0d of run %0d", count, runs + 1);

  always @(bmr_tb.bist_request_time)
    if (count > 0) $display("BIST LENGTH: start requested in cycle %0d of run %0d", count, runs + 1);

endmodule
