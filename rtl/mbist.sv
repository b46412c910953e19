module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_req,
  output logic         bist_ack,
  output logic         pending,
  input  logic         go,
  output logic         running,
  output logic         done,
  output logic [15:0]  fail,
  output logic         failed,
  output logic         sp_bist_en,
  output logic         sp_bist_men,
  output logic         sp_bist_wen,
  output logic         sp_bist_ren,
  output logic [7:0]   sp_bist_addr,
  output logic [31:0]  sp_bist_din,
  output logic         tpa_bist_en,
  output logic         tpa_bist_men,
  output logic         tpa_bist_wen,
  output logic         tpa_bist_ren,
  output logic [7:0]   tpa_bist_addr,
  output logic [31:0]  tpa_bist_din,
  output logic         tpb_bist_en,
  output logic         tpb_bist_men,
  output logic         tpb_bist_wen,
  output logic         tpb_bist_ren,
  output logic [7:0]   tpb_bist_addr,
  output logic [31:0]  tpb_bist_din,
  input  logic [383:0] sp_dout,
  input  logic [127:0] tpa_dout,
  input  logic [127:0] tpb_dout
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    SETTLE,
    EXIT
  } bist_state_t;

  // march elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0,
  // run on solid words, then on the checkerboard background
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        request_sync;
  logic        request_rise;
  logic        engine_clk;
  logic        start;
  logic        clear_result;

  bist_state_t state;
  bist_state_t state_next;
  logic        port_b;
  logic        port_b_next;
  logic        background;
  logic        background_next;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic        second_op;
  logic        second_op_next;
  logic [7:0]  addr;
  logic [7:0]  addr_next;
  logic        two_op_element;
  logic        down_element;
  logic        last_op;
  logic        last_addr;
  logic        march_next;
  logic        read_next;

  logic        bist_en;
  logic        men_a;
  logic        men_b;
  logic        wen;
  logic        ren;
  logic        din;
  logic        din_odd;

  logic [1:0]  check_a;
  logic [1:0]  check_b;
  logic [1:0]  expect_one;
  logic [1:0]  expect_odd;
  logic [31:0] expect_word;
  logic [15:0] mismatch;
  logic [15:0] mismatch_held;

  // request synchronizer and pending, always clocked
  sync2 u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_req),
    .q    (request_sync)
  );

  assign request_rise = request_sync && !bist_ack;
  assign start = pending && go && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack <= 1'b0;
      pending <= 1'b0;
    end else begin
      bist_ack <= request_sync;
      pending <= request_rise || (pending && !start);
    end
  end

  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (pending || running),
    .test_enable(scan_en),
    .gclk       (engine_clk)
  );

  // march sequence
  assign two_op_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down_element = (element == 3'd3) || (element == 3'd4);
  assign last_op = !two_op_element || second_op;
  assign last_addr = (addr == {8{!down_element}});

  always_comb begin
    state_next = state;
    port_b_next = port_b;
    background_next = background;
    element_next = element;
    second_op_next = 1'b0;
    addr_next = addr;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        state_next = MARCH;
        port_b_next = 1'b0;
        background_next = 1'b0;
        element_next = 3'd0;
        addr_next = 8'd0;
      end
      MARCH: begin
        if (!last_op) begin
          second_op_next = 1'b1;
        end else if (!last_addr) begin
          addr_next = down_element ? addr - 8'd1 : addr + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element_next = element + 3'd1;
          addr_next = (element == 3'd2 || element == 3'd3) ? 8'hff : 8'h00;
        end else if (!port_b) begin
          port_b_next = 1'b1;
          element_next = 3'd0;
          addr_next = 8'h00;
        end else if (!background) begin
          background_next = 1'b1;
          port_b_next = 1'b0;
          element_next = 3'd0;
          addr_next = 8'h00;
        end else begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        state_next = SETTLE;
      end
      SETTLE: begin
        state_next = EXIT;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign march_next = (state_next == MARCH);
  assign read_next = (element_next == LAST_ELEMENT) || ((element_next != 3'd0) && !second_op_next);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      port_b <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'd0;
      bist_en <= 1'b0;
      men_a <= 1'b0;
      men_b <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      state <= state_next;
      running <= (state_next != IDLE);
      port_b <= port_b_next;
      background <= background_next;
      element <= element_next;
      second_op <= second_op_next;
      addr <= addr_next;
      // enable one cycle before the first access and after the last
      bist_en <= (state_next == ENTER) || (state_next == MARCH) || (state_next == DRAIN);
      men_a <= march_next && !port_b_next;
      men_b <= march_next && port_b_next;
      wen <= march_next && !read_next;
      ren <= march_next && read_next;
    end
  end

  // write data, qualified by wen, with odd bits inverted in the checkerboard pass
  always_ff @(posedge engine_clk) begin
    din <= element_next[0];
    din_odd <= element_next[0] ^ background_next;
  end

  // read check, aligned with the read registers two cycles on
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 2'b00;
      check_b <= 2'b00;
    end else begin
      check_a <= {check_a[0], ren && men_a};
      check_b <= {check_b[0], ren && men_b};
    end
  end

  always_ff @(posedge engine_clk) begin
    expect_one <= {expect_one[0], !element[0]};
    expect_odd <= {expect_odd[0], !element[0] ^ background};
  end

  assign expect_word = {16{expect_odd[1], expect_one[1]}};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      mismatch[i] = check_a[1] && |(sp_dout[32*i +: 32] ^ expect_word);
    end
    for (int i = 0; i < 4; i++) begin
      mismatch[12+i] = (check_a[1] && |(tpa_dout[32*i +: 32] ^ expect_word))
                    || (check_b[1] && |(tpb_dout[32*i +: 32] ^ expect_word));
    end
  end

  // Third check stage, placed beside each macro so that one bit of each
  // crosses the die. The engine settles one cycle longer at the end of a run
  // so that the last read still reaches the result.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_held <= 16'h0000;
    end else begin
      mismatch_held <= mismatch;
    end
  end

  // result, held while the gate is closed
  assign clear_result = pending && !running;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 16'h0000;
      failed <= 1'b0;
    end else if (clear_result) begin
      done <= 1'b0;
      fail <= 16'h0000;
      failed <= 1'b0;
    end else begin
      done <= done || (state == EXIT);
      fail <= fail | mismatch_held;
      failed <= failed || (|mismatch_held);
    end
  end

  assign sp_bist_en = bist_en;
  assign sp_bist_men = men_a;
  assign sp_bist_wen = wen;
  assign sp_bist_ren = ren;
  assign sp_bist_addr = addr;
  assign sp_bist_din = {16{din_odd, din}};

  assign tpa_bist_en = bist_en;
  assign tpa_bist_men = men_a;
  assign tpa_bist_wen = wen;
  assign tpa_bist_ren = ren;
  assign tpa_bist_addr = addr;
  assign tpa_bist_din = {16{din_odd, din}};

  assign tpb_bist_en = bist_en;
  assign tpb_bist_men = men_b;
  assign tpb_bist_wen = wen;
  assign tpb_bist_ren = ren;
  assign tpb_bist_addr = addr;
  assign tpb_bist_din = {16{din_odd, din}};

endmodule
