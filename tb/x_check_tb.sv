`timescale 1ns / 1ps

module x_check_tb;

  localparam real CLK_HALF_NS = 3.125;
  localparam real REG_CLK_HALF_NS = 20.0;
  localparam real TCK_HALF_NS = 25.0;
  localparam int RESET_NS = 400;
  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 100;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic cur_tready;
  logic ref_tready;
  logic out_tvalid;
  logic [63:0] out_tdata;
  logic [31:0] out_tuser;
  logic out_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tdo;
  logic [15:0] scan_out;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;
  always #(TCK_HALF_NS) tck = ~tck;

  bmr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cur_tvalid(1'b0),
    .cur_tready(cur_tready),
    .cur_tdata (64'd0),
    .cur_tlast (1'b0),
    .ref_tvalid(1'b0),
    .ref_tready(ref_tready),
    .ref_tdata (64'd0),
    .ref_tlast (1'b0),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .out_tdata (out_tdata),
    .out_tuser (out_tuser),
    .out_tlast (out_tlast),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (6'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .tck       (tck),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  int errors = 0;
  int samples = 0;

  task automatic check_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      $error("%s is %b at %t", name, value, $realtime);
    end
  endtask

  // resets released apart, off the clock edges
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #(RESET_NS);
    trst_n = 1'b1;
    #(RESET_NS / 4 + 1);
    reg_rst_n = 1'b1;
    #(RESET_NS / 4 + 1);
    rst_n = 1'b1;
  end

  initial begin
    wait (rst_n && reg_rst_n && trst_n);
    repeat (SETTLE_CYCLES) @(posedge clk);

    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #1;
      check_known("cur_tready", cur_tready);
      check_known("ref_tready", ref_tready);
      check_known("out_tvalid", out_tvalid);
      check_known("out_tlast", out_tlast);
      check_known("reg_ack", reg_ack);
      check_known("tdo", tdo);
      samples++;
    end

    $display("x check: %0d samples from %0d clk cycles after the last reset release, %0d unknown",
             samples, SETTLE_CYCLES, errors);
    if (errors == 0 && samples == CHECK_CYCLES) begin
      $display("X CHECK PASS");
    end else begin
      $error("X CHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(RESET_NS * 2 + (SETTLE_CYCLES + CHECK_CYCLES + 100) * 2 * CLK_HALF_NS);
    $error("X CHECK FAIL: resets never released");
    $finish;
  end

endmodule
