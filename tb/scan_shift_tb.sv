`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_NS = 20.0;
  localparam int FLUSH_CYCLES = 800;
  localparam int PATTERN_CYCLES = 1000;
  localparam int CYCLES = FLUSH_CYCLES + PATTERN_CYCLES;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic cur_tready;
  logic ref_tready;
  logic out_tvalid;
  logic [63:0] out_tdata;
  logic [31:0] out_tuser;
  logic out_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tdo;

  // clk and reg_clk share one 40 ns clock in shift
  always #(HALF_NS) clk = ~clk;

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
    .out_tready(1'b0),
    .out_tdata (out_tdata),
    .out_tuser (out_tuser),
    .out_tlast (out_tlast),
    .reg_clk   (clk),
    .reg_rst_n (rst_n),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (6'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // stimulus and response of every chain, one bit per cycle
  bit   [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  // zeros for the flush, a single one as marker, then a pseudo-random stream
  // from a chain-specific seed, so that no chain matches another's stream
  function automatic bit [CYCLES-1:0] stream(int chain);
    bit [CYCLES-1:0] bits = '0;
    bit [15:0] lfsr = 16'hace1 ^ (16'(chain) * 16'h1357) ^ 16'h0001;
    bits[FLUSH_CYCLES] = 1'b1;
    for (int cycle = FLUSH_CYCLES + 1; cycle < CYCLES; cycle++) begin
      bits[cycle] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return bits;
  endfunction

  int errors = 0;
  int lengths [CHAINS];
  int scan_flops = 0;
  int total = 0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("scan_flops=%d", scan_flops));
    for (int chain = 0; chain < CHAINS; chain++) sent[chain] = stream(chain);

    // resets pulsed, as they act directly in test_mode
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // drive after the falling edge, sample before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
      #(HALF_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int first;

      length = -1;
      mismatches = 0;
      first = -1;
      for (int cycle = FLUSH_CYCLES; cycle < CYCLES && length < 0; cycle++) begin
        if (seen[chain][cycle] === 1'b1) length = cycle - FLUSH_CYCLES;
      end
      lengths[chain] = length;

      if (length <= 0) begin
        errors++;
        $error("chain %0d: length %0d, the marker %s", chain, length,
               length < 0 ? "never reached scan_out" : "passed no flop");
        continue;
      end

      // whole stream from the end of the flush on, unknowns included
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      if (mismatches > 0) begin
        errors++;
        $error("chain %0d: length %0d, %0d of %0d bits differ, first in cycle %0d (%b for %b)",
               chain, length, mismatches, CYCLES - length, first,
               seen[chain][first], sent[chain][first - length]);
      end else begin
        $display("chain %0d: length %0d, %0d bits match", chain, length, CYCLES - length);
      end
      total += length;
    end

    if (scan_flops > 0 && total != scan_flops && errors == 0) begin
      errors++;
      $error("chains hold %0d flops, %0d scan flops expected", total, scan_flops);
    end

    $display("scan shift: %0d chains, %0d flops, %0d cycles, %0d errors",
             CHAINS, total, CYCLES, errors);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
