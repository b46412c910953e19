package bmr_pkg;

  // lag lanes: one of 4, 5, 6, 8, 12
  localparam int LANES = 12;
  localparam int LAGS = 24;
  localparam int LAG_MIN = -12;
  localparam int LANE_PASSES = (LAGS + LANES - 1) / LANES;

  localparam int PIXELS = 512;
  localparam int BEATS = 256;
  localparam int SLOTS = 3;

  // slot read latency, request to data at the role unit
  localparam int RD_LATENCY = 3;

  localparam int ACC_WIDTH = 34;
  localparam int MAG_WIDTH = 23;
  localparam int SHIFT_WIDTH = 12;
  localparam int BIN_WIDTH = 8;

  localparam logic [1:0] MODE_BYPASS = 2'd0;
  localparam logic [1:0] MODE_SHIFT = 2'd1;
  localparam logic [1:0] MODE_PHASE = 2'd2;
  localparam logic [1:0] MODE_FULL = 2'd3;

  localparam logic [31:0] VERSION = 32'h424D_0202;
  localparam logic [31:0] IDCODE_DEFAULT = 32'h5B3E_1001;

endpackage
