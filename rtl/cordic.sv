module cordic #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [24:0]   x0,
  input  logic signed [24:0]   y0,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [7:0]           bin,
  output logic [22:0]          mag
);

  localparam int ITERATIONS = 14;
  localparam int STEP = 2;
  localparam int STAGES = ITERATIONS / STEP;

  // atan(2^-i) in 1/65536 turn
  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic [STAGES-1:0]    stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag [STAGES];
  logic signed [26:0]   stage_x [STAGES-1];
  logic signed [26:0]   stage_y [STAGES-1];
  logic [15:0]          stage_z [STAGES-1];
  logic signed [26:0]   x_wide;
  logic signed [26:0]   y_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_tag[0] <= in_tag;
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (stage_valid[stage-1]) begin
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  assign x_wide = {{2{x0[24]}}, x0};
  assign y_wide = {{2{y0[24]}}, y0};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic               load;
    logic signed [26:0] x_in;
    logic signed [26:0] y_in;
    logic [15:0]        z_in;
    logic signed [26:0] x;
    logic signed [26:0] y;
    logic [15:0]        z;
    logic signed [26:0] x_old;

    // rotate the left half plane by half a turn first
    if (stage == 0) begin : g_first
      assign load = in_valid;
      assign x_in = x0[24] ? -x_wide : x_wide;
      assign y_in = x0[24] ? -y_wide : y_wide;
      assign z_in = {x0[24], 15'd0};
    end else begin : g_later
      assign load = stage_valid[stage-1];
      assign x_in = stage_x[stage-1];
      assign y_in = stage_y[stage-1];
      assign z_in = stage_z[stage-1];
    end

    always_comb begin
      x = x_in;
      y = y_in;
      z = z_in;
      for (int step = 0; step < STEP; step++) begin
        x_old = x;
        if (!y[26]) begin
          x = x + (y >>> (stage*STEP + step));
          y = y - (x_old >>> (stage*STEP + step));
          z = z + ANGLE[stage*STEP + step];
        end else begin
          x = x - (y >>> (stage*STEP + step));
          y = y + (x_old >>> (stage*STEP + step));
          z = z - ANGLE[stage*STEP + step];
        end
      end
    end

    if (stage < STAGES - 1) begin : g_pass
      always_ff @(posedge clk) begin
        if (load) begin
          stage_x[stage] <= x;
          stage_y[stage] <= y;
          stage_z[stage] <= z;
        end
      end
    end else begin : g_last
      // x never goes negative, so x >> 1 saturates on bits 26:24
      always_ff @(posedge clk) begin
        if (load) begin
          bin <= z[15:8];
          mag <= (x[26:24] != 3'd0) ? 23'h7FFFFF : x[23:1];
        end
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_tag = stage_tag[STAGES-1];

endmodule
