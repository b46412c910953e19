`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam real HALF_NS = 20.0;
  localparam int LOAD_CYCLES = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic out_tready = 1'b0;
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

  // clk and reg_clk share one 40 ns clock in capture and shift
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
    .out_tready(out_tready),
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
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  typedef struct {
    string label;
    int chain;
    int position;
    int length;
    int invert_in;
    int invert_out;
  } place_t;

  function automatic bit locate(string label, output place_t place);
    bit found = 1'b1;
    place.label = label;
    found &= $value$plusargs({label, "_chain=%d"}, place.chain);
    found &= $value$plusargs({label, "_position=%d"}, place.position);
    found &= $value$plusargs({label, "_length=%d"}, place.length);
    found &= $value$plusargs({label, "_invert_in=%d"}, place.invert_in);
    found &= $value$plusargs({label, "_invert_out=%d"}, place.invert_out);
    if (!found) begin
      $error("%s: position unknown, +%s_chain, _position, _length, _invert_in and _invert_out are needed",
             label, label);
      return 1'b0;
    end
    if (place.chain < 0 || place.chain >= CHAINS || place.length < 1 || place.length > LOAD_CYCLES ||
        place.position < 0 || place.position >= place.length) begin
      $error("%s: chain %0d position %0d of %0d is out of range", label, place.chain, place.position,
             place.length);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  bit [LOAD_CYCLES-1:0] load [CHAINS];
  logic [LOAD_CYCLES-1:0] unload [CHAINS];

  place_t tvalid;
  place_t flag;
  int ready;
  logic tvalid_seen;
  logic flag_bit;
  logic expected;
  int unknown;
  int first_chain;
  int first_cycle;
  int errors = 0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!locate("tvalid", tvalid)) errors++;
    if (!locate("flag", flag)) errors++;
    if (!$value$plusargs("out_tready=%d", ready) || !(ready inside {0, 1})) begin
      $error("+out_tready=0 or +out_tready=1 is needed");
      errors++;
    end
    if (errors > 0) begin
      $error("SCAN CAPTURE FAIL: %0d errors before the run", errors);
      $finish;
    end
    out_tready = ready[0];
    expected = ~ready[0];

    // zeros at scan_in, a one into out_tvalid and a zero into the flag;
    // the bit sent in cycle c lands LOAD_CYCLES - 1 - c flops into every chain
    for (int chain = 0; chain < CHAINS; chain++) load[chain] = '0;
    load[tvalid.chain][LOAD_CYCLES - 1 - tvalid.position] = 1'b1 ^ tvalid.invert_in[0];
    load[flag.chain][LOAD_CYCLES - 1 - flag.position] = 1'b0 ^ flag.invert_in[0];

    // resets pulsed, then held inactive
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load[chain][cycle];
      @(negedge clk);
    end
    scan_in = '0;

    // one capture edge with scan_en low
    scan_en = 1'b0;
    #(HALF_NS - 1.0);
    tvalid_seen = out_tvalid;
    @(negedge clk);
    scan_en = 1'b1;

    // sample 1 ns before each shift edge; sample 0 is the last flop of each chain
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      #(HALF_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) unload[chain][cycle] = scan_out[chain];
      @(negedge clk);
    end

    if (tvalid_seen !== 1'b1) begin
      errors++;
      $error("out_tvalid is %b before the capture edge, the load of chain %0d position %0d failed",
             tvalid_seen, tvalid.chain, tvalid.position);
    end

    unknown = 0;
    first_chain = -1;
    first_cycle = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
        if ($isunknown(unload[chain][cycle])) begin
          unknown++;
          if (first_chain < 0) begin
            first_chain = chain;
            first_cycle = cycle;
          end
        end
      end
    end
    if (unknown > 0) begin
      errors++;
      $error("%0d unloaded bits are X or Z, first on chain %0d in cycle %0d", unknown, first_chain,
             first_cycle);
    end

    flag_bit = unload[flag.chain][flag.length - 1 - flag.position] ^ flag.invert_out[0];
    if (flag_bit !== expected) errors++;

    $display("scan capture: out_tready %0d, out_tvalid chain %0d position %0d loaded 1, read %b before capture",
             ready, tvalid.chain, tvalid.position, tvalid_seen);
    $display("scan capture: flag chain %0d position %0d of %0d read %b, %b expected, %0d unknown bits",
             flag.chain, flag.position, flag.length, flag_bit, expected, unknown);
    if (errors == 0) begin
      $display("SCAN CAPTURE PASS: out_tready %0d, flag chain %0d position %0d read %b",
               ready, flag.chain, flag.position, flag_bit);
    end else begin
      $error("SCAN CAPTURE FAIL: out_tready %0d, flag chain %0d position %0d read %b, %b expected, %0d errors",
             ready, flag.chain, flag.position, flag_bit, expected, errors);
    end
    $finish;
  end

endmodule
