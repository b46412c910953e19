module regs
  import bmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [5:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,

  output logic [1:0]  mode,
  output logic [8:0]  first,
  output logic [8:0]  last,

  input  logic        in_flight,
  input  logic        streams_open,
  input  logic        bist_pending,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic [15:0] bist_fail,

  input  logic        cur_framing_error,
  input  logic        ref_framing_error,
  input  logic        out_held,

  input  logic        pair_sent,
  input  logic [31:0] sent_record
);

  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_WINDOW = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ERROR = 6'h03;
  localparam logic [5:0] ADDR_PAIR_COUNT = 6'h04;
  localparam logic [5:0] ADDR_LAST_RECORD = 6'h05;
  localparam logic [5:0] ADDR_BIST_RESULT = 6'h06;
  localparam logic [5:0] ADDR_VERSION = 6'h07;

  logic [2:0]  error;
  logic [31:0] pair_count;
  logic        pair_count_carry;
  logic [31:0] last_record;
  logic        write;
  logic [2:0]  error_clear;

  assign write = acc_valid & acc_write;
  assign error_clear = (write && (acc_addr == ADDR_ERROR)) ? acc_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_FULL;
      first <= 9'd0;
      last <= 9'd511;
      error <= 3'b000;
      pair_count <= '0;
      pair_count_carry <= 1'b0;
      last_record <= '0;
    end else begin
      if (write && (acc_addr == ADDR_CONTROL)) begin
        mode <= acc_wdata[1:0];
      end
      if (write && (acc_addr == ADDR_WINDOW)) begin
        first <= acc_wdata[8:0];
        last <= acc_wdata[24:16];
      end
      // a new error wins over a clear in the same cycle
      error <= (error & ~error_clear) | {out_held, ref_framing_error, cur_framing_error};
      // carry into the upper half from a flop, which is safe because pairs
      // are sent at least 512 cycles apart
      pair_count_carry <= &pair_count[15:0];
      if (pair_sent) begin
        pair_count[15:0] <= pair_count[15:0] + 16'd1;
        pair_count[31:16] <= pair_count[31:16] + 16'(pair_count_carry);
        last_record <= sent_record;
      end
    end
  end

  always_comb begin
    case (acc_addr)
      ADDR_CONTROL: acc_rdata = {30'd0, mode};
      ADDR_WINDOW: acc_rdata = {7'd0, last, 7'd0, first};
      ADDR_STATUS: acc_rdata = {27'd0, streams_open, bist_failed, bist_done, bist_pending | bist_running, in_flight};
      ADDR_ERROR: acc_rdata = {29'd0, error};
      ADDR_PAIR_COUNT: acc_rdata = pair_count;
      ADDR_LAST_RECORD: acc_rdata = last_record;
      ADDR_BIST_RESULT: acc_rdata = {15'd0, bist_done, bist_fail};
      ADDR_VERSION: acc_rdata = VERSION;
      default: acc_rdata = '0;
    endcase
  end

endmodule
