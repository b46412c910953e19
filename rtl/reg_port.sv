module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [5:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  logic        req_sync;
  logic        ack_clk;
  logic        ack_sync;
  logic        access_start;
  logic [31:0] rdata_hold;

  // clk side. The request synchronizer and ack_clk are kept out of rst_n:
  // a request that has been carried out stays acknowledged through a core
  // reset until reg_req falls, so it is not carried out again after the
  // release. Both follow reg_req from any start state: while reg_req is low
  // they clear within three clk edges, and with acc_valid held low by the
  // reset ack_clk can only hold or clear.
  sync2 #(
    .RESET(0)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (reg_req),
    .q    (req_sync)
  );

  assign access_start = req_sync & ~acc_valid & ~ack_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    ack_clk <= req_sync & (ack_clk | acc_valid);
  end

  // the master holds address and data stable while reg_req is high
  always_ff @(posedge clk) begin
    if (access_start) begin
      acc_write <= reg_write;
      acc_addr <= reg_addr;
      acc_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      rdata_hold <= acc_rdata;
    end
  end

  // reg_clk side
  sync2 u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (ack_clk),
    .q    (ack_sync)
  );

  // rdata_hold has been stable for two reg_clk edges by now
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_sync;
      if (ack_sync && !reg_ack) begin
        reg_rdata <= rdata_hold;
      end
    end
  end

endmodule
