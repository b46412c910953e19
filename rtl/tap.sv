module tap #(
  parameter logic [31:0] IDCODE = bmr_pkg::IDCODE_DEFAULT
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [15:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_BIST_START = 4'b1000;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'b1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr;
  logic        select_idcode;
  logic        select_status;
  logic        bist_start;
  logic        start_wanted;
  logic        req_issue;
  logic        ack_sync;
  logic        running_sync;
  logic        done_sync;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  assign select_idcode = (ir == INSTR_IDCODE);
  assign select_status = (ir == INSTR_BIST_STATUS);

  // bist status from the clk domain
  sync2 #(
    .WIDTH(3)
  ) u_status_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    ({bist_ack, bist_running, bist_done}),
    .q    ({ack_sync, running_sync, done_sync})
  );

  // data registers share one shift register, tdi enters at the selected length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr <= IDCODE;
      end else if (select_status) begin
        // fail is stable while done is high
        dr[17:0] <= {running_sync, done_sync, done_sync ? bist_fail : 16'h0000};
      end else begin
        dr[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      dr[31] <= tdi;
      dr[30:18] <= dr[31:19];
      dr[17] <= select_status ? tdi : dr[18];
      dr[16:1] <= dr[17:2];
      dr[0] <= (select_idcode || select_status) ? dr[1] : tdi;
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // bist request, four-phase handshake with the clk domain
  assign bist_start = (state == UPDATE_IR || state == UPDATE_DR) && !tms && (ir == INSTR_BIST_START);
  assign req_issue = start_wanted && !bist_req && !ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_wanted <= 1'b0;
      bist_req <= 1'b0;
    end else begin
      start_wanted <= bist_start || (start_wanted && !req_issue);
      bist_req <= req_issue || (bist_req && !ack_sync);
    end
  end

endmodule
