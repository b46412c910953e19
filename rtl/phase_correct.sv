module phase_correct
  import bmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [SHIFT_WIDTH-1:0] shift,
  input  logic                   rotate,
  input  logic [BIN_WIDTH-1:0]   bin,
  input  logic [31:0]            record,
  output logic                   cur_re,
  output logic [7:0]             cur_addr,
  output logic                   ref_re,
  output logic [7:0]             ref_addr,
  input  logic [63:0]            cur_rdata,
  input  logic [63:0]            ref_rdata,
  output logic                   px_valid,
  output logic [63:0]            px_data,
  output logic [31:0]            px_record,
  output logic                   px_claim,
  input  logic                   px_room
);

  // T[r] = round(cos((2r + 1) pi / 256) * 32768)
  localparam logic [14:0] COS_TABLE [64] = '{
    15'd32766, 15'd32746, 15'd32706, 15'd32647, 15'd32568, 15'd32470, 15'd32352, 15'd32214,
    15'd32058, 15'd31881, 15'd31686, 15'd31471, 15'd31238, 15'd30986, 15'd30715, 15'd30425,
    15'd30118, 15'd29792, 15'd29448, 15'd29086, 15'd28707, 15'd28311, 15'd27897, 15'd27467,
    15'd27020, 15'd26557, 15'd26078, 15'd25583, 15'd25073, 15'd24548, 15'd24008, 15'd23453,
    15'd22884, 15'd22302, 15'd21706, 15'd21097, 15'd20475, 15'd19841, 15'd19195, 15'd18538,
    15'd17869, 15'd17190, 15'd16500, 15'd15800, 15'd15091, 15'd14373, 15'd13646, 15'd12910,
    15'd12167, 15'd11417, 15'd10660, 15'd9896,  15'd9127,  15'd8351,  15'd7571,  15'd6787,
    15'd5998,  15'd5205,  15'd4410,  15'd3612,  15'd2811,  15'd2009,  15'd1206,  15'd402
  };

  function automatic logic [15:0] sat16(input logic [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return value[15:0];
    end
    return {value[18], {15{~value[18]}}};
  endfunction

  logic [5:0]         frac;
  logic               odd;
  logic [5:0]         cos_index;
  logic [5:0]         sin_index;
  logic signed [16:0] cos_value;
  logic signed [15:0] sin_value;
  logic signed [16:0] coef_c;
  logic signed [15:0] coef_s;

  logic               active;
  logic [7:0]         pair_count;
  logic               pair_issue;
  logic               pair_read;
  logic               ref_issued;
  logic [9:0]         ref_next;
  logic               ref_in_range;
  logic [RD_LATENCY-1:0] ref_pipe;
  logic [RD_LATENCY-1:0] ref_live;
  logic [RD_LATENCY-1:0] cur_pipe;
  logic               cur_valid;

  logic [63:0]        interp_in;
  logic               interp_valid;
  logic [63:0]        interp_pair;

  logic               odd_phase;
  logic               odd_out;
  logic [31:0]        cur_odd;
  logic [31:0]        ref_odd;
  logic [31:0]        cur_pixel;
  logic signed [32:0] prod_ic;
  logic signed [31:0] prod_qs;
  logic signed [32:0] prod_qc;
  logic signed [31:0] prod_is;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  // rotation by minus the bin centre, quadrant q = bin[7:6]
  assign cos_index = bin[6] ? ~bin[5:0] : bin[5:0];
  assign sin_index = bin[6] ? bin[5:0] : ~bin[5:0];
  assign cos_value = (bin[7] ^ bin[6]) ? -$signed({2'b00, COS_TABLE[cos_index]})
                                       : $signed({2'b00, COS_TABLE[cos_index]});
  assign sin_value = bin[7] ? -$signed({1'b0, COS_TABLE[sin_index]})
                            : $signed({1'b0, COS_TABLE[sin_index]});

  // with rotate clear, c = 32768 and s = 0 pass the pixel unchanged
  always_ff @(posedge clk) begin
    if (start) begin
      frac <= shift[5:0];
      odd <= shift[6];
      px_record <= record;
      coef_c <= rotate ? cos_value : 17'sd32768;
      coef_s <= rotate ? sin_value : 16'sd0;
    end
  end

  // read issue, one pair every other cycle at most
  // The current read trails its reference read by one cycle, which lines the
  // current pixels up with the interpolator's output.
  assign pair_issue = active & px_room & ~pair_read;
  assign ref_in_range = ref_next[9:8] == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair_count <= 8'd0;
      pair_read <= 1'b0;
      ref_issued <= 1'b0;
      ref_re <= 1'b0;
      cur_re <= 1'b0;
      ref_pipe <= '0;
      ref_live <= '0;
      cur_pipe <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (pair_issue && pair_count == 8'd255) begin
        active <= 1'b0;
      end
      if (start) begin
        pair_count <= 8'd0;
      end else if (pair_read) begin
        pair_count <= pair_count + 8'd1;
      end
      pair_read <= pair_issue;
      ref_issued <= start | pair_issue;
      if (start) begin
        ref_re <= ~shift[11];
      end else begin
        ref_re <= pair_issue & ref_in_range;
      end
      cur_re <= pair_read;
      ref_pipe <= {ref_pipe[RD_LATENCY-2:0], ref_issued};
      ref_live <= {ref_live[RD_LATENCY-2:0], ref_re};
      cur_pipe <= {cur_pipe[RD_LATENCY-2:0], cur_re};
    end
  end

  // reference pairs h .. h + 256 with h = shift >>> 7
  always_ff @(posedge clk) begin
    if (start) begin
      ref_addr <= {{3{shift[11]}}, shift[11:7]};
      ref_next <= {{5{shift[11]}}, shift[11:7]} + 10'd1;
    end else if (pair_issue) begin
      ref_addr <= ref_next[7:0];
      ref_next <= ref_next + 10'd1;
    end
    if (pair_read) begin
      cur_addr <= pair_count;
    end
  end

  assign px_claim = pair_read;

  // interpolation, zeros outside the A-line
  assign interp_in = ref_live[RD_LATENCY-1] ? ref_rdata : 64'd0;

  interpolate u_interpolate (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .odd      (odd),
    .frac     (frac),
    .in_valid (ref_pipe[RD_LATENCY-1]),
    .in_pair  (interp_in),
    .out_valid(interp_valid),
    .out_pair (interp_pair)
  );

  // even pixel in the read cycle, odd pixel one cycle later
  assign cur_valid = cur_pipe[RD_LATENCY-1];
  assign cur_pixel = odd_phase ? cur_odd : cur_rdata[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_phase <= 1'b0;
      odd_out <= 1'b0;
      px_valid <= 1'b0;
    end else begin
      odd_phase <= cur_valid;
      odd_out <= odd_phase;
      px_valid <= cur_valid | odd_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_valid) begin
      cur_odd <= cur_rdata[63:32];
    end
    if (interp_valid) begin
      ref_odd <= interp_pair[63:32];
    end
    if (cur_valid || odd_phase) begin
      prod_ic <= $signed(cur_pixel[15:0]) * coef_c;
      prod_qs <= $signed(cur_pixel[31:16]) * coef_s;
      prod_qc <= $signed(cur_pixel[31:16]) * coef_c;
      prod_is <= $signed(cur_pixel[15:0]) * coef_s;
    end
  end

  assign sum_i = prod_ic + 34'(prod_qs) + 34'sd16384;
  assign sum_q = prod_qc - 34'(prod_is) + 34'sd16384;

  assign px_data[63:48] = sat16(sum_q[33:15]);
  assign px_data[47:32] = sat16(sum_i[33:15]);
  assign px_data[31:0] = odd_out ? ref_odd : interp_pair[31:0];

endmodule
