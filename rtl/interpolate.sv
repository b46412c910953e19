module interpolate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        odd,
  input  logic [5:0]  frac,
  input  logic        in_valid,
  input  logic [63:0] in_pair,
  output logic        out_valid,
  output logic [63:0] out_pair
);

  logic        held_valid;
  logic [63:0] held_pair;
  logic        stage_valid;
  logic [31:0] near_pixel;
  logic [31:0] middle_pixel;
  logic [31:0] far_pixel;
  logic [31:0] left_pixel [2];
  logic [31:0] right_pixel [2];
  logic signed [6:0] weight;

  // the first pair after start is only held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      held_valid <= !start & (held_valid | in_valid);
      stage_valid <= in_valid & held_valid & !start;
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_pair <= in_pair;
    end
  end

  // held even, held odd, new even and new odd pixels in a row
  assign near_pixel = odd ? held_pair[63:32] : held_pair[31:0];
  assign middle_pixel = odd ? in_pair[31:0] : held_pair[63:32];
  assign far_pixel = odd ? in_pair[63:32] : in_pair[31:0];

  assign left_pixel[0] = near_pixel;
  assign right_pixel[0] = middle_pixel;
  assign left_pixel[1] = middle_pixel;
  assign right_pixel[1] = far_pixel;

  assign weight = {1'b0, frac};

  // ref * (64 - f) + next * f is formed as 64 ref + f (next - ref)
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [15:0] left_part;
      logic signed [15:0] right_part;
      logic signed [15:0] base;
      logic signed [16:0] delta;
      logic signed [23:0] weighted;

      assign left_part = left_pixel[pixel][16*part +: 16];
      assign right_part = right_pixel[pixel][16*part +: 16];

      always_ff @(posedge clk) begin
        if (in_valid) begin
          base <= left_part;
          delta <= right_part - left_part;
        end
      end

      assign weighted = delta * weight + 24'sd32;

      always_ff @(posedge clk) begin
        if (stage_valid) begin
          out_pair[32*pixel + 16*part +: 16] <= base + weighted[21:6];
        end
      end
    end
  end

endmodule
