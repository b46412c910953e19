module peak_pick
  import bmr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          acc_valid,
  input  logic [4:0]                    acc_lag,
  input  logic signed [ACC_WIDTH-1:0]   acc_re,
  input  logic signed [ACC_WIDTH-1:0]   acc_im,
  input  logic                          acc_last,
  output logic                          done,
  output logic signed [SHIFT_WIDTH-1:0] shift,
  output logic                          lag_edge,
  output logic                          no_peak
);

  localparam int DEN_WIDTH = ACC_WIDTH + 1;
  localparam int REM_WIDTH = ACC_WIDTH + 2;
  localparam int QUOTIENT_BITS = 6;

  // component magnitudes
  logic                 abs_valid;
  logic                 abs_last;
  logic [4:0]           abs_lag;
  logic [ACC_WIDTH-1:0] abs_re;
  logic [ACC_WIDTH-1:0] abs_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_last <= 1'b0;
    end else begin
      abs_valid <= acc_valid;
      abs_last <= acc_valid && acc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      abs_lag <= acc_lag;
      abs_re <= acc_re < 0 ? -acc_re : acc_re;
      abs_im <= acc_im < 0 ? -acc_im : acc_im;
    end
  end

  // max plus a quarter of min
  logic                 mag_valid;
  logic                 mag_last;
  logic [4:0]           mag_lag;
  logic [ACC_WIDTH-1:0] mag;
  logic [ACC_WIDTH-1:0] larger;
  logic [ACC_WIDTH-1:0] smaller;

  assign larger = abs_re > abs_im ? abs_re : abs_im;
  assign smaller = abs_re > abs_im ? abs_im : abs_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_last <= 1'b0;
    end else begin
      mag_valid <= abs_valid;
      mag_last <= abs_last;
    end
  end

  always_ff @(posedge clk) begin
    if (abs_valid) begin
      mag_lag <= abs_lag;
      mag <= larger + (smaller >> 2);
    end
  end

  // Arg max over lags that arrive in increasing order. Only a strictly
  // larger magnitude moves the peak, so ties keep the lowest lag, and the
  // neighbours are the magnitudes just before and just after the peak.
  logic                 take;
  logic                 after_peak;
  logic                 fit_go;
  logic [4:0]           peak_lag;
  logic [ACC_WIDTH-1:0] peak_mag;
  logic [ACC_WIDTH-1:0] below_mag;
  logic [ACC_WIDTH-1:0] above_mag;
  logic [ACC_WIDTH-1:0] prev_mag;

  assign take = mag_lag == '0 || mag > peak_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_peak <= 1'b0;
      fit_go <= 1'b0;
    end else begin
      fit_go <= mag_last;
      if (mag_valid) begin
        after_peak <= take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mag_valid) begin
      prev_mag <= mag;
      if (take) begin
        peak_lag <= mag_lag;
        peak_mag <= mag;
        below_mag <= prev_mag;
      end else if (after_peak) begin
        above_mag <= mag;
      end
    end
  end

  // parabola operands
  logic                 num_negative;
  logic [ACC_WIDTH-1:0] num_up;
  logic [ACC_WIDTH-1:0] num_down;
  logic [DEN_WIDTH-1:0] den_next;
  logic                 fit_edge;
  logic                 fit_zero;
  logic                 fit_sign;
  logic                 fit_flat;
  logic signed [4:0]    fit_lag;
  logic [DEN_WIDTH-1:0] den;

  assign num_negative = below_mag > above_mag;
  assign num_up = above_mag - below_mag;
  assign num_down = below_mag - above_mag;
  assign den_next = {peak_mag, 1'b0} - DEN_WIDTH'(below_mag) - DEN_WIDTH'(above_mag);

  // restoring division of 32 |num| by den, one quotient bit a cycle
  logic                         div_busy;
  logic [2:0]                   div_count;
  logic [REM_WIDTH-1:0]         remainder;
  logic [QUOTIENT_BITS-1:0]     quotient;
  logic [REM_WIDTH:0]           difference;
  logic                         quotient_bit;
  logic                         result_go;

  assign difference = {1'b0, remainder} - (REM_WIDTH + 1)'(den);
  assign quotient_bit = !difference[REM_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_count <= '0;
      result_go <= 1'b0;
    end else begin
      result_go <= div_busy && div_count == 3'(QUOTIENT_BITS - 1);
      if (fit_go) begin
        div_busy <= 1'b1;
        div_count <= '0;
      end else if (div_busy) begin
        div_busy <= div_count != 3'(QUOTIENT_BITS - 1);
        div_count <= div_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_go) begin
      fit_lag <= 5'(peak_lag) + 5'(LAG_MIN);
      fit_edge <= peak_lag == '0 || peak_lag == 5'(LAGS - 1);
      fit_zero <= peak_mag == '0;
      fit_sign <= num_negative;
      fit_flat <= below_mag == above_mag;
      den <= den_next;
      remainder <= REM_WIDTH'(num_negative ? num_down : num_up);
    end else if (div_busy) begin
      remainder <= {quotient_bit ? difference[REM_WIDTH-2:0] : remainder[REM_WIDTH-2:0], 1'b0};
      quotient <= {quotient[QUOTIENT_BITS-2:0], quotient_bit};
    end
  end

  // shift in 1/64 pixel
  logic signed [SHIFT_WIDTH-1:0] whole;
  logic signed [SHIFT_WIDTH-1:0] fraction;

  assign whole = {fit_lag[4], fit_lag, 6'b0};
  assign fraction = fit_sign ? -SHIFT_WIDTH'(quotient) : SHIFT_WIDTH'(quotient);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      shift <= '0;
      lag_edge <= 1'b0;
      no_peak <= 1'b0;
    end else begin
      done <= result_go;
      if (result_go) begin
        no_peak <= fit_zero;
        lag_edge <= fit_edge && !fit_zero;
        if (fit_zero) begin
          shift <= '0;
        end else if (fit_edge || fit_flat) begin
          shift <= whole;
        end else begin
          shift <= whole + fraction;
        end
      end
    end
  end

endmodule
