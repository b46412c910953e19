module lag_array
  import bmr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [8:0]                  first,
  input  logic [8:0]                  last,
  output logic                        cur_re,
  output logic [7:0]                  cur_addr,
  output logic                        ref_re,
  output logic [7:0]                  ref_addr,
  input  logic [63:0]                 cur_rdata,
  input  logic [63:0]                 ref_rdata,
  output logic                        acc_valid,
  output logic [4:0]                  acc_lag,
  output logic signed [ACC_WIDTH-1:0] acc_re,
  output logic signed [ACC_WIDTH-1:0] acc_im,
  output logic                        acc_last
);

  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int PREFILL = (LANES + 1) / 2;
  localparam int PASS_STEPS = BEATS + PREFILL;
  localparam int LINE_PIXELS = LANES + 2 * GROUPS - 1;
  localparam int FULL_LANES = LAGS - (LANE_PASSES - 1) * LANES;

  // Pass p correlates lags LAG_MIN + p * LANES + j in lane j. The current
  // line then has to lead the reference beat m by the pixel distance
  // lead = -LAG_MIN - p * LANES, and an odd lead pairs the odd pixel of one
  // beat with the even pixel of the next.
  function automatic int pass_lead(input logic [2:0] pass_index);
    return -LAG_MIN - int'(pass_index) * LANES;
  endfunction

  function automatic logic signed [9:0] pass_beat(input logic [2:0] pass_index);
    return 10'((pass_lead(pass_index) + 1) >>> 1) - 10'(PREFILL);
  endfunction

  function automatic logic pass_odd(input logic [2:0] pass_index);
    return pass_lead(pass_index) % 2 != 0;
  endfunction

  function automatic logic [23:0] narrow(input logic [31:0] pixel);
    return {pixel[31:20], pixel[15:4]};
  endfunction

  typedef struct packed {
    logic active;
    logic valid;
    logic open;
    logic close;
    logic last_pass;
    logic odd;
    logic mask_hi;
    logic mask_lo;
  } step_t;

  typedef struct packed {
    logic valid;
    logic open;
    logic close;
    logic last_pass;
  } lane_ctrl_t;

  // pass and step counters
  logic              busy;
  logic [2:0]        pass;
  logic [8:0]        step;
  logic signed [9:0] beat;
  logic              pass_end;
  logic              pass_final;

  assign pass_end = step == 9'(PASS_STEPS - 1);
  assign pass_final = pass == 3'(LANE_PASSES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= '0;
      step <= '0;
      beat <= '0;
    end else if (start) begin
      busy <= 1'b1;
      pass <= '0;
      step <= '0;
      beat <= pass_beat(3'd0);
    end else if (busy) begin
      busy <= !(pass_end && pass_final);
      pass <= pass_end ? pass + 3'd1 : pass;
      step <= pass_end ? '0 : step + 9'd1;
      beat <= pass_end ? pass_beat(pass + 3'd1) : beat + 10'sd1;
    end
  end

  // window of the two current pixels of the next request
  logic signed [10:0] pixel_lo;
  logic signed [10:0] pixel_hi;
  logic signed [10:0] window_first;
  logic signed [10:0] window_last;

  assign pixel_lo = {beat, 1'b0} - 11'(pass_odd(pass));
  assign pixel_hi = pixel_lo + 11'sd1;
  assign window_first = {2'b00, first};
  assign window_last = {2'b00, last};

  // slot reads
  step_t request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_re <= 1'b0;
      cur_addr <= '0;
      ref_re <= 1'b0;
      ref_addr <= '0;
      request <= '0;
    end else begin
      cur_re <= busy && beat >= 0 && beat < 10'(BEATS);
      cur_addr <= beat[7:0];
      ref_re <= busy && step >= 9'(PREFILL);
      ref_addr <= 8'(step - 9'(PREFILL));
      request.active <= busy;
      request.valid <= busy && step >= 9'(PREFILL);
      request.open <= busy && step == 9'(PREFILL);
      request.close <= busy && pass_end;
      request.last_pass <= pass_final;
      request.odd <= pass_odd(pass);
      request.mask_hi <= pixel_hi >= window_first && pixel_hi <= window_last;
      request.mask_lo <= pixel_lo >= window_first && pixel_lo <= window_last;
    end
  end

  // align with the read data
  step_t read_step [RD_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RD_LATENCY; i++) begin
        read_step[i] <= '0;
      end
    end else begin
      read_step[0] <= request;
      for (int i = 1; i < RD_LATENCY; i++) begin
        read_step[i] <= read_step[i - 1];
      end
    end
  end

  step_t       entry;
  logic [23:0] cur_even;
  logic [23:0] cur_odd;
  logic [23:0] entry_hi;
  logic [23:0] entry_lo;
  logic [23:0] prev_odd;

  assign entry = read_step[RD_LATENCY - 1];
  assign cur_even = narrow(cur_rdata[31:0]);
  assign cur_odd = narrow(cur_rdata[63:32]);
  assign entry_hi = entry.odd ? cur_even : cur_odd;
  assign entry_lo = entry.odd ? prev_odd : cur_even;

  always_ff @(posedge clk) begin
    if (entry.active) begin
      prev_odd <= cur_odd;
    end
  end

  // Group 0 multiplies reference beat m while line[i] holds current pixel
  // 2m + lead + 1 - i. Group g takes the same beat g cycles later, when the
  // line has moved on by 2g pixels, so the line keeps shifting for that long
  // after the last beat and lane j of group g taps line[j + 2g].
  logic [23:0]  line [LINE_PIXELS];
  logic [47:0]  ref_pair [GROUPS];
  lane_ctrl_t   mul_ctrl [GROUPS];
  lane_ctrl_t   acc_ctrl [GROUPS];
  logic         unload [GROUPS];
  logic         unload_last_pass [GROUPS];
  logic         line_shift;

  always_comb begin
    line_shift = entry.active;
    for (int g = 0; g < GROUPS - 1; g++) begin
      line_shift = line_shift | mul_ctrl[g].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_shift) begin
      line[0] <= entry.mask_hi ? entry_hi : '0;
      line[1] <= entry.mask_lo ? entry_lo : '0;
      for (int i = 2; i < LINE_PIXELS; i++) begin
        line[i] <= line[i - 2];
      end
    end
  end

  // reference broadcast, one stage a group
  always_ff @(posedge clk) begin
    if (entry.valid) begin
      ref_pair[0] <= {narrow(ref_rdata[63:32]), narrow(ref_rdata[31:0])};
    end
    for (int g = 1; g < GROUPS; g++) begin
      if (mul_ctrl[g - 1].valid) begin
        ref_pair[g] <= ref_pair[g - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        mul_ctrl[g] <= '0;
        acc_ctrl[g] <= '0;
        unload[g] <= 1'b0;
        unload_last_pass[g] <= 1'b0;
      end
    end else begin
      mul_ctrl[0] <= {entry.valid, entry.open, entry.close, entry.last_pass};
      for (int g = 1; g < GROUPS; g++) begin
        mul_ctrl[g] <= mul_ctrl[g - 1];
      end
      for (int g = 0; g < GROUPS; g++) begin
        acc_ctrl[g] <= mul_ctrl[g];
        unload[g] <= acc_ctrl[g].close;
        unload_last_pass[g] <= acc_ctrl[g].last_pass;
      end
    end
  end

  // lanes
  logic                        chain_valid [LANES + 1];
  logic signed [ACC_WIDTH-1:0] chain_re [LANES + 1];
  logic signed [ACC_WIDTH-1:0] chain_im [LANES + 1];

  assign chain_valid[LANES] = 1'b0;
  assign chain_re[LANES] = '0;
  assign chain_im[LANES] = '0;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int GROUP = j / GROUP_LANES;

    logic keep;

    // lanes past the last lag stay out of the final pass
    if (j < FULL_LANES) begin : g_full
      assign keep = 1'b1;
    end else begin : g_partial
      assign keep = !unload_last_pass[GROUP];
    end

    lag_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .cur_even        (line[j + 2 * GROUP + 1]),
      .cur_odd         (line[j + 2 * GROUP]),
      .ref_even        (ref_pair[GROUP][23:0]),
      .ref_odd         (ref_pair[GROUP][47:24]),
      .mul_valid       (mul_ctrl[GROUP].valid),
      .acc_valid       (acc_ctrl[GROUP].valid),
      .acc_open        (acc_ctrl[GROUP].open),
      .unload          (unload[GROUP]),
      .keep            (keep),
      .chain_valid_in  (chain_valid[j + 1]),
      .chain_re_in     (chain_re[j + 1]),
      .chain_im_in     (chain_im[j + 1]),
      .chain_valid_out (chain_valid[j]),
      .chain_re_out    (chain_re[j]),
      .chain_im_out    (chain_im[j])
    );
  end

  // sums to the peak picker, lowest lag first
  logic [4:0] lag_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_count <= '0;
    end else if (start) begin
      lag_count <= '0;
    end else if (chain_valid[0]) begin
      lag_count <= lag_count + 5'd1;
    end
  end

  assign acc_valid = chain_valid[0];
  assign acc_lag = lag_count;
  assign acc_re = chain_re[0];
  assign acc_im = chain_im[0];
  assign acc_last = chain_valid[0] && lag_count == 5'(LAGS - 1);

endmodule
