module bmr #(
  parameter logic [31:0] IDCODE = bmr_pkg::IDCODE_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cur_tvalid,
  output logic        cur_tready,
  input  logic [63:0] cur_tdata,
  input  logic        cur_tlast,
  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tlast,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic [31:0] out_tuser,
  output logic        out_tlast,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic port_rst_n;

  reset_sync u_reset_sync_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reset_sync_reg (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  // coarse clock gates
  logic mem_gate_en;
  logic corr_gate_en;
  logic hist_gate_en;
  logic out_gate_en;
  logic mem_clk;
  logic corr_clk;
  logic hist_clk;
  logic out_clk;

  clock_gate u_cg_mem (
    .clk        (clk),
    .enable     (mem_gate_en),
    .test_enable(scan_en),
    .gclk       (mem_clk)
  );

  clock_gate u_cg_corr (
    .clk        (clk),
    .enable     (corr_gate_en),
    .test_enable(scan_en),
    .gclk       (corr_clk)
  );

  clock_gate u_cg_hist (
    .clk        (clk),
    .enable     (hist_gate_en),
    .test_enable(scan_en),
    .gclk       (hist_clk)
  );

  clock_gate u_cg_out (
    .clk        (clk),
    .enable     (out_gate_en),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  // registers
  logic        acc_valid;
  logic        acc_write;
  logic [5:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [1:0]  mode;
  logic [8:0]  first;
  logic [8:0]  last;
  logic        in_flight;
  logic        streams_open;
  logic        cur_framing_error;
  logic        ref_framing_error;
  logic        out_held;
  logic        pair_sent;
  logic [31:0] sent_record;

  logic        bist_req;
  logic        bist_ack;
  logic        bist_pending;
  logic        bist_go;
  logic        bist_running;
  logic        bist_done;
  logic [15:0] bist_fail;
  logic        bist_failed;

  reg_port u_reg_port (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(port_rst_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr (acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .mode             (mode),
    .first            (first),
    .last             (last),
    .in_flight        (in_flight),
    .streams_open     (streams_open),
    .bist_pending     (bist_pending),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_failed      (bist_failed),
    .bist_fail        (bist_fail),
    .cur_framing_error(cur_framing_error),
    .ref_framing_error(ref_framing_error),
    .out_held         (out_held),
    .pair_sent        (pair_sent),
    .sent_record      (sent_record)
  );

  // fill
  logic        pair_start;
  logic        pair_filled;
  logic        pair_framing;
  logic        cur_we;
  logic [7:0]  cur_waddr;
  logic [63:0] cur_wdata;
  logic        ref_we;
  logic [7:0]  ref_waddr;
  logic [63:0] ref_wdata;

  ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cur_tvalid       (cur_tvalid),
    .cur_tready       (cur_tready),
    .cur_tdata        (cur_tdata),
    .cur_tlast        (cur_tlast),
    .ref_tvalid       (ref_tvalid),
    .ref_tready       (ref_tready),
    .ref_tdata        (ref_tdata),
    .ref_tlast        (ref_tlast),
    .open             (streams_open),
    .pair_start       (pair_start),
    .pair_filled      (pair_filled),
    .pair_framing     (pair_framing),
    .cur_we           (cur_we),
    .cur_waddr        (cur_waddr),
    .cur_wdata        (cur_wdata),
    .ref_we           (ref_we),
    .ref_waddr        (ref_waddr),
    .ref_wdata        (ref_wdata),
    .cur_framing_error(cur_framing_error),
    .ref_framing_error(ref_framing_error)
  );

  // sequencer
  logic        fill_act;
  logic [1:0]  fill_slot;
  logic        corr_act;
  logic [1:0]  corr_slot;
  logic        hist_act;
  logic [1:0]  hist_slot;
  logic        out_act;
  logic [1:0]  out_slot;

  logic        corr_start;
  logic [8:0]  corr_first;
  logic [8:0]  corr_last;
  logic        corr_done;
  logic [11:0] corr_shift;
  logic        corr_lag_edge;
  logic        corr_no_peak;

  logic        hist_start;
  logic [11:0] hist_shift;
  logic [8:0]  hist_first;
  logic [8:0]  hist_last;
  logic        hist_sel;
  logic        hist_done;
  logic [7:0]  hist_bin;
  logic        init_clear;
  logic        clear_busy;

  logic        out_start;
  logic [11:0] out_shift;
  logic        out_rotate;
  logic [7:0]  out_bin;
  logic [31:0] out_record;
  logic        out_done;

  slot_ctrl u_slot_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mode         (mode),
    .first        (first),
    .last         (last),
    .open         (streams_open),
    .pair_start   (pair_start),
    .pair_filled  (pair_filled),
    .pair_framing (pair_framing),
    .fill_act     (fill_act),
    .fill_slot    (fill_slot),
    .corr_act     (corr_act),
    .corr_slot    (corr_slot),
    .hist_act     (hist_act),
    .hist_slot    (hist_slot),
    .out_act      (out_act),
    .out_slot     (out_slot),
    .corr_start   (corr_start),
    .corr_first   (corr_first),
    .corr_last    (corr_last),
    .corr_done    (corr_done),
    .corr_shift   (corr_shift),
    .corr_lag_edge(corr_lag_edge),
    .corr_no_peak (corr_no_peak),
    .hist_start   (hist_start),
    .hist_shift   (hist_shift),
    .hist_first   (hist_first),
    .hist_last    (hist_last),
    .hist_sel     (hist_sel),
    .hist_done    (hist_done),
    .hist_bin     (hist_bin),
    .init_clear   (init_clear),
    .clear_busy   (clear_busy),
    .out_start    (out_start),
    .out_shift    (out_shift),
    .out_rotate   (out_rotate),
    .out_bin      (out_bin),
    .out_record   (out_record),
    .out_done     (out_done),
    .bist_pending (bist_pending),
    .bist_running (bist_running),
    .bist_go      (bist_go),
    .mem_gate_en  (mem_gate_en),
    .corr_gate_en (corr_gate_en),
    .hist_gate_en (hist_gate_en),
    .out_gate_en  (out_gate_en),
    .in_flight    (in_flight)
  );

  // slot memory
  logic         corr_cur_re;
  logic [7:0]   corr_cur_addr;
  logic         corr_ref_re;
  logic [7:0]   corr_ref_addr;
  logic [63:0]  corr_cur_rdata;
  logic [63:0]  corr_ref_rdata;
  logic         hist_cur_re;
  logic [7:0]   hist_cur_addr;
  logic         hist_ref_re;
  logic [7:0]   hist_ref_addr;
  logic [63:0]  hist_cur_rdata;
  logic [63:0]  hist_ref_rdata;
  logic         out_cur_re;
  logic [7:0]   out_cur_addr;
  logic         out_ref_re;
  logic [7:0]   out_ref_addr;
  logic [63:0]  out_cur_rdata;
  logic [63:0]  out_ref_rdata;

  logic         sp_bist_en;
  logic         sp_bist_men;
  logic         sp_bist_wen;
  logic         sp_bist_ren;
  logic [7:0]   sp_bist_addr;
  logic [31:0]  sp_bist_din;
  logic [383:0] sp_dout;

  slot_mem u_slot_mem (
    .clk           (mem_clk),
    .rst_n         (core_rst_n),
    .fill_act      (fill_act),
    .fill_slot     (fill_slot),
    .corr_act      (corr_act),
    .corr_slot     (corr_slot),
    .hist_act      (hist_act),
    .hist_slot     (hist_slot),
    .out_act       (out_act),
    .out_slot      (out_slot),
    .cur_we        (cur_we),
    .cur_waddr     (cur_waddr),
    .cur_wdata     (cur_wdata),
    .ref_we        (ref_we),
    .ref_waddr     (ref_waddr),
    .ref_wdata     (ref_wdata),
    .corr_cur_re   (corr_cur_re),
    .corr_cur_addr (corr_cur_addr),
    .corr_ref_re   (corr_ref_re),
    .corr_ref_addr (corr_ref_addr),
    .corr_cur_rdata(corr_cur_rdata),
    .corr_ref_rdata(corr_ref_rdata),
    .hist_cur_re   (hist_cur_re),
    .hist_cur_addr (hist_cur_addr),
    .hist_ref_re   (hist_ref_re),
    .hist_ref_addr (hist_ref_addr),
    .hist_cur_rdata(hist_cur_rdata),
    .hist_ref_rdata(hist_ref_rdata),
    .out_cur_re    (out_cur_re),
    .out_cur_addr  (out_cur_addr),
    .out_ref_re    (out_ref_re),
    .out_ref_addr  (out_ref_addr),
    .out_cur_rdata (out_cur_rdata),
    .out_ref_rdata (out_ref_rdata),
    .bist_en       (sp_bist_en),
    .bist_men      (sp_bist_men),
    .bist_wen      (sp_bist_wen),
    .bist_ren      (sp_bist_ren),
    .bist_addr     (sp_bist_addr),
    .bist_din      (sp_bist_din),
    .bist_dout     (sp_dout)
  );

  // correlate
  logic                                  acc_lag_valid;
  logic [4:0]                            acc_lag;
  logic signed [bmr_pkg::ACC_WIDTH-1:0]  acc_re;
  logic signed [bmr_pkg::ACC_WIDTH-1:0]  acc_im;
  logic                                  acc_last;

  lag_array u_lag_array (
    .clk      (corr_clk),
    .rst_n    (core_rst_n),
    .start    (corr_start),
    .first    (corr_first),
    .last     (corr_last),
    .cur_re   (corr_cur_re),
    .cur_addr (corr_cur_addr),
    .ref_re   (corr_ref_re),
    .ref_addr (corr_ref_addr),
    .cur_rdata(corr_cur_rdata),
    .ref_rdata(corr_ref_rdata),
    .acc_valid(acc_lag_valid),
    .acc_lag  (acc_lag),
    .acc_re   (acc_re),
    .acc_im   (acc_im),
    .acc_last (acc_last)
  );

  peak_pick u_peak_pick (
    .clk      (corr_clk),
    .rst_n    (core_rst_n),
    .acc_valid(acc_lag_valid),
    .acc_lag  (acc_lag),
    .acc_re   (acc_re),
    .acc_im   (acc_im),
    .acc_last (acc_last),
    .done     (corr_done),
    .shift    (corr_shift),
    .lag_edge (corr_lag_edge),
    .no_peak  (corr_no_peak)
  );

  // histogram
  logic         px_valid;
  logic         px_even_use;
  logic [7:0]   px_even_bin;
  logic [22:0]  px_even_mag;
  logic         px_odd_use;
  logic [7:0]   px_odd_bin;
  logic [22:0]  px_odd_mag;
  logic         px_last;

  logic         tpa_bist_en;
  logic         tpa_bist_men;
  logic         tpa_bist_wen;
  logic         tpa_bist_ren;
  logic [7:0]   tpa_bist_addr;
  logic [31:0]  tpa_bist_din;
  logic         tpb_bist_en;
  logic         tpb_bist_men;
  logic         tpb_bist_wen;
  logic         tpb_bist_ren;
  logic [7:0]   tpb_bist_addr;
  logic [31:0]  tpb_bist_din;
  logic [127:0] tpa_dout;
  logic [127:0] tpb_dout;

  shift_apply u_shift_apply (
    .clk        (hist_clk),
    .rst_n      (core_rst_n),
    .start      (hist_start),
    .shift      (hist_shift),
    .first      (hist_first),
    .last       (hist_last),
    .cur_re     (hist_cur_re),
    .cur_addr   (hist_cur_addr),
    .ref_re     (hist_ref_re),
    .ref_addr   (hist_ref_addr),
    .cur_rdata  (hist_cur_rdata),
    .ref_rdata  (hist_ref_rdata),
    .px_valid   (px_valid),
    .px_even_use(px_even_use),
    .px_even_bin(px_even_bin),
    .px_even_mag(px_even_mag),
    .px_odd_use (px_odd_use),
    .px_odd_bin (px_odd_bin),
    .px_odd_mag (px_odd_mag),
    .px_last    (px_last)
  );

  phase_hist u_phase_hist (
    .clk          (hist_clk),
    .rst_n        (core_rst_n),
    .start        (hist_start),
    .hist_sel     (hist_sel),
    .px_valid     (px_valid),
    .px_even_use  (px_even_use),
    .px_even_bin  (px_even_bin),
    .px_even_mag  (px_even_mag),
    .px_odd_use   (px_odd_use),
    .px_odd_bin   (px_odd_bin),
    .px_odd_mag   (px_odd_mag),
    .px_last      (px_last),
    .done         (hist_done),
    .peak_bin     (hist_bin),
    .init_clear   (init_clear),
    .clear_busy   (clear_busy),
    .tpa_bist_en  (tpa_bist_en),
    .tpa_bist_men (tpa_bist_men),
    .tpa_bist_wen (tpa_bist_wen),
    .tpa_bist_ren (tpa_bist_ren),
    .tpa_bist_addr(tpa_bist_addr),
    .tpa_bist_din (tpa_bist_din),
    .tpb_bist_en  (tpb_bist_en),
    .tpb_bist_men (tpb_bist_men),
    .tpb_bist_wen (tpb_bist_wen),
    .tpb_bist_ren (tpb_bist_ren),
    .tpb_bist_addr(tpb_bist_addr),
    .tpb_bist_din (tpb_bist_din),
    .tpa_dout     (tpa_dout),
    .tpb_dout     (tpb_dout)
  );

  // output
  logic        out_px_valid;
  logic [63:0] out_px_data;
  logic [31:0] out_px_record;
  logic        out_px_claim;
  logic        out_px_room;

  phase_correct u_phase_correct (
    .clk      (out_clk),
    .rst_n    (core_rst_n),
    .start    (out_start),
    .shift    (out_shift),
    .rotate   (out_rotate),
    .bin      (out_bin),
    .record   (out_record),
    .cur_re   (out_cur_re),
    .cur_addr (out_cur_addr),
    .ref_re   (out_ref_re),
    .ref_addr (out_ref_addr),
    .cur_rdata(out_cur_rdata),
    .ref_rdata(out_ref_rdata),
    .px_valid (out_px_valid),
    .px_data  (out_px_data),
    .px_record(out_px_record),
    .px_claim (out_px_claim),
    .px_room  (out_px_room)
  );

  egress u_egress (
    .clk        (out_clk),
    .rst_n      (core_rst_n),
    .px_valid   (out_px_valid),
    .px_data    (out_px_data),
    .px_record  (out_px_record),
    .px_claim   (out_px_claim),
    .px_room    (out_px_room),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .done       (out_done),
    .pair_sent  (pair_sent),
    .sent_record(sent_record)
  );

  // output held off by the sink
  assign out_held = out_tvalid & ~out_tready;

  // test access and memory bist
  tap #(
    .IDCODE(IDCODE)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_req    (bist_req),
    .bist_ack    (bist_ack),
    .bist_running(bist_running),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .pending      (bist_pending),
    .go           (bist_go),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail),
    .failed       (bist_failed),
    .sp_bist_en   (sp_bist_en),
    .sp_bist_men  (sp_bist_men),
    .sp_bist_wen  (sp_bist_wen),
    .sp_bist_ren  (sp_bist_ren),
    .sp_bist_addr (sp_bist_addr),
    .sp_bist_din  (sp_bist_din),
    .tpa_bist_en  (tpa_bist_en),
    .tpa_bist_men (tpa_bist_men),
    .tpa_bist_wen (tpa_bist_wen),
    .tpa_bist_ren (tpa_bist_ren),
    .tpa_bist_addr(tpa_bist_addr),
    .tpa_bist_din (tpa_bist_din),
    .tpb_bist_en  (tpb_bist_en),
    .tpb_bist_men (tpb_bist_men),
    .tpb_bist_wen (tpb_bist_wen),
    .tpb_bist_ren (tpb_bist_ren),
    .tpb_bist_addr(tpb_bist_addr),
    .tpb_bist_din (tpb_bist_din),
    .sp_dout      (sp_dout),
    .tpa_dout     (tpa_dout),
    .tpb_dout     (tpb_dout)
  );

endmodule
