module phase_hist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         hist_sel,
  input  logic         px_valid,
  input  logic         px_even_use,
  input  logic [7:0]   px_even_bin,
  input  logic [22:0]  px_even_mag,
  input  logic         px_odd_use,
  input  logic [7:0]   px_odd_bin,
  input  logic [22:0]  px_odd_mag,
  input  logic         px_last,
  output logic         done,
  output logic [7:0]   peak_bin,
  input  logic         init_clear,
  output logic         clear_busy,
  input  logic         tpa_bist_en,
  input  logic         tpa_bist_men,
  input  logic         tpa_bist_wen,
  input  logic         tpa_bist_ren,
  input  logic [7:0]   tpa_bist_addr,
  input  logic [31:0]  tpa_bist_din,
  input  logic         tpb_bist_en,
  input  logic         tpb_bist_men,
  input  logic         tpb_bist_wen,
  input  logic         tpb_bist_ren,
  input  logic [7:0]   tpb_bist_addr,
  input  logic [31:0]  tpb_bist_din,
  output logic [127:0] tpa_dout,
  output logic [127:0] tpb_dout
);

  logic        target;
  logic        use_in [2];
  logic [7:0]  bin_in [2];
  logic [22:0] mag_in [2];
  logic        read_request [2];
  logic [7:0]  read_address [2];
  logic [31:0] read_data [2];
  logic [31:0] scan_data [2];
  logic        write_valid [2];
  logic [7:0]  write_address [2];
  logic [31:0] sum [2];

  logic        hold_last;
  logic        add_last;
  logic        write_last;
  logic        scanning;
  logic [6:0]  scan_address;
  logic [1:0]  scan_delay;
  logic        total_valid;
  logic [6:0]  total_index;
  logic [31:0] low_total;
  logic [31:0] high_total;
  logic [31:0] low_best;
  logic [31:0] high_best;
  logic [6:0]  low_best_index;
  logic [6:0]  high_best_index;
  logic        deciding;

  logic [1:0]  clearing;
  logic [7:0]  clear_address;

  logic [3:0]  port_a_men;
  logic [3:0]  port_b_men;
  logic [1:0]  port_b_wen;
  logic [7:0]  port_b_addr [4];
  logic [31:0] port_b_din [4];
  logic [31:0] port_a_dout [4];
  logic [31:0] port_b_dout [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 1'b0;
    end else if (start) begin
      target <= hist_sel;
    end
  end

  assign use_in[0] = px_valid & px_even_use;
  assign use_in[1] = px_valid & px_odd_use;
  assign bin_in[0] = px_even_bin;
  assign bin_in[1] = px_odd_bin;
  assign mag_in[0] = px_even_mag;
  assign mag_in[1] = px_odd_mag;

  // read, add and write back, one pipeline a bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        hit [3];
    logic        hold_valid;
    logic [7:0]  hold_bin;
    logic [22:0] hold_mag;
    logic [2:0]  hold_forward;
    logic        add_valid;
    logic [7:0]  add_bin;
    logic [22:0] add_mag;
    logic [2:0]  add_forward;
    logic        older_valid;
    logic [31:0] addend;
    logic [31:0] older_sum;
    logic [31:0] oldest_sum;

    // a bin updated in the last three cycles takes the sum in flight, because
    // the macro does not hold it yet and at three cycles the read would meet
    // its write
    assign hit[0] = hold_valid & (hold_bin == bin_in[bank]);
    assign hit[1] = add_valid & (add_bin == bin_in[bank]);
    assign hit[2] = write_valid[bank] & (write_address[bank] == bin_in[bank]);
    assign read_request[bank] = use_in[bank] & !hit[0] & !hit[1] & !hit[2];
    assign read_address[bank] = scanning ? {1'b0, scan_address} : bin_in[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
        add_valid <= 1'b0;
        write_valid[bank] <= 1'b0;
        older_valid <= 1'b0;
      end else begin
        hold_valid <= use_in[bank];
        add_valid <= hold_valid;
        write_valid[bank] <= add_valid;
        older_valid <= write_valid[bank];
      end
    end

    // nearest sum first
    always_ff @(posedge clk) begin
      if (use_in[bank]) begin
        hold_bin <= bin_in[bank];
        hold_mag <= mag_in[bank];
        hold_forward[0] <= hit[0];
        hold_forward[1] <= !hit[0] & hit[1];
        hold_forward[2] <= !hit[0] & !hit[1] & hit[2];
      end
    end

    always_ff @(posedge clk) begin
      if (hold_valid) begin
        add_bin <= hold_bin;
        add_mag <= hold_mag;
        add_forward <= hold_forward;
      end
    end

    always_comb begin
      addend = read_data[bank];
      if (add_forward[0]) begin
        addend = sum[bank];
      end else if (add_forward[1]) begin
        addend = older_sum;
      end else if (add_forward[2]) begin
        addend = oldest_sum;
      end
    end

    always_ff @(posedge clk) begin
      if (add_valid) begin
        sum[bank] <= addend + 32'(add_mag);
        write_address[bank] <= add_bin;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid[bank]) begin
        older_sum <= sum[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (older_valid) begin
        oldest_sum <= older_sum;
      end
    end
  end

  // clear through port B, the other histogram in a role and both on init_clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= '0;
      clear_address <= '0;
    end else begin
      if (init_clear) begin
        clearing <= 2'b11;
        clear_address <= '0;
      end else if (start) begin
        clearing <= hist_sel ? 2'b01 : 2'b10;
        clear_address <= '0;
      end else if (clearing != 2'b00) begin
        if (clear_address == 8'd255) begin
          clearing <= 2'b00;
        end
        clear_address <= clear_address + 8'd1;
      end
    end
  end

  assign clear_busy = clearing[0] & clearing[1];

  // peak search over bins b and b + 128 of both banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_last <= 1'b0;
      add_last <= 1'b0;
      write_last <= 1'b0;
      scanning <= 1'b0;
      scan_address <= '0;
      scan_delay <= '0;
      total_valid <= 1'b0;
      deciding <= 1'b0;
      done <= 1'b0;
    end else begin
      hold_last <= px_valid & px_last;
      add_last <= hold_last;
      write_last <= add_last;
      if (write_last) begin
        scanning <= 1'b1;
      end else if (scan_address == 7'd127) begin
        scanning <= 1'b0;
      end
      if (write_last) begin
        scan_address <= '0;
      end else if (scanning) begin
        scan_address <= scan_address + 7'd1;
      end
      scan_delay <= {scan_delay[0], scanning};
      total_valid <= scan_delay[1];
      deciding <= total_valid & (total_index == 7'd127);
      done <= deciding;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_delay[1]) begin
      low_total <= read_data[0] + read_data[1];
      high_total <= scan_data[0] + scan_data[1];
    end
  end

  // strict compare in rising bin order keeps the lowest bin of a tie
  always_ff @(posedge clk) begin
    if (start) begin
      total_index <= '0;
      low_best <= '0;
      high_best <= '0;
      low_best_index <= '0;
      high_best_index <= '0;
    end else if (total_valid) begin
      total_index <= total_index + 7'd1;
      if (low_total > low_best) begin
        low_best <= low_total;
        low_best_index <= total_index;
      end
      if (high_total > high_best) begin
        high_best <= high_total;
        high_best_index <= total_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      peak_bin <= (high_best > low_best) ? {1'b1, high_best_index} : {1'b0, low_best_index};
    end
  end

  // macro controls, macro 2h + b for histogram h, bank b
  for (genvar macro = 0; macro < 4; macro++) begin : g_control
    localparam int HIST = macro / 2;
    localparam int BANK = macro % 2;
    logic selected;

    assign selected = target == 1'(HIST);
    assign port_a_men[macro] = selected & (scanning | read_request[BANK]);
    assign port_b_men[macro] = clearing[HIST] | (selected & (scanning | write_valid[BANK]));

    always_comb begin
      port_b_addr[macro] = write_address[BANK];
      if (clearing[HIST]) begin
        port_b_addr[macro] = clear_address;
      end else if (scanning) begin
        port_b_addr[macro] = {1'b1, scan_address};
      end
    end

    assign port_b_din[macro] = clearing[HIST] ? 32'd0 : sum[BANK];

    assign tpa_dout[32*macro +: 32] = port_a_dout[macro];
    assign tpb_dout[32*macro +: 32] = port_b_dout[macro];
  end

  assign port_b_wen[0] = clearing[0] | !scanning;
  assign port_b_wen[1] = clearing[1] | !scanning;

  for (genvar bank = 0; bank < 2; bank++) begin : g_data
    assign read_data[bank] = target ? port_a_dout[2 + bank] : port_a_dout[bank];
    assign scan_data[bank] = target ? port_b_dout[2 + bank] : port_b_dout[bank];
  end

  sram_tp u_hist0_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_men      (port_a_men[0]),
    .a_wen      (1'b0),
    .a_ren      (1'b1),
    .a_addr     (read_address[0]),
    .a_din      (32'd0),
    .a_bist_en  (tpa_bist_en),
    .a_bist_men (tpa_bist_men),
    .a_bist_wen (tpa_bist_wen),
    .a_bist_ren (tpa_bist_ren),
    .a_bist_addr(tpa_bist_addr),
    .a_bist_din (tpa_bist_din),
    .a_dout     (port_a_dout[0]),
    .b_men      (port_b_men[0]),
    .b_wen      (port_b_wen[0]),
    .b_ren      (!port_b_wen[0]),
    .b_addr     (port_b_addr[0]),
    .b_din      (port_b_din[0]),
    .b_bist_en  (tpb_bist_en),
    .b_bist_men (tpb_bist_men),
    .b_bist_wen (tpb_bist_wen),
    .b_bist_ren (tpb_bist_ren),
    .b_bist_addr(tpb_bist_addr),
    .b_bist_din (tpb_bist_din),
    .b_dout     (port_b_dout[0])
  );

  sram_tp u_hist0_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_men      (port_a_men[1]),
    .a_wen      (1'b0),
    .a_ren      (1'b1),
    .a_addr     (read_address[1]),
    .a_din      (32'd0),
    .a_bist_en  (tpa_bist_en),
    .a_bist_men (tpa_bist_men),
    .a_bist_wen (tpa_bist_wen),
    .a_bist_ren (tpa_bist_ren),
    .a_bist_addr(tpa_bist_addr),
    .a_bist_din (tpa_bist_din),
    .a_dout     (port_a_dout[1]),
    .b_men      (port_b_men[1]),
    .b_wen      (port_b_wen[0]),
    .b_ren      (!port_b_wen[0]),
    .b_addr     (port_b_addr[1]),
    .b_din      (port_b_din[1]),
    .b_bist_en  (tpb_bist_en),
    .b_bist_men (tpb_bist_men),
    .b_bist_wen (tpb_bist_wen),
    .b_bist_ren (tpb_bist_ren),
    .b_bist_addr(tpb_bist_addr),
    .b_bist_din (tpb_bist_din),
    .b_dout     (port_b_dout[1])
  );

  sram_tp u_hist1_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_men      (port_a_men[2]),
    .a_wen      (1'b0),
    .a_ren      (1'b1),
    .a_addr     (read_address[0]),
    .a_din      (32'd0),
    .a_bist_en  (tpa_bist_en),
    .a_bist_men (tpa_bist_men),
    .a_bist_wen (tpa_bist_wen),
    .a_bist_ren (tpa_bist_ren),
    .a_bist_addr(tpa_bist_addr),
    .a_bist_din (tpa_bist_din),
    .a_dout     (port_a_dout[2]),
    .b_men      (port_b_men[2]),
    .b_wen      (port_b_wen[1]),
    .b_ren      (!port_b_wen[1]),
    .b_addr     (port_b_addr[2]),
    .b_din      (port_b_din[2]),
    .b_bist_en  (tpb_bist_en),
    .b_bist_men (tpb_bist_men),
    .b_bist_wen (tpb_bist_wen),
    .b_bist_ren (tpb_bist_ren),
    .b_bist_addr(tpb_bist_addr),
    .b_bist_din (tpb_bist_din),
    .b_dout     (port_b_dout[2])
  );

  sram_tp u_hist1_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_men      (port_a_men[3]),
    .a_wen      (1'b0),
    .a_ren      (1'b1),
    .a_addr     (read_address[1]),
    .a_din      (32'd0),
    .a_bist_en  (tpa_bist_en),
    .a_bist_men (tpa_bist_men),
    .a_bist_wen (tpa_bist_wen),
    .a_bist_ren (tpa_bist_ren),
    .a_bist_addr(tpa_bist_addr),
    .a_bist_din (tpa_bist_din),
    .a_dout     (port_a_dout[3]),
    .b_men      (port_b_men[3]),
    .b_wen      (port_b_wen[1]),
    .b_ren      (!port_b_wen[1]),
    .b_addr     (port_b_addr[3]),
    .b_din      (port_b_din[3]),
    .b_bist_en  (tpb_bist_en),
    .b_bist_men (tpb_bist_men),
    .b_bist_wen (tpb_bist_wen),
    .b_bist_ren (tpb_bist_ren),
    .b_bist_addr(tpb_bist_addr),
    .b_bist_din (tpb_bist_din),
    .b_dout     (port_b_dout[3])
  );

  // the macro returns undefined data when a read meets a write to its address
  for (genvar macro = 0; macro < 4; macro++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(port_a_men[macro] & port_b_men[macro] & port_b_wen[macro / 2]
        & (read_address[macro % 2] == port_b_addr[macro])));
  end

  // a fill never starts on a histogram that is still being cleared
  assert property (@(posedge clk) disable iff (!rst_n)
    !(start & clearing[hist_sel]));

endmodule
