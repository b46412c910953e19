module ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cur_tvalid,
  output logic        cur_tready,
  input  logic [63:0] cur_tdata,
  input  logic        cur_tlast,
  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tlast,

  input  logic        open,
  output logic        pair_start,
  output logic        pair_filled,
  output logic        pair_framing,

  output logic        cur_we,
  output logic [7:0]  cur_waddr,
  output logic [63:0] cur_wdata,
  output logic        ref_we,
  output logic [7:0]  ref_waddr,
  output logic [63:0] ref_wdata,

  output logic        cur_framing_error,
  output logic        ref_framing_error
);

  // stream 0 current, 1 reference
  logic [1:0]  tvalid;
  logic [1:0]  tready;
  logic [63:0] tdata [2];
  logic [1:0]  tlast;
  logic [1:0]  transfer;

  assign tvalid = {ref_tvalid, cur_tvalid};
  assign tdata[0] = cur_tdata;
  assign tdata[1] = ref_tdata;
  assign tlast = {ref_tlast, cur_tlast};
  assign transfer = tvalid & tready;

  assign cur_tready = tready[0];
  assign ref_tready = tready[1];

  logic        pair_begun;
  logic [8:0]  accepted [2];
  logic [8:0]  written [2];
  logic [1:0]  beat_valid;
  logic [63:0] beat_data [2];
  logic [1:0]  beat_last;
  logic [1:0]  framing_bad;
  logic [1:0]  accepted_full_next;
  logic        pair_begun_next;

  assign pair_start = ~pair_begun & (|transfer);
  assign pair_filled = written[0][8] & written[1][8];
  assign pair_begun_next = ~pair_filled & (pair_begun | (|transfer));

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      accepted_full_next[s] = accepted[s][8] | ((accepted[s][7:0] == 8'hff) & transfer[s]);
      framing_bad[s] = beat_valid[s] & (beat_last[s] != (written[s][7:0] == 8'hff));
    end
  end

  // a stream takes beats of the open pair only, up to 256
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready <= '0;
      pair_begun <= 1'b0;
      beat_valid <= '0;
      for (int s = 0; s < 2; s++) begin
        accepted[s] <= '0;
        written[s] <= '0;
      end
    end else begin
      pair_begun <= pair_begun_next;
      beat_valid <= transfer;
      for (int s = 0; s < 2; s++) begin
        tready[s] <= ~pair_filled & (pair_begun_next | open) & ~accepted_full_next[s];
        if (pair_filled) begin
          accepted[s] <= '0;
          written[s] <= '0;
        end else begin
          if (transfer[s]) begin
            accepted[s] <= accepted[s] + 9'd1;
          end
          if (beat_valid[s]) begin
            written[s] <= written[s] + 9'd1;
          end
        end
      end
    end
  end

  // a single beat register, because the slot write never stalls
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (transfer[s]) begin
        beat_data[s] <= tdata[s];
        beat_last[s] <= tlast[s];
      end
    end
  end

  assign cur_we = beat_valid[0];
  assign cur_waddr = written[0][7:0];
  assign cur_wdata = beat_data[0];
  assign ref_we = beat_valid[1];
  assign ref_waddr = written[1][7:0];
  assign ref_wdata = beat_data[1];

  // tlast belongs on beat 255 only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_framing <= 1'b0;
      cur_framing_error <= 1'b0;
      ref_framing_error <= 1'b0;
    end else begin
      pair_framing <= ~pair_filled & (pair_framing | (|framing_bad));
      cur_framing_error <= framing_bad[0];
      ref_framing_error <= framing_bad[1];
    end
  end

endmodule
