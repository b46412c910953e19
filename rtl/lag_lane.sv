module lag_lane
  import bmr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [23:0]                 cur_even,
  input  logic [23:0]                 cur_odd,
  input  logic [23:0]                 ref_even,
  input  logic [23:0]                 ref_odd,
  input  logic                        mul_valid,
  input  logic                        acc_valid,
  input  logic                        acc_open,
  input  logic                        unload,
  input  logic                        keep,
  input  logic                        chain_valid_in,
  input  logic signed [ACC_WIDTH-1:0] chain_re_in,
  input  logic signed [ACC_WIDTH-1:0] chain_im_in,
  output logic                        chain_valid_out,
  output logic signed [ACC_WIDTH-1:0] chain_re_out,
  output logic signed [ACC_WIDTH-1:0] chain_im_out
);

  logic signed [11:0] cur_even_i;
  logic signed [11:0] cur_even_q;
  logic signed [11:0] cur_odd_i;
  logic signed [11:0] cur_odd_q;
  logic signed [11:0] ref_even_i;
  logic signed [11:0] ref_even_q;
  logic signed [11:0] ref_odd_i;
  logic signed [11:0] ref_odd_q;

  assign cur_even_i = cur_even[11:0];
  assign cur_even_q = cur_even[23:12];
  assign cur_odd_i = cur_odd[11:0];
  assign cur_odd_q = cur_odd[23:12];
  assign ref_even_i = ref_even[11:0];
  assign ref_even_q = ref_even[23:12];
  assign ref_odd_i = ref_odd[11:0];
  assign ref_odd_q = ref_odd[23:12];

  // partial products
  logic signed [23:0] even_ii;
  logic signed [23:0] even_qq;
  logic signed [23:0] even_qi;
  logic signed [23:0] even_iq;
  logic signed [23:0] odd_ii;
  logic signed [23:0] odd_qq;
  logic signed [23:0] odd_qi;
  logic signed [23:0] odd_iq;

  assign even_ii = cur_even_i * ref_even_i;
  assign even_qq = cur_even_q * ref_even_q;
  assign even_qi = cur_even_q * ref_even_i;
  assign even_iq = cur_even_i * ref_even_q;
  assign odd_ii = cur_odd_i * ref_odd_i;
  assign odd_qq = cur_odd_q * ref_odd_q;
  assign odd_qi = cur_odd_q * ref_odd_i;
  assign odd_iq = cur_odd_i * ref_odd_q;

  // conjugate products
  logic signed [24:0] even_re;
  logic signed [24:0] even_im;
  logic signed [24:0] odd_re;
  logic signed [24:0] odd_im;

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      even_re <= even_ii + even_qq;
      even_im <= even_qi - even_iq;
      odd_re <= odd_ii + odd_qq;
      odd_im <= odd_qi - odd_iq;
    end
  end

  // accumulator, loaded on beat 0
  logic signed [ACC_WIDTH-1:0] sum_re;
  logic signed [ACC_WIDTH-1:0] sum_im;
  logic signed [ACC_WIDTH-1:0] base_re;
  logic signed [ACC_WIDTH-1:0] base_im;

  assign base_re = acc_open ? '0 : sum_re;
  assign base_im = acc_open ? '0 : sum_im;

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      sum_re <= base_re + ACC_WIDTH'(even_re) + ACC_WIDTH'(odd_re);
      sum_im <= base_im + ACC_WIDTH'(even_im) + ACC_WIDTH'(odd_im);
    end
  end

  // unload chain towards lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_out <= 1'b0;
    end else begin
      chain_valid_out <= unload ? keep : chain_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (unload) begin
      chain_re_out <= sum_re;
      chain_im_out <= sum_im;
    end else if (chain_valid_in) begin
      chain_re_out <= chain_re_in;
      chain_im_out <= chain_im_in;
    end
  end

endmodule
