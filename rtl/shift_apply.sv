module shift_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] shift,
  input  logic [8:0]  first,
  input  logic [8:0]  last,
  output logic        cur_re,
  output logic [7:0]  cur_addr,
  output logic        ref_re,
  output logic [7:0]  ref_addr,
  input  logic [63:0] cur_rdata,
  input  logic [63:0] ref_rdata,
  output logic        px_valid,
  output logic        px_even_use,
  output logic [7:0]  px_even_bin,
  output logic [22:0] px_even_mag,
  output logic        px_odd_use,
  output logic [7:0]  px_odd_bin,
  output logic [22:0] px_odd_mag,
  output logic        px_last
);

  import bmr_pkg::*;

  // current beat j is read with reference pair h + j + 3, which covers one
  // pair of lookahead and two cycles of interpolation
  localparam int CUR_LAG = 3;
  localparam int LAST_STEP = BEATS - 1 + CUR_LAG;

  logic [6:0]        shift_low;
  logic              reading;
  logic [8:0]        step;
  logic              ref_issue;
  logic signed [9:0] ref_base;
  logic signed [9:0] ref_position;
  logic signed [9:0] next_position;
  logic              next_issue;
  logic [2:0]        issue_delay;
  logic [2:0]        inside_delay;
  logic [63:0]       push_pair;
  logic              ref_valid;
  logic [63:0]       ref_pair;
  logic [7:0]        pair_index;
  logic [1:0]        pair_use;
  logic              product_valid;
  logic [1:0]        product_tag;
  logic              odd_use;
  logic signed [24:0] real_part [2];
  logic signed [24:0] imag_part [2];

  // local copy, so that the interpolation does not time from the sequencer
  always_ff @(posedge clk) begin
    if (start) begin
      shift_low <= shift[6:0];
    end
  end

  // reference pairs h .. h + 256 with h = floor(k / 2), k = shift >>> 6
  assign ref_base = 10'(signed'(shift[11:7]));
  assign next_issue = start | (reading & !step[8]);
  assign next_position = start ? ref_base : ref_position + 10'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      step <= '0;
      ref_issue <= 1'b0;
      ref_re <= 1'b0;
      cur_re <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        step <= '0;
      end else if (reading) begin
        reading <= step != 9'(LAST_STEP);
        step <= step + 9'd1;
      end
      ref_issue <= next_issue;
      ref_re <= next_issue & (next_position[9:8] == 2'b00);
      cur_re <= reading & !start & (step >= 9'(CUR_LAG - 1)) & (step < 9'(LAST_STEP));
    end
  end

  always_ff @(posedge clk) begin
    if (next_issue) begin
      ref_position <= next_position;
    end
  end

  assign ref_addr = ref_position[7:0];

  always_ff @(posedge clk) begin
    if (start) begin
      cur_addr <= '0;
    end else if (cur_re) begin
      cur_addr <= cur_addr + 8'd1;
    end
  end

  // read data returns three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
      inside_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[1:0], ref_issue};
      inside_delay <= {inside_delay[1:0], ref_re};
    end
  end

  assign push_pair = inside_delay[2] ? ref_rdata : 64'd0;

  interpolate u_interpolate (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .odd      (shift_low[6]),
    .frac     (shift_low[5:0]),
    .in_valid (issue_delay[2]),
    .in_pair  (push_pair),
    .out_valid(ref_valid),
    .out_pair (ref_pair)
  );

  // window of each pixel of the pair now leaving the interpolation
  always_ff @(posedge clk) begin
    if (start) begin
      pair_index <= '0;
    end else if (ref_valid) begin
      pair_index <= pair_index + 8'd1;
    end
  end

  assign pair_use[0] = ({pair_index, 1'b0} >= first) & ({pair_index, 1'b0} <= last);
  assign pair_use[1] = ({pair_index, 1'b1} >= first) & ({pair_index, 1'b1} <= last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= ref_valid;
    end
  end

  // conjugate product on 12-bit components
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    logic signed [11:0] cur_i;
    logic signed [11:0] cur_q;
    logic signed [11:0] ref_i;
    logic signed [11:0] ref_q;

    assign cur_i = cur_rdata[32*pixel + 4 +: 12];
    assign cur_q = cur_rdata[32*pixel + 20 +: 12];
    assign ref_i = ref_pair[32*pixel + 4 +: 12];
    assign ref_q = ref_pair[32*pixel + 20 +: 12];

    always_ff @(posedge clk) begin
      if (ref_valid) begin
        real_part[pixel] <= cur_i * ref_i + cur_q * ref_q;
        imag_part[pixel] <= cur_q * ref_i - cur_i * ref_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      product_tag[0] <= pair_use[0];
      product_tag[1] <= pair_index == 8'(BEATS - 1);
      odd_use <= pair_use[1];
    end
  end

  cordic #(
    .TAG_WIDTH(2)
  ) u_cordic_even (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (product_valid),
    .in_tag   (product_tag),
    .x0       (real_part[0]),
    .y0       (imag_part[0]),
    .out_valid(px_valid),
    .out_tag  ({px_last, px_even_use}),
    .bin      (px_even_bin),
    .mag      (px_even_mag)
  );

  cordic #(
    .TAG_WIDTH(1)
  ) u_cordic_odd (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (product_valid),
    .in_tag   (odd_use),
    .x0       (real_part[1]),
    .y0       (imag_part[1]),
    .out_valid(),
    .out_tag  (px_odd_use),
    .bin      (px_odd_bin),
    .mag      (px_odd_mag)
  );

endmodule
