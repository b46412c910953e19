`timescale 1ns/1ps

module bmr_tb;

  import bmr_ref_pkg::*;

  localparam int HELD = 128;
  localparam int BEATS = 256;
  localparam int PASSES = bmr_pkg::LANE_PASSES;
  localparam int CORRELATE_CYCLES = 256 * PASSES + 60;
  localparam int INTERVAL_LIMIT = 256 * PASSES + 400;
  localparam int LATENCY_LIMIT = 1450 + 256 * (PASSES - 3);
  localparam int OPEN_LIMIT = 270;
  localparam int MAX_VERSIONS = 1024;
  localparam int MAX_CASES = 96;
  localparam int MAX_WORDS = 1 + MAX_CASES * 1026;
  localparam bit [255:0] TLAST_GOOD = {1'b1, 255'd0};
  localparam bit [31:0] IDCODE_VALUE = 32'h5B3E_1001;
  localparam bit [31:0] VERSION_VALUE = 32'h424D_0202;
  localparam int BIST_CYCLES = 10244;
  localparam realtime NEVER = 1.0e18;

  localparam realtime CORE_RESET_NS = 200.0;
  localparam realtime REG_RESET_NS = 160.0;
  localparam realtime TAP_RESET_NS = 50.0;

  localparam bit [5:0] REG_CONTROL = 6'h00;
  localparam bit [5:0] REG_WINDOW = 6'h01;
  localparam bit [5:0] REG_STATUS = 6'h02;
  localparam bit [5:0] REG_ERROR = 6'h03;
  localparam bit [5:0] REG_PAIR_COUNT = 6'h04;
  localparam bit [5:0] REG_LAST_RECORD = 6'h05;
  localparam bit [5:0] REG_BIST_RESULT = 6'h06;
  localparam bit [5:0] REG_VERSION = 6'h07;

  localparam bit [3:0] IR_EXTEST = 4'b0000;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SAMPLE = 4'b0010;
  localparam bit [3:0] IR_BIST_START = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam settings_t DEFAULT_SETTINGS = '{mode: 2'd3, first: 9'd0, last: 9'd511};

  // ports
  logic clk, reg_clk, tck;
  logic rst_n, reg_rst_n, trst_n;
  logic cur_tvalid, cur_tlast, ref_tvalid, ref_tlast, out_tready;
  logic [63:0] cur_tdata, ref_tdata;
  logic cur_tready, ref_tready, out_tvalid, out_tlast;
  logic [63:0] out_tdata;
  logic [31:0] out_tuser;
  logic reg_req, reg_write, reg_ack;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic tms, tdi, tdo;
  logic scan_en, test_mode;
  logic [15:0] scan_in, scan_out;

  bmr dut (
    .clk, .rst_n,
    .cur_tvalid, .cur_tready, .cur_tdata, .cur_tlast,
    .ref_tvalid, .ref_tready, .ref_tdata, .ref_tlast,
    .out_tvalid, .out_tready, .out_tdata, .out_tuser, .out_tlast,
    .reg_clk, .reg_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .tck, .tms, .tdi, .tdo, .trst_n,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // clocks
  real clk_period;
  longint cycle;
  bit tck_on;

  initial begin
    clk_period = 6.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    cycle = 0;
    clk = 0;
    forever begin
      #(clk_period / 2.0);
      cycle = cycle + 1;
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #7;
    forever #20 reg_clk = ~reg_clk;
  end

  initial begin
    tck = 0;
    #11;
    forever begin
      #25;
      tck = tck_on ? ~tck : 1'b0;
    end
  end

  // verdict
  string test;
  int errors;
  bit finished;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 25) $display("ERROR further errors are counted but not shown");
    if (errors >= 200) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $fatal(1, "test %s failed", test);
  endfunction

  // random numbers, one generator for each activity so that they stay independent
  bit [63:0] rng_state[4];
  localparam int RNG_DATA = 0, RNG_CUR = 1, RNG_REF = 2, RNG_MISC = 3;

  function automatic bit [31:0] next_random(inout bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic bit [31:0] rnd(int source);
    return next_random(rng_state[source]);
  endfunction

  function automatic int pick(int source, int low, int high);
    return low + int'(rnd(source) % (high - low + 1));
  endfunction

  function automatic bit chance(int source, int percent);
    return int'(rnd(source) % 100) < percent;
  endfunction

  // pairs, stored by id modulo HELD
  line_t cur_line[HELD];
  line_t ref_line[HELD];
  bit [255:0] tlast_pattern[2][HELD];
  longint not_before[HELD];
  bit begun[HELD], filled[HELD];
  int streams_in[HELD];
  int seq_of[HELD];
  int case_of[HELD];
  longint fill_end_cycle[HELD], first_out_cycle[HELD];
  realtime begin_time[HELD], fill_end_time[HELD];
  bit [31:0] record_of[HELD];

  // stream state
  int queued;
  int tx_pair[2], tx_beat[2];
  int epoch_first;
  int lines_done[2];
  int admitted;
  longint beats_in[2];
  int out_next, out_beat;
  int pairs_sent;
  bit [31:0] last_record;
  bit [2:0] error_expect;
  beats_t expect_beats;
  bit [31:0] expect_record;

  int gap_pct[2];
  bit stream_hold[2];
  int ready_pct;
  bit ready_low;
  longint hold_cycle;
  int held_beats;
  longint held_last;
  bit checks_on;
  bit core_reset_seen;

  bit out_valid_q, out_ready_q, out_last_q;
  bit [63:0] out_data_q;
  bit [31:0] out_user_q;
  longint out_valid_high;

  event edge_done;

  // settings versions, one per write of CONTROL or WINDOW, for pairs that may take either
  settings_t version_set[MAX_VERSIONS];
  realtime version_req[MAX_VERSIONS];
  realtime version_ack[MAX_VERSIONS];
  int versions;
  int version_floor;
  settings_t shadow;

  // vectors
  bit [63:0] words[MAX_WORDS];

  function automatic int add_version(settings_t settings, realtime req, realtime ack);
    if (versions >= MAX_VERSIONS) begin
      fail("too many register writes for the version list");
      return versions - 1;
    end
    version_set[versions] = settings;
    version_req[versions] = req;
    version_ack[versions] = ack;
    versions++;
    return versions - 1;
  endfunction

  function automatic void init_bench();
    errors = 0;
    finished = 0;
    queued = 0;
    epoch_first = 0;
    admitted = 0;
    out_next = 0;
    out_beat = 0;
    pairs_sent = 0;
    last_record = 0;
    error_expect = 0;
    checks_on = 0;
    core_reset_seen = 0;
    ready_pct = 100;
    ready_low = 0;
    hold_cycle = -1;
    held_beats = 0;
    held_last = -1;
    out_valid_q = 0;
    out_ready_q = 0;
    out_last_q = 0;
    out_data_q = 0;
    out_user_q = 0;
    out_valid_high = 0;
    tck_on = 0;
    for (int s = 0; s < 2; s++) begin
      tx_pair[s] = 0;
      tx_beat[s] = 0;
      lines_done[s] = 0;
      beats_in[s] = 0;
      gap_pct[s] = 0;
      stream_hold[s] = 0;
    end
    for (int slot = 0; slot < HELD; slot++) begin
      begun[slot] = 0;
      filled[slot] = 0;
      streams_in[slot] = 0;
      case_of[slot] = -1;
    end
    versions = 0;
    shadow = DEFAULT_SETTINGS;
    version_floor = add_version(DEFAULT_SETTINGS, 0.0, 0.0);
  endfunction

  function automatic bit pair_waiting();
    return out_next < queued && filled[out_next % HELD];
  endfunction

  function automatic bit in_flight();
    return out_next < epoch_first + admitted;
  endfunction

  // input and output monitor, sampled on the clock edge
  function automatic void input_beat(int s);
    int p = tx_pair[s];
    int slot = p % HELD;
    int beat = tx_beat[s];
    string name = s == 0 ? "current" : "reference";
    if (p >= queued) begin
      fail($sformatf("%s beat accepted with no pair offered", name));
      return;
    end
    if (beat == 0) begin
      if (p - epoch_first > lines_done[1 - s])
        fail($sformatf("%s stream began pair %0d before the other stream finished pair %0d", name, p, p - 1));
      if (!begun[slot]) begin
        begun[slot] = 1;
        seq_of[slot] = admitted;
        admitted++;
        begin_time[slot] = $realtime;
      end
    end
    if (tlast_pattern[s][slot][beat] != (beat == BEATS - 1)) error_expect[s] = 1;
    beats_in[s]++;
    if (beat == BEATS - 1) begin
      lines_done[s]++;
      streams_in[slot]++;
      if (streams_in[slot] == 2) begin
        filled[slot] = 1;
        fill_end_cycle[slot] = cycle;
        fill_end_time[slot] = $realtime;
      end
      tx_pair[s]++;
      tx_beat[s] = 0;
    end else begin
      tx_beat[s]++;
    end
  endfunction

  function automatic void choose_record(int slot);
    bit found = 0, guessed = 0;
    bit [31:0] guess = 0;
    for (int v = version_floor; v < versions; v++) begin
      bit [31:0] candidate;
      settings_t settings = version_set[v];
      if (v > version_floor && version_req[v] > $realtime) break;
      if (v + 1 < versions && version_ack[v + 1] < fill_end_time[slot]) continue;
      candidate = record(measure(cur_line[slot], ref_line[slot], settings), settings.mode,
                         tlast_pattern[0][slot] != TLAST_GOOD || tlast_pattern[1][slot] != TLAST_GOOD,
                         seq_of[slot]);
      if (!guessed) begin
        guess = candidate;
        guessed = 1;
      end
      if (candidate === out_tuser) begin
        found = 1;
        version_floor = v;
        break;
      end
    end
    if (!found)
      fail($sformatf("pair %0d record %h, expected %h (mode %0d window %0d to %0d)", out_next, out_tuser, guess,
                     version_set[version_floor].mode, version_set[version_floor].first, version_set[version_floor].last));
    expect_record = found ? out_tuser : guess;
    output_line(cur_line[slot], ref_line[slot], found || $isunknown(out_tuser) ? expect_record : out_tuser,
                expect_beats);
  endfunction

  function automatic void output_beat();
    int slot = out_next % HELD;
    if (!pair_waiting()) return;
    if (out_beat == 0) begin
      first_out_cycle[slot] = cycle;
      choose_record(slot);
    end
    if (out_tdata !== expect_beats[out_beat])
      fail($sformatf("pair %0d beat %0d data %h, expected %h", out_next, out_beat, out_tdata, expect_beats[out_beat]));
    if (out_tuser !== expect_record)
      fail($sformatf("pair %0d beat %0d user %h, expected %h", out_next, out_beat, out_tuser, expect_record));
    if (out_tlast !== (out_beat == 2 * BEATS - 1))
      fail($sformatf("pair %0d beat %0d last %b", out_next, out_beat, out_tlast));
    if (case_of[slot] >= 0) begin
      int base = 1 + case_of[slot] * 1026;
      if (out_tdata !== words[base + 513 + out_beat])
        fail($sformatf("case %0d beat %0d data %h, file %h", case_of[slot], out_beat, out_tdata,
                       words[base + 513 + out_beat]));
      if (out_beat == 0 && out_tuser[24:0] !== words[base + 1025][24:0])
        fail($sformatf("case %0d record %h, file %h", case_of[slot], out_tuser, words[base + 1025][31:0]));
    end
    out_beat++;
    if (out_beat == 2 * BEATS) begin
      record_of[slot] = expect_record;
      last_record = expect_record;
      pairs_sent++;
      out_next++;
      out_beat = 0;
    end
  endfunction

  function automatic void sample_edge();
    bit valid[2], ready[2];
    valid[0] = cur_tvalid;
    valid[1] = ref_tvalid;
    ready[0] = cur_tready === 1'b1;
    ready[1] = ref_tready === 1'b1;
    if (checks_on) begin
      if (rst_n !== 1'b1) begin
        if (cur_tready !== 1'b0 || ref_tready !== 1'b0) fail("tready high during core reset");
        if (out_tvalid !== 1'b0) fail("out_tvalid high during core reset");
      end else begin
        if ($isunknown({cur_tready, ref_tready, out_tvalid})) fail("unknown value on a stream handshake");
        if (out_valid_q && !out_ready_q && !core_reset_seen &&
            (out_tvalid !== 1'b1 || out_tdata !== out_data_q || out_tuser !== out_user_q || out_tlast !== out_last_q))
          fail("output stream changed while out_tready was low");
        if (out_tvalid === 1'b1 && !pair_waiting()) fail("out_tvalid high with no filled pair waiting");
        if (out_tvalid === 1'b1 && out_tready === 1'b0) begin
          error_expect[2] = 1;
          held_beats++;
          held_last = cycle;
        end
        for (int s = 0; s < 2; s++)
          if (valid[s] && ready[s]) input_beat(s);
        if (out_tvalid === 1'b1 && out_tready === 1'b1) output_beat();
      end
    end
    if (out_tvalid === 1'b1) out_valid_high++;
    out_valid_q = out_tvalid === 1'b1;
    out_ready_q = out_tready;
    out_data_q = out_tdata;
    out_user_q = out_tuser;
    out_last_q = out_tlast === 1'b1;
    core_reset_seen = 0;
  endfunction

  function automatic void drive_streams(bit accepted_cur, bit accepted_ref);
    bit accepted[2];
    accepted[0] = accepted_cur;
    accepted[1] = accepted_ref;
    for (int s = 0; s < 2; s++) begin
      bit valid = s == 0 ? cur_tvalid : ref_tvalid;
      bit holding = valid && !accepted[s];
      int p = tx_pair[s];
      int slot = p % HELD;
      bit offer;
      bit [63:0] data;
      bit last;
      if (rst_n !== 1'b1) offer = 0;
      else if (holding) offer = 1;
      else offer = p < queued && cycle >= not_before[slot] && !stream_hold[s] && !chance(s == 0 ? RNG_CUR : RNG_REF, gap_pct[s]);
      if (offer) begin
        data = s == 0 ? {cur_line[slot][2 * tx_beat[s] + 1], cur_line[slot][2 * tx_beat[s]]}
                      : {ref_line[slot][2 * tx_beat[s] + 1], ref_line[slot][2 * tx_beat[s]]};
        last = tlast_pattern[s][slot][tx_beat[s]];
      end else begin
        data = {rnd(RNG_MISC), rnd(RNG_MISC)};
        last = rnd(RNG_MISC) & 1;
      end
      if (s == 0) begin
        cur_tvalid = offer;
        cur_tdata = data;
        cur_tlast = last;
      end else begin
        ref_tvalid = offer;
        ref_tdata = data;
        ref_tlast = last;
      end
    end
    out_tready = !ready_low && chance(RNG_MISC, ready_pct);
    if (cycle + 1 == hold_cycle) out_tready = 0;
  endfunction

  initial begin : stream_engine
    bit accepted_cur, accepted_ref;
    forever begin
      @(posedge clk);
      accepted_cur = cur_tvalid === 1'b1 && cur_tready === 1'b1 && rst_n === 1'b1;
      accepted_ref = ref_tvalid === 1'b1 && ref_tready === 1'b1 && rst_n === 1'b1;
      sample_edge();
      -> edge_done;
      #1;
      drive_streams(accepted_cur, accepted_ref);
    end
  end

  task automatic cycles(int count);
    repeat (count) @(edge_done);
  endtask

  // each wait ends at a clock edge, after the monitor has sampled it
  function automatic bit all_out();
    return tx_pair[0] >= queued && tx_pair[1] >= queued && out_next >= queued;
  endfunction

  task automatic wait_idle(int limit, string what);
    longint deadline = cycle + limit;
    while (!all_out() && cycle <= deadline) @(edge_done);
    if (!all_out()) begin
      fail($sformatf("%s: pairs in flight after %0d cycles (next to send %0d and %0d of %0d, next out %0d)", what,
                     limit, tx_pair[0], tx_pair[1], queued, out_next));
      finish_run();
    end
  endtask

  function automatic bit is_filled(int id);
    return filled[id % HELD] && tx_pair[0] > id && tx_pair[1] > id;
  endfunction

  task automatic wait_filled(int id, int limit);
    longint deadline = cycle + limit;
    while (!is_filled(id) && cycle <= deadline) @(edge_done);
    if (!is_filled(id)) begin
      fail($sformatf("pair %0d not filled after %0d cycles", id, limit));
      finish_run();
    end
  endtask

  function automatic bit out_started(int id);
    return out_next > id || (out_next == id && out_beat > 0);
  endfunction

  task automatic wait_output_started(int id, int limit);
    longint deadline = cycle + limit;
    while (!out_started(id) && cycle <= deadline) @(edge_done);
    if (!out_started(id)) begin
      fail($sformatf("pair %0d not output after %0d cycles", id, limit));
      finish_run();
    end
  endtask

  // stimulus
  function automatic int clamp16(int value);
    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
  endfunction

  function automatic int uniform(inout bit [63:0] state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic int gauss(inout bit [63:0] state, input int sigma);
    int sum = 0;
    for (int i = 0; i < 4; i++) sum += uniform(state, -1000, 1000);
    return int'((longint'(sum) * sigma) / 1155);
  endfunction

  // speckle below a surface with decay in depth, a few reflectors, and band limiting
  function automatic void tissue_line(inout bit [63:0] state, input int amplitude, output line_t line);
    int white_i[PIXELS + 2], white_q[PIXELS + 2];
    int surface = uniform(state, 30, 140);
    int depth = uniform(state, 150, 300);
    for (int n = 0; n < PIXELS + 2; n++) begin
      int envelope = amplitude / 25;
      if (n > surface) envelope += int'((longint'(amplitude) * depth) / (depth + 2 * (n - surface)));
      white_i[n] = gauss(state, envelope);
      white_q[n] = gauss(state, envelope);
    end
    for (int r = 0; r < 4; r++) begin
      int at = uniform(state, surface, PIXELS - 1);
      white_i[at] += uniform(state, -3 * amplitude, 3 * amplitude);
      white_q[at] += uniform(state, -3 * amplitude, 3 * amplitude);
    end
    for (int n = 0; n < PIXELS; n++)
      line[n] = make_pixel(clamp16((white_i[n] + 2 * white_i[n + 1] + white_i[n + 2]) / 4),
                           clamp16((white_q[n] + 2 * white_q[n + 1] + white_q[n + 2]) / 4));
  endfunction

  // current line: the reference moved by shift/64 pixels, turned by the centre of bin, with noise
  function automatic void moved_line(inout bit [63:0] state, input line_t source, input int shift, input int bin,
                                     input int noise, output line_t line);
    for (int n = 0; n < PIXELS; n++) begin
      bit [31:0] pixel = rotate(interpolate(source, shift, n), (255 - bin) & 255);
      line[n] = make_pixel(clamp16(comp_i(pixel) + gauss(state, noise)), clamp16(comp_q(pixel) + gauss(state, noise)));
    end
  endfunction

  function automatic int next_slot();
    int slot = queued % HELD;
    tlast_pattern[0][slot] = TLAST_GOOD;
    tlast_pattern[1][slot] = TLAST_GOOD;
    not_before[slot] = 0;
    begun[slot] = 0;
    filled[slot] = 0;
    streams_in[slot] = 0;
    case_of[slot] = -1;
    return slot;
  endfunction

  function automatic int publish(longint start);
    int slot = queued % HELD;
    not_before[slot] = start;
    queued++;
    return queued - 1;
  endfunction

  function automatic int component(bit [31:0] pixel, int which);
    return which == 0 ? comp_i(pixel) : comp_q(pixel);
  endfunction

  // peak bin with the rounding constant of one interpolated part (2 x parity + component) changed
  function automatic int peak_with_rounding(input line_t cur, input line_t ref_line, input int applied,
                                            input int part, input int rounding);
    longint sums[256];
    int best = 0;
    int whole = applied >>> 6;
    int frac = applied & 63;
    for (int b = 0; b < 256; b++) sums[b] = 0;
    for (int n = 0; n < PIXELS; n++) begin
      int value[2], bin, magnitude;
      bit [31:0] a = n + whole >= 0 && n + whole < PIXELS ? ref_line[n + whole] : 32'd0;
      bit [31:0] b = n + whole + 1 >= 0 && n + whole + 1 < PIXELS ? ref_line[n + whole + 1] : 32'd0;
      longint ci = comp_i(cur[n]) >>> 4, cq = comp_q(cur[n]) >>> 4, ri, rq;
      for (int c = 0; c < 2; c++)
        value[c] = (component(a, c) * (64 - frac) + component(b, c) * frac + (part == 2 * (n % 2) + c ? rounding : 32)) >>> 6;
      ri = value[0] >>> 4;
      rq = value[1] >>> 4;
      cordic(ci * ri + cq * rq, cq * ri - ci * rq, bin, magnitude);
      sums[bin] += magnitude;
    end
    for (int b = 1; b < 256; b++)
      if (sums[b] > sums[best]) best = b;
    return best;
  endfunction

  // A small reference under a large current makes each bin hang on single steps of the 12-bit reference.
  // The low four bits of the reference miss the correlation, so they are chosen after the shift is known
  // to put one part of every interpolated pixel on a rounding edge just below a multiple of 16.
  function automatic void rounding_pair(inout bit [63:0] state, input int part, output line_t cur,
                                        output line_t ref_line);
    int parity = part / 2;
    int which = part % 2;
    for (int attempt = 0; attempt < 40; attempt++) begin
      result_t result;
      int applied, whole, frac;
      for (int n = 0; n < PIXELS; n++) begin
        ref_line[n] = make_pixel(uniform(state, -40, 40), uniform(state, -40, 40));
        cur[n] = n % 2 == parity ? make_pixel(uniform(state, -20000, 20000), uniform(state, -20000, 20000)) : 32'd0;
      end
      result = measure(cur, ref_line, DEFAULT_SETTINGS);
      applied = $signed(result.shift);
      whole = applied >>> 6;
      frac = applied & 63;
      if (frac == 0) continue;
      for (int n = parity; n < PIXELS; n += 2) begin
        int m = n + whole;
        bit done = 0;
        if (m < 0 || m + 1 >= PIXELS) continue;
        for (int low_a = 0; low_a < 16 && !done; low_a++)
          for (int low_b = 0; low_b < 16 && !done; low_b++) begin
            int a = (component(ref_line[m], which) & -16) + low_a;
            int b = (component(ref_line[m + 1], which) & -16) + low_b;
            int sum = a * (64 - frac) + b * frac;
            if (((sum + 32) >>> 6) != ((sum + 34) >>> 6) && (((sum + 32) >>> 6) & 15) == 15) begin
              ref_line[m] = which == 0 ? make_pixel(a, comp_q(ref_line[m])) : make_pixel(comp_i(ref_line[m]), a);
              ref_line[m + 1] = which == 0 ? make_pixel(b, comp_q(ref_line[m + 1])) : make_pixel(comp_i(ref_line[m + 1]), b);
              done = 1;
            end
          end
      end
      result = measure(cur, ref_line, DEFAULT_SETTINGS);
      if ($signed(result.shift) == applied && result.bin != peak_with_rounding(cur, ref_line, applied, part, 34)) return;
    end
    $display("no rounding pair found for part %0d", part);
  endfunction

  // one process builds every pair, so that the generators are compiled once and not at every call
  typedef enum int {MAKE_OCT, MAKE_CONSTANT, MAKE_BINNED, MAKE_LAG, MAKE_ROUNDING} make_t;
  bit make_busy = 0;
  int make_command = 0, make_completed = 0;
  make_t make_kind;
  longint make_start;
  int make_shift, make_bin, make_amplitude, make_noise;
  bit [31:0] make_cur_pixel, make_ref_pixel;
  int make_bins[PIXELS];
  int made;

  initial begin : pair_maker
    forever begin
      int slot;
      line_t source;
      wait (make_command != make_completed);
      slot = next_slot();
      case (make_kind)
        MAKE_OCT: begin
          tissue_line(rng_state[RNG_DATA], make_amplitude, source);
          ref_line[slot] = source;
          moved_line(rng_state[RNG_DATA], source, make_shift, make_bin, make_noise, cur_line[slot]);
        end
        MAKE_LAG: begin
          tissue_line(rng_state[RNG_DATA], make_amplitude, source);
          ref_line[slot] = source;
          for (int n = 0; n < PIXELS; n++)
            cur_line[slot][n] = n + make_shift >= 0 && n + make_shift < PIXELS ? source[n + make_shift] : 32'd0;
        end
        MAKE_CONSTANT: begin
          for (int n = 0; n < PIXELS; n++) begin
            cur_line[slot][n] = make_cur_pixel;
            ref_line[slot][n] = make_ref_pixel;
          end
        end
        MAKE_ROUNDING: rounding_pair(rng_state[RNG_DATA], make_shift, cur_line[slot], ref_line[slot]);
        default: begin
          for (int n = 0; n < PIXELS; n++) begin
            ref_line[slot][n] = make_ref_pixel;
            cur_line[slot][n] = rotate(make_ref_pixel, (255 - make_bins[n]) & 255);
          end
        end
      endcase
      made = publish(make_start);
      make_completed = make_command;
    end
  end

  task automatic make_pair(make_t kind, longint start);
    wait (!make_busy);
    make_busy = 1;
    make_kind = kind;
    make_start = start;
    make_command++;
    wait (make_completed == make_command);
    make_busy = 0;
  endtask

  // reference speckle; current is the reference moved by shift/64 pixels and turned by the centre of bin
  task automatic oct_pair(longint start, int shift, int bin, int amplitude, int noise);
    make_shift = shift;
    make_bin = bin;
    make_amplitude = amplitude;
    make_noise = noise;
    make_pair(MAKE_OCT, start);
  endtask

  task automatic random_oct_pair(longint start);
    oct_pair(start, pick(RNG_DATA, -700, 650), pick(RNG_DATA, 0, 255), pick(RNG_DATA, 1500, 9000),
             pick(RNG_DATA, 20, 400));
  endtask

  task automatic constant_pair(bit [31:0] cur_pixel, bit [31:0] ref_pixel);
    make_cur_pixel = cur_pixel;
    make_ref_pixel = ref_pixel;
    make_pair(MAKE_CONSTANT, 0);
  endtask

  // current pixels chosen so that each product with the reference sits in a given bin
  task automatic binned_pair(input bit [31:0] ref_pixel, input int bin_of[PIXELS]);
    make_ref_pixel = ref_pixel;
    make_bins = bin_of;
    make_pair(MAKE_BINNED, 0);
  endtask

  task automatic rounding_pair_of(int part);
    make_shift = part;
    make_pair(MAKE_ROUNDING, 0);
  endtask

  // the current line is the reference moved by a whole number of pixels
  task automatic lag_pair(int lag, int amplitude);
    make_shift = lag;
    make_amplitude = amplitude;
    make_pair(MAKE_LAG, 0);
  endtask

  // register port master, one transfer at a time, shared by every caller
  int reg_resets;
  bit reg_port_busy = 0;
  int reg_command = 0, reg_completed = 0;
  bit reg_command_write, reg_command_done;
  bit [5:0] reg_command_addr;
  bit [31:0] reg_command_wdata, reg_command_rdata;

  initial begin : register_master
    forever begin
      int resets_at_start, waited, version;
      settings_t settings;
      wait (reg_command != reg_completed);
      resets_at_start = reg_resets;
      version = -1;
      settings = shadow;
      reg_command_done = 0;
      reg_command_rdata = 0;
      reg_addr = reg_command_addr;
      reg_write = reg_command_write;
      reg_wdata = reg_command_wdata;
      @(posedge reg_clk);
      #2;
      if (reg_resets == resets_at_start && reg_rst_n === 1'b1) begin
        if (reg_command_write && reg_command_addr == REG_CONTROL) settings.mode = reg_command_wdata[1:0];
        if (reg_command_write && reg_command_addr == REG_WINDOW) begin
          settings.first = reg_command_wdata[8:0];
          settings.last = reg_command_wdata[24:16];
        end
        if (reg_command_write && (reg_command_addr == REG_CONTROL || reg_command_addr == REG_WINDOW)) begin
          shadow = settings;
          version = add_version(settings, $realtime, NEVER);
        end
        reg_req = 1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > 400) begin
            fail($sformatf("no reg_ack for address %h", reg_command_addr));
            finish_run();
          end
        end while (reg_ack !== 1'b1 && reg_resets == resets_at_start);
        if (reg_resets == resets_at_start) begin
          reg_command_rdata = reg_rdata;
          if (version >= 0) version_ack[version] = $realtime;
          #2;
          reg_req = 0;
          waited = 0;
          do begin
            @(posedge reg_clk);
            waited++;
            if (waited > 400) begin
              fail($sformatf("reg_ack stuck high for address %h", reg_command_addr));
              finish_run();
            end
          end while (reg_ack !== 1'b0 && reg_resets == resets_at_start);
          reg_command_done = reg_resets == resets_at_start;
        end
      end
      reg_completed = reg_command;
    end
  end

  // address and data are driven at once, and reg_req at the next reg_clk edge
  task automatic reg_access(input bit write, input bit [5:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    wait (!reg_port_busy);
    reg_port_busy = 1;
    reg_command_write = write;
    reg_command_addr = addr;
    reg_command_wdata = wdata;
    reg_command++;
    wait (reg_completed == reg_command);
    rdata = reg_command_rdata;
    done = reg_command_done;
    reg_port_busy = 0;
  endtask

  task automatic reg_write_word(bit [5:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1, addr, data, unused, done);
    if (!done) fail($sformatf("write of %h to %h did not complete", data, addr));
  endtask

  task automatic reg_read_word(bit [5:0] addr, output bit [31:0] data);
    bit done;
    reg_access(0, addr, 0, data, done);
    if (!done) fail($sformatf("read of %h did not complete", addr));
  endtask

  task automatic reg_expect(bit [5:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // register port checks
  bit reg_ack_q, reg_req_q;
  bit [31:0] reg_rdata_q;
  realtime core_reset_time;

  always @(posedge reg_clk) begin
    if (checks_on) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0) fail("reg_ack high during the register port reset");
        if (reg_rdata !== 32'd0) fail("reg_rdata not zero during the register port reset");
      end else begin
        if ($isunknown(reg_ack)) fail("reg_ack unknown");
        if (reg_ack === 1'b1 && !reg_ack_q && !reg_req_q) fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && reg_ack_q && reg_req_q) fail("reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && reg_ack_q && reg_rdata !== reg_rdata_q) fail("reg_rdata changed while reg_ack was high");
        if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack is high");
      end
    end
    reg_ack_q = reg_ack === 1'b1 && reg_rst_n === 1'b1;
    reg_req_q = reg_req;
    reg_rdata_q = reg_rdata;
  end

  // test access port, with a model of the controller that checks every TDO bit it can know
  typedef enum int {
    TLR, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  bit [3:0] tap_ir, tap_ir_shift;
  bit [63:0] tap_dr;
  int tap_dr_length;
  bit tap_dr_known;
  bit tap_checks;
  realtime bist_request_time;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : IDLE;
      IDLE: return mode ? SELECT_DR : IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : IDLE;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state = TLR;
      tap_ir = IR_IDCODE;
    end else begin
      if (tap_checks) begin
        if (tap_state == SHIFT_IR) begin
          if (tdo !== tap_ir_shift[0]) fail($sformatf("tdo %b in Shift-IR, expected %b", tdo, tap_ir_shift[0]));
        end else if (tap_state == SHIFT_DR) begin
          if (tap_dr_known && tdo !== tap_dr[0])
            fail($sformatf("tdo %b in Shift-DR with instruction %b, expected %b", tdo, tap_ir, tap_dr[0]));
          else if ($isunknown(tdo))
            fail($sformatf("tdo unknown in Shift-DR with instruction %b", tap_ir));
        end else if (tdo !== 1'b0) begin
          fail($sformatf("tdo %b outside the shift states (%s)", tdo, tap_state.name()));
        end
      end
      case (tap_state)
        CAPTURE_IR: tap_ir_shift = 4'b0001;
        SHIFT_IR: tap_ir_shift = {tdi, tap_ir_shift[3:1]};
        UPDATE_IR: tap_ir = tap_ir_shift;
        CAPTURE_DR: begin
          tap_dr_known = 1;
          if (tap_ir == IR_IDCODE) begin
            tap_dr = IDCODE_VALUE;
            tap_dr_length = 32;
          end else if (tap_ir == IR_BIST_STATUS) begin
            tap_dr = 0;
            tap_dr_length = 18;
            tap_dr_known = 0;
          end else begin
            tap_dr = 0;
            tap_dr_length = 1;
          end
        end
        SHIFT_DR: begin
          tap_dr = tap_dr >> 1;
          tap_dr[tap_dr_length - 1] = tdi;
        end
        default: ;
      endcase
      if (tap_state != IDLE && tap_next(tap_state, tms) == IDLE && tap_ir == IR_BIST_START) bist_request_time = $realtime;
      tap_state = tap_next(tap_state, tms);
    end
  end

  // tap master: runs a list of TMS and TDI bits, one a TCK cycle, driven just after the rising edge
  localparam int TAP_STEPS = 128;
  typedef bit [TAP_STEPS - 1:0] tap_bits_t;

  bit tap_busy = 0;
  int tap_command = 0, tap_completed = 0;
  int tap_command_steps;
  tap_bits_t tap_command_mode, tap_command_data, tap_command_out;
  realtime tap_command_reset;

  initial begin : tap_master
    forever begin
      wait (tap_command != tap_completed);
      if (tap_command_reset > 0) begin
        tms = 1;
        trst_n = 0;
        #(tap_command_reset);
        trst_n = 1;
        #5;
      end else begin
        @(posedge tck);
        #2;
      end
      tap_command_out = 0;
      for (int i = 0; i < tap_command_steps; i++) begin
        tms = tap_command_mode[i];
        tdi = tap_command_data[i];
        @(posedge tck);
        tap_command_out[i] = tdo;
        #2;
      end
      tap_completed = tap_command;
    end
  end

  // with reset_ns above zero, trst_n is pulled low at once and released with TMS high
  task automatic tap_run(input int steps, input tap_bits_t mode, input tap_bits_t data, input realtime reset_ns,
                         output tap_bits_t out);
    wait (!tap_busy);
    tap_busy = 1;
    tap_command_steps = steps;
    tap_command_mode = mode;
    tap_command_data = data;
    tap_command_reset = reset_ns;
    tap_command++;
    wait (tap_completed == tap_command);
    out = tap_command_out;
    tap_busy = 0;
  endtask

  // steps from Run-Test/Idle through a scan back to Run-Test/Idle, and where the shifted bits start
  function automatic void scan_steps(input bit instruction, input int length, input bit [63:0] value,
                                     output int steps, output int first, output tap_bits_t mode,
                                     output tap_bits_t data);
    steps = 0;
    mode = 0;
    data = 0;
    mode[steps++] = 1;
    if (instruction) mode[steps++] = 1;
    mode[steps++] = 0;
    mode[steps++] = 0;
    first = steps;
    for (int i = 0; i < length; i++) begin
      data[steps] = value[i];
      mode[steps++] = i == length - 1;
    end
    mode[steps++] = 1;
    mode[steps++] = 0;
  endfunction

  task automatic tap_sync();
    tap_bits_t unused;
    tap_run(0, 0, 0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    tap_bits_t unused;
    tap_run(6, 'b011111, 0, 0, unused);
  endtask

  task automatic tap_ir_scan(input bit [3:0] code, output bit [3:0] captured);
    int steps, first;
    tap_bits_t mode, data, out;
    scan_steps(1, 4, code, steps, first, mode, data);
    tap_run(steps, mode, data, 0, out);
    captured = out[first +: 4];
  endtask

  task automatic tap_dr_scan(input int length, input bit [63:0] value, output bit [63:0] captured);
    int steps, first;
    tap_bits_t mode, data, out;
    scan_steps(0, length, value, steps, first, mode, data);
    tap_run(steps, mode, data, 0, out);
    captured = out[first +: 64];
    if (length < 64) captured &= (64'd1 << length) - 1;
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [3:0] captured;
    tap_ir_scan(code, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // into Shift-DR and some bits along, where the controller stays while TMS is low
  task automatic tap_enter_shift(int bits);
    tap_bits_t unused;
    tap_run(3 + bits, 'b001, '1, 0, unused);
  endtask

  // trst_n for low_time, released with TMS high, then IDCODE from the first TCK edge after the release
  task automatic tap_reset_and_idcode(realtime low_time);
    tap_bits_t mode = 'b0010, out;
    bit [31:0] value;
    mode[35] = 1;
    mode[36] = 1;
    tap_run(38, mode, 0, low_time, out);
    value = out[4 +: 32];
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads %h, expected %h", value, IDCODE_VALUE));
  endtask

  // bist through the tap
  realtime bist_busy_until;
  bit bist_running_seen;
  longint bist_first_running, bist_done_at;

  task automatic bist_request();
    tap_instruction(IR_BIST_START);
  endtask

  task automatic bist_wait(int limit_polls, bit [15:0] fails = 16'h0);
    bit [63:0] status;
    bit seen_busy = 0;
    int polls = 0;
    bist_running_seen = 0;
    tap_instruction(IR_BIST_STATUS);
    forever begin
      tap_dr_scan(18, 0, status);
      polls++;
      if (status[16] !== 1'b1 || status[17] !== 1'b0) begin
        seen_busy = 1;
        bist_busy_until = $realtime;
      end
      if (status[17] === 1'b1) begin
        if (!bist_running_seen) bist_first_running = cycle;
        bist_running_seen = 1;
        if (in_flight()) fail($sformatf("BIST running with pair %0d still in flight", out_next));
        if (tx_beat[0] != 0 || tx_beat[1] != 0) fail("BIST running with a pair partly filled");
      end
      if (status[16] !== 1'b1 && status[15:0] !== 16'd0)
        fail($sformatf("BIST_STATUS %h gives fail bits before done", status[17:0]));
      if (status[16] === 1'b1 && status[17] === 1'b0 && seen_busy) break;
      if (polls > limit_polls) begin
        fail($sformatf("BIST not done after %0d status reads (status %h)", polls, status[17:0]));
        finish_run();
      end
    end
    bist_done_at = cycle;
    if (status[15:0] !== fails) fail($sformatf("BIST failed macros %h, expected %h", status[15:0], fails));
    if (!bist_running_seen) fail("BIST never seen running");
  endtask

  // SRAM read faults
  // The faults are forced into the kit's models by the second top bist_fault_probe, which reads the fault
  // from these variables and sets fault_probe_present at time 0. Without it the fault runs fail.
  bit fault_probe_present;
  bit fault_enable;
  int fault_port;
  string fault_kind;
  int fault_bit;
  bit fault_value;
  logic [31:0] fault_stored;
  int fault_fired, fault_reads_after;

  // ports 0 to 15 are port A of the macro of that BIST_RESULT bit, 16 to 19 port B of macros 12 to 15
  function automatic int port_macro(int port);
    return port < 16 ? port : port - 4;
  endfunction

  function automatic string port_name(int port);
    string names[16] = '{"slot0_cur_even", "slot0_cur_odd", "slot0_ref_even", "slot0_ref_odd",
                         "slot1_cur_even", "slot1_cur_odd", "slot1_ref_even", "slot1_ref_odd",
                         "slot2_cur_even", "slot2_cur_odd", "slot2_ref_even", "slot2_ref_odd",
                         "hist0_even", "hist0_odd", "hist1_even", "hist1_odd"};
    return $sformatf("%s port %s", names[port_macro(port)], port < 16 ? "A" : "B");
  endfunction

  task automatic fault_probe_needed();
    if (fault_probe_present) return;
    fail($sformatf("test %s forces SRAM faults and needs the second top bist_fault_probe, which is absent", test));
    finish_run();
  endtask

  function automatic void fault_off();
    fault_enable = 0;
    fault_port = -1;
    fault_kind = "";
    fault_bit = 0;
    fault_value = 0;
    fault_stored = 0;
    fault_fired = 0;
    fault_reads_after = 0;
  endfunction

  task automatic fault_on(int port, string kind, int index);
    fault_port = port;
    fault_kind = kind;
    fault_bit = index;
    fault_enable = 1;
  endtask

  task automatic stuck_bit(int port, int index, bit value);
    fault_off();
    fault_value = value;
    fault_on(port, "stuck", index);
  endtask

  // bits low and low + 1 read as their AND, or their OR
  task automatic bridge(int port, int low, bit wired_or);
    fault_off();
    fault_on(port, wired_or ? "or" : "and", low);
  endtask

  // one bit flipped on the read of 0xFF that follows a read of 0xFE while 0xFF holds stored
  task automatic last_read_fault(int port, bit [31:0] stored, int index);
    fault_off();
    fault_stored = stored;
    fault_on(port, "flip", index);
  endtask

  // bist runs with faults
  task automatic tap_start();
    tck_on = 1;
    tap_sync();
    tap_reset_by_tms();
    tap_checks = 1;
  endtask

  task automatic bist_expect(string what, bit [15:0] fails);
    bit [31:0] data;
    $display("%s: %s, expect fail bits %h", test, what, fails);
    bist_request();
    bist_wait(400, fails);
    reg_read_word(REG_BIST_RESULT, data);
    if (data !== {15'd0, 1'b1, fails})
      fail($sformatf("%s: BIST_RESULT %h, expected %h", what, data, {15'd0, 1'b1, fails}));
    reg_read_word(REG_STATUS, data);
    if (data[3:1] !== {fails != 0, 2'b10})
      fail($sformatf("%s: STATUS %h, expected BIST done and %s", what, data, fails != 0 ? "failed" : "passed"));
  endtask

  // status reads come about 24 TCK cycles apart, which sets the tolerance
  function automatic void check_bist_span(string what, int runs, longint from);
    longint poll = longint'(24 * 50.0 / clk_period);
    longint span = bist_done_at - from;
    if (span < runs * BIST_CYCLES - 2 * poll || span > runs * BIST_CYCLES + 3 * poll)
      fail($sformatf("%s: BIST seen running for %0d cycles, expected %0d x %0d", what, span, runs, BIST_CYCLES));
  endfunction

  task automatic bist_start_seen(output longint at);
    bit [63:0] status;
    int polls = 0;
    bist_request();
    tap_instruction(IR_BIST_STATUS);
    do begin
      tap_dr_scan(18, 0, status);
      polls++;
    end while (status[17] !== 1'b1 && polls < 100);
    if (status[17] !== 1'b1) begin
      fail($sformatf("BIST not running after %0d status reads (status %h)", polls, status[17:0]));
      finish_run();
    end
    at = cycle;
  endtask

  task automatic until_cycle(longint target);
    if (target > cycle) cycles(int'(target - cycle));
  endtask

  task automatic expect_running(string what);
    bit [63:0] status;
    bit [31:0] data;
    tap_instruction(IR_BIST_STATUS);
    tap_dr_scan(18, 0, status);
    if (status[17:0] !== 18'h2_0000)
      fail($sformatf("%s: BIST_STATUS %h, expected running alone (20000)", what, status[17:0]));
    reg_read_word(REG_STATUS, data);
    if (data[2:1] !== 2'b01) fail($sformatf("%s: STATUS %h, expected BIST running and not done", what, data));
  endtask

  // resets
  function automatic void drop_traffic();
    for (int s = 0; s < 2; s++) begin
      tx_pair[s] = queued;
      tx_beat[s] = 0;
      lines_done[s] = 0;
    end
    epoch_first = queued;
    admitted = 0;
    out_next = queued;
    out_beat = 0;
    pairs_sent = 0;
    last_record = 0;
    error_expect = 0;
    shadow = DEFAULT_SETTINGS;
    version_floor = add_version(DEFAULT_SETTINGS, $realtime, $realtime);
  endfunction

  function automatic void core_reset_assert();
    rst_n = 0;
    core_reset_seen = 1;
    core_reset_time = $realtime;
    drop_traffic();
  endfunction

  // after release, both streams must open within OPEN_LIMIT cycles while a pair is offered
  task automatic expect_streams_open(string what);
    bit open[2];
    int count = 0;
    open[0] = 0;
    open[1] = 0;
    while (!(open[0] && open[1])) begin
      @(posedge clk);
      count++;
      if (cur_tready === 1'b1) open[0] = 1;
      if (ref_tready === 1'b1) open[1] = 1;
      if (count > OPEN_LIMIT + 1) begin
        fail($sformatf("%s: streams not open %0d cycles after the core reset", what, OPEN_LIMIT));
        break;
      end
    end
  endtask

  task automatic reg_port_reset(realtime length);
    reg_rst_n = 0;
    reg_resets++;
    reg_req = 0;
    #(length);
    reg_rst_n = 1;
  endtask

  // the resets start high and fall at 1 ns, so that the asynchronous resets see an edge from any start state
  task automatic power_on_reset();
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    #(4 * 40.0);
    checks_on = 1;
    cycles(40);
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    cycles(OPEN_LIMIT + 10);
  endtask

  // registers after traffic
  task automatic check_counters(string what);
    bit [31:0] count, last;
    reg_read_word(REG_PAIR_COUNT, count);
    reg_read_word(REG_LAST_RECORD, last);
    if (count !== pairs_sent || last !== last_record)
      fail($sformatf("%s: PAIR_COUNT %0d and LAST_RECORD %h, expected %0d and %h", what, count, last, pairs_sent,
                     last_record));
  endtask

  // tests
  task automatic test_workload();
    int first, count;
    int interval, worst;
    longint start;
    realtime window_start, window_end;

    count = 7;
    first = queued;
    for (int i = 0; i < count; i++) random_oct_pair(0);
    wait_idle(count * INTERVAL_LIMIT + 4000, "back-to-back pairs");
    worst = 0;
    for (int i = 2; i < count; i++) begin
      interval = int'(first_out_cycle[(first + i) % HELD] - first_out_cycle[(first + i - 1) % HELD]);
      if (interval > worst) worst = interval;
    end
    $display("FIGURE pair_cycles %0d", worst);
    $display("FIGURE lane_passes %0d", PASSES);
    if (worst > INTERVAL_LIMIT) fail($sformatf("pair interval %0d cycles, allowed %0d", worst, INTERVAL_LIMIT));

    cycles(200);
    random_oct_pair(0);
    first = made;
    wait_idle(LATENCY_LIMIT + 2000, "latency pair");
    interval = int'(first_out_cycle[first % HELD] - fill_end_cycle[first % HELD]);
    $display("FIGURE latency_cycles %0d", interval);
    if (interval > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, allowed %0d", interval, LATENCY_LIMIT));

    cycles(200);
    start = cycle + 20;
    for (int i = 0; i < 5; i++) random_oct_pair(start + i * 1600);
    window_start = $realtime + (start + 1600 - cycle) * clk_period;
    window_end = window_start + 3 * 1600 * clk_period;
    wait_idle(5 * 1600 + 4000, "paced pairs");
    $display("FIGURE power_start_ns %0.2f", window_start);
    $display("FIGURE power_end_ns %0.2f", window_end);
    check_counters("workload");
  endtask

  task automatic test_halfload();
    longint start = cycle + 20;
    realtime window_start, window_end;
    for (int i = 0; i < 4; i++) random_oct_pair(start + i * 3200);
    window_start = $realtime + (start + 3200 - cycle) * clk_period;
    window_end = window_start + 2 * 3200 * clk_period;
    wait_idle(4 * 3200 + 4000, "half-load pairs");
    $display("FIGURE half_start_ns %0.2f", window_start);
    $display("FIGURE half_end_ns %0.2f", window_end);
    check_counters("halfload");
  endtask

  task automatic test_idle();
    reg_write_word(REG_WINDOW, 32'h01FF_0000);
    cycles(100);
    out_valid_high = 0;
    $display("FIGURE idle_start_ns %0.2f", $realtime);
    cycles(2000);
    $display("FIGURE idle_end_ns %0.2f", $realtime);
    if (out_valid_high != 0) fail("out_tvalid rose with no pair sent");
    if (beats_in[0] != 0 || beats_in[1] != 0) fail("input beats accepted with none offered");
    reg_expect(REG_STATUS, 32'h0000_0010);
    check_counters("idle");
  endtask

  task automatic test_stalls();
    gap_pct[0] = 30;
    gap_pct[1] = 45;
    ready_pct = 60;
    for (int i = 0; i < 3; i++) random_oct_pair(0);
    wait_idle(3 * 3000 + 4000, "moderate stalls");

    // output held back until the block offers a beat by itself
    ready_low = 1;
    gap_pct[0] = 0;
    gap_pct[1] = 0;
    random_oct_pair(0);
    random_oct_pair(0);
    begin
      int waited = 0;
      while (out_tvalid !== 1'b1 && waited < LATENCY_LIMIT + 1500) begin
        cycles(1);
        waited++;
      end
      if (out_tvalid !== 1'b1) fail("out_tvalid never rose while out_tready was low");
    end
    cycles(300);
    ready_low = 0;
    ready_pct = 50;
    wait_idle(2 * 3000 + 4000, "held output");

    gap_pct[0] = 70;
    gap_pct[1] = 20;
    ready_pct = 25;
    for (int i = 0; i < 3; i++) random_oct_pair(0);
    wait_idle(3 * 4500 + 4000, "heavy stalls");
    gap_pct[0] = 0;
    gap_pct[1] = 0;
    ready_pct = 100;
    check_counters("stalls");
    if (!error_expect[2]) fail("no output beat was held off in the stalls");
    reg_expect(REG_ERROR, {29'd0, error_expect});
  endtask

  bit writer_stop;

  task automatic settings_writer();
    while (!writer_stop) begin
      int pause = pick(RNG_MISC, 150, 700);
      cycles(pause);
      if (writer_stop) break;
      if (chance(RNG_MISC, 50)) reg_write_word(REG_CONTROL, {30'd0, 2'(pick(RNG_MISC, 0, 3))});
      else begin
        int low = pick(RNG_MISC, 0, 400);
        int high = chance(RNG_MISC, 15) ? pick(RNG_MISC, 0, 511) : pick(RNG_MISC, low, 511);
        reg_write_word(REG_WINDOW, {7'd0, 9'(high), 7'd0, 9'(low)});
      end
    end
  endtask

  task automatic test_regs();
    bit [31:0] data;
    int first, ids[3];
    longint period;
    bit [31:0] reset_value[8];

    reset_value = '{32'h3, 32'h01FF_0000, 32'h10, 32'h0, 32'h0, 32'h0, 32'h0, VERSION_VALUE};
    for (int a = 0; a < 64; a++) reg_expect(6'(a), a < 8 ? reset_value[a] : 32'd0);

    // writable bits, and writes that must be ignored
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFC);
    reg_expect(REG_CONTROL, 32'h0);
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h2);
    reg_write_word(REG_WINDOW, 32'hFFFF_FFFF);
    reg_expect(REG_WINDOW, 32'h01FF_01FF);
    reg_write_word(REG_WINDOW, 32'hFE00_FE00);
    reg_expect(REG_WINDOW, 32'h0);
    reg_write_word(REG_WINDOW, 32'h0155_00AA);
    reg_expect(REG_WINDOW, 32'h0155_00AA);
    foreach (reset_value[a]) if (a >= 2) reg_write_word(6'(a), 32'hFFFF_FFFF);
    foreach (reset_value[a]) if (a >= 2) reg_expect(6'(a), reset_value[a]);
    for (int a = 8; a < 64; a += 7) reg_write_word(6'(a), 32'hFFFF_FFFF);
    reg_write_word(6'h3F, 32'hA5A5_A5A5);
    for (int a = 8; a < 64; a += 7) reg_expect(6'(a), 32'd0);
    reg_expect(6'h3F, 32'd0);
    reg_expect(REG_CONTROL, 32'h2);
    reg_expect(REG_WINDOW, 32'h0155_00AA);
    reg_write_word(REG_CONTROL, 32'h3);
    reg_write_word(REG_WINDOW, 32'h01FF_0000);

    // write one to clear
    random_oct_pair(0);
    first = made;
    tlast_pattern[0][first % HELD] = 0;
    random_oct_pair(0);
    first = made;
    tlast_pattern[1][first % HELD][17] = 1;
    wait_idle(2 * INTERVAL_LIMIT + 3000, "framing pairs");
    reg_expect(REG_ERROR, 32'h3);
    reg_write_word(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h2);
    reg_write_word(REG_ERROR, 32'hFFFF_FFFE);
    reg_expect(REG_ERROR, 32'h0);
    error_expect = 0;

    // full, shift only, full, one pair apart while the earlier pair is still in flight
    period = CORRELATE_CYCLES + 400;
    for (int i = 0; i < 3; i++) begin
      oct_pair(cycle + 20 + i * period, 300 + 40 * i, 40 + 30 * i, 6000, 100);
      ids[i] = made;
    end
    wait_filled(ids[0], 3 * period);
    cycles(100);
    reg_write_word(REG_CONTROL, 32'h1);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_filled(ids[1], 3 * period);
    cycles(100);
    reg_write_word(REG_CONTROL, 32'h3);
    wait_idle(4 * period + 3000, "mode sequence");
    if (record_of[ids[0] % HELD][21:20] != 2'd3 || record_of[ids[1] % HELD][21:20] != 2'd1 ||
        record_of[ids[2] % HELD][21:20] != 2'd3)
      fail($sformatf("modes %0d %0d %0d, expected 3 1 3", record_of[ids[0] % HELD][21:20],
                     record_of[ids[1] % HELD][21:20], record_of[ids[2] % HELD][21:20]));
    reg_expect(REG_STATUS, 32'h10);

    // settings rewritten at random while pairs flow back to back
    writer_stop = 0;
    fork
      settings_writer();
      begin
        for (int i = 0; i < 10; i++) random_oct_pair(0);
        wait_idle(10 * INTERVAL_LIMIT + 5000, "pairs under setting changes");
        writer_stop = 1;
      end
    join
    reg_read_word(REG_CONTROL, data);
    if (data[1:0] !== shadow.mode) fail($sformatf("CONTROL reads %h, last written mode %0d", data, shadow.mode));
    reg_read_word(REG_WINDOW, data);
    if (data !== {7'd0, shadow.last, 7'd0, shadow.first})
      fail($sformatf("WINDOW reads %h, last written %0d to %0d", data, shadow.first, shadow.last));
    reg_write_word(REG_CONTROL, 32'h3);
    reg_write_word(REG_WINDOW, 32'h01FF_0000);
    random_oct_pair(0);
    wait_idle(INTERVAL_LIMIT + 3000, "last pair");
    check_counters("regs");
    reg_expect(REG_ERROR, 32'h0);
    test_output_held();
  endtask

  task automatic test_hist();
    int bin_of[PIXELS];
    int a, b, c;
    bit [31:0] full_corner = make_pixel(-32768, -32768);
    bit [31:0] moderate = make_pixel(12000, -5000);

    // one bin for every pixel, at several bins, back to back so both histograms alternate
    foreach (bin_of[n]) bin_of[n] = 0;
    binned_pair(full_corner, bin_of);
    foreach (bin_of[n]) bin_of[n] = 77;
    binned_pair(moderate, bin_of);
    foreach (bin_of[n]) bin_of[n] = 255;
    binned_pair(full_corner, bin_of);
    foreach (bin_of[n]) bin_of[n] = 128;
    binned_pair(moderate, bin_of);

    // even and odd pixels in different bins
    foreach (bin_of[n]) bin_of[n] = n % 2 == 0 ? 30 : 200;
    binned_pair(full_corner, bin_of);

    // same bin one, two, three and four beats apart in each bank
    for (int period = 2; period <= 5; period++) begin
      a = pick(RNG_DATA, 0, 255);
      foreach (bin_of[n]) bin_of[n] = (a + 37 * ((n / 2) % period)) & 255;
      binned_pair(period % 2 == 0 ? full_corner : moderate, bin_of);
    end

    // near full scale in both banks, peak only in the sum of the banks
    a = pick(RNG_DATA, 0, 255);
    b = (a + 90) & 255;
    c = (a + 170) & 255;
    foreach (bin_of[n]) bin_of[n] = (n / 2) % 5 < 3 ? (n % 2 == 0 ? a : c) : b;
    binned_pair(full_corner, bin_of);

    // one bin over 2^31, one pixel elsewhere
    foreach (bin_of[n]) bin_of[n] = 99;
    bin_of[pick(RNG_DATA, 0, PIXELS - 1)] = 3;
    binned_pair(full_corner, bin_of);

    // random bins from a small set, so hazards at every distance
    for (int i = 0; i < 2; i++) begin
      a = pick(RNG_DATA, 0, 255);
      foreach (bin_of[n]) bin_of[n] = (a + 64 * pick(RNG_DATA, 0, 2)) & 255;
      binned_pair(i == 0 ? full_corner : moderate, bin_of);
    end
    // the interpolation that feeds the histogram, seen through the peak bin alone
    for (int part = 0; part < 4; part++) rounding_pair_of(part);
    wait_idle(20 * INTERVAL_LIMIT + 4000, "histogram pairs");

    // phase only and bypass keep filling the histogram
    reg_write_word(REG_CONTROL, 32'h2);
    foreach (bin_of[n]) bin_of[n] = n % 3 == 0 ? 10 : 11;
    binned_pair(full_corner, bin_of);
    reg_write_word(REG_CONTROL, 32'h0);
    random_oct_pair(0);
    wait_idle(2 * INTERVAL_LIMIT + 3000, "modes");
    reg_write_word(REG_CONTROL, 32'h3);
    check_counters("hist");
  endtask

  task automatic window_pairs(bit [8:0] low, bit [8:0] high, int count);
    wait_idle(count * INTERVAL_LIMIT + 4000, "window change");
    reg_write_word(REG_WINDOW, {7'd0, high, 7'd0, low});
    for (int i = 0; i < count; i++) random_oct_pair(0);
  endtask

  task automatic test_lags();
    int lags[8] = '{-12, 11, -11, 10, 0, 5, -7, 1};
    foreach (lags[i]) lag_pair(lags[i], 6000);
    oct_pair(0, -12 * 64 + 20, 12, 6000, 50);
    oct_pair(0, 11 * 64 - 17, 250, 6000, 50);
    oct_pair(0, 3 * 64 + 32, 100, 6000, 50);
    constant_pair(32'd0, 32'd0);
    constant_pair(make_pixel(-32768, -32768), make_pixel(-32768, -32768));
    constant_pair(make_pixel(32767, 32767), make_pixel(-32768, 32767));
    constant_pair(make_pixel(1000, 0), 32'd0);
    wait_idle(16 * INTERVAL_LIMIT + 4000, "lag pairs");

    window_pairs(9'd0, 9'd511, 1);
    window_pairs(9'd200, 9'd200, 2);
    window_pairs(9'd300, 9'd100, 2);
    window_pairs(9'd511, 9'd511, 1);
    window_pairs(9'd0, 9'd0, 1);
    window_pairs(9'd1, 9'd510, 1);
    wait_idle(INTERVAL_LIMIT + 4000, "window pairs");
    reg_write_word(REG_WINDOW, 32'h01FF_0000);
    check_counters("lags");
  endtask

  task automatic expect_error_bits(bit [2:0] bits);
    reg_expect(REG_ERROR, {29'd0, bits});
    if (error_expect !== bits) fail($sformatf("bench expected ERROR %b, test expects %b", error_expect, bits));
  endtask

  task automatic clear_errors();
    reg_write_word(REG_ERROR, 32'h3);
    error_expect[1:0] = 0;
    reg_expect(REG_ERROR, {29'd0, error_expect});
  endtask

  task automatic test_framing();
    int id;
    random_oct_pair(0);
    id = made;
    wait_idle(INTERVAL_LIMIT + 3000, "clean pair");
    expect_error_bits(3'b000);

    // early on the current stream
    random_oct_pair(0);
    id = made;
    tlast_pattern[0][id % HELD][100] = 1;
    wait_idle(INTERVAL_LIMIT + 3000, "early current TLAST");
    expect_error_bits(3'b001);
    expect_error_bits(3'b001);
    clear_errors();

    // missing on the reference stream
    random_oct_pair(0);
    id = made;
    tlast_pattern[1][id % HELD] = 0;
    wait_idle(INTERVAL_LIMIT + 3000, "missing reference TLAST");
    expect_error_bits(3'b010);
    clear_errors();

    // late on each stream: beat 0 of the next line instead of beat 255
    random_oct_pair(0);
    id = made;
    tlast_pattern[0][id % HELD] = 0;
    random_oct_pair(0);
    id = made;
    tlast_pattern[0][id % HELD][0] = 1;
    random_oct_pair(0);
    id = made;
    tlast_pattern[1][id % HELD] = 0;
    random_oct_pair(0);
    id = made;
    tlast_pattern[1][id % HELD][0] = 1;
    wait_idle(4 * INTERVAL_LIMIT + 3000, "late TLAST");
    expect_error_bits(3'b011);
    clear_errors();

    // early on the reference, TLAST on every current beat, missing on the current
    random_oct_pair(0);
    id = made;
    tlast_pattern[1][id % HELD][0] = 1;
    random_oct_pair(0);
    id = made;
    tlast_pattern[0][id % HELD] = '1;
    random_oct_pair(0);
    id = made;
    tlast_pattern[0][id % HELD] = 0;
    tlast_pattern[1][id % HELD][254] = 1;
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(5 * INTERVAL_LIMIT + 3000, "mixed TLAST errors");
    expect_error_bits(3'b011);
    clear_errors();

    // one stream far ahead of the other
    for (int s = 0; s < 2; s++) begin
      longint accepted;
      stream_hold[1 - s] = 1;
      accepted = beats_in[s];
      random_oct_pair(0);
      id = made;
      random_oct_pair(0);
      cycles(1500);
      if (beats_in[s] - accepted != BEATS)
        fail($sformatf("stream %0d took %0d beats while the other stream was held, expected %0d", s,
                       beats_in[s] - accepted, BEATS));
      stream_hold[1 - s] = 0;
      wait_idle(2 * INTERVAL_LIMIT + 4000, "stream far ahead");
    end
    gap_pct[1] = 60;
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(2 * INTERVAL_LIMIT + 6000, "reference lagging");
    gap_pct[1] = 0;
    expect_error_bits(3'b000);
    check_counters("framing");
  endtask

  // held output beats and ERROR bit 2
  localparam int HOLD_OFFSETS = 8;

  function automatic void report_check(string what, bit ok, string detail);
    if (ok) begin
      $display("CHECK %s: pass", what);
    end else begin
      $display("CHECK %s: FAIL", what);
      fail($sformatf("%s: %s", what, detail));
    end
  endfunction

  // with at least two pairs queued behind the output, a beat is offered in most cycles
  task automatic keep_output_busy();
    while (queued - out_next < 3) random_oct_pair(0);
  endtask

  task automatic wait_beat_offered(string what);
    longint deadline = cycle + LATENCY_LIMIT + 2000;
    while (out_tvalid !== 1'b1 && cycle < deadline) @(edge_done);
    if (out_tvalid !== 1'b1) fail($sformatf("%s: no output beat offered", what));
  endtask

  // out_tready low for one cycle, in the next cycle in which out_tvalid is high
  task automatic hold_one_beat(string what);
    int held_before = held_beats;
    longint deadline = cycle + LATENCY_LIMIT + 2000;
    while (held_beats == held_before && cycle < deadline) begin
      hold_cycle = cycle + 1;
      @(edge_done);
    end
    hold_cycle = -1;
    if (held_beats != held_before + 1)
      fail($sformatf("%s: %0d beats held off, expected one", what, held_beats - held_before));
  endtask

  // written only while no error can arrive, so that the bench's copy of ERROR stays exact
  task automatic write_error(bit [31:0] value);
    reg_write_word(REG_ERROR, value);
    error_expect &= ~value[2:0];
  endtask

  task automatic expect_error(string what, bit [2:0] bits);
    bit [31:0] data;
    reg_read_word(REG_ERROR, data);
    report_check(what, data === {29'd0, bits} && error_expect === bits,
                 $sformatf("ERROR reads %h, expected %h (bench %b)", data, bits, error_expect));
  endtask

  // An ERROR access with out_tready low at one clk edge, counted from the first edge after reg_req rises.
  // held tells whether out_tvalid was high at that edge.
  task automatic error_access_held(input bit write, input bit [31:0] wdata, input int offset,
                                   output bit [31:0] rdata, output bit held);
    bit done;
    held = 0;
    fork
      reg_access(write, REG_ERROR, wdata, rdata, done);
      begin
        longint planned;
        int held_before;
        @(posedge reg_req);
        @(edge_done);
        planned = cycle + offset;
        held_before = held_beats;
        hold_cycle = planned;
        while (cycle < planned) @(edge_done);
        hold_cycle = -1;
        held = held_beats == held_before + 1 && held_last == planned;
      end
    join
    if (!done) fail($sformatf("ERROR %s did not complete", write ? "write" : "read"));
  endtask

  task automatic test_output_held();
    bit [31:0] data;
    bit [63:0] value;
    bit read_bit[HOLD_OFFSETS + 1], clear_bit[HOLD_OFFSETS + 1];
    int edge_at;
    bit ok, held_ok;

    // identification words
    reg_read_word(REG_VERSION, data);
    report_check($sformatf("VERSION reads %h", VERSION_VALUE), data === VERSION_VALUE,
                 $sformatf("VERSION reads %h", data));
    tck_on = 1;
    tap_sync();
    tap_reset_by_tms();
    tap_checks = 1;
    tap_dr_scan(32, 0, value);
    report_check($sformatf("IDCODE reads %h through the TAP", IDCODE_VALUE), value[31:0] === IDCODE_VALUE,
                 $sformatf("IDCODE reads %h", value[31:0]));

    // one held beat, then traffic, reads and writes that must keep it
    expect_error("ERROR reads 0 after the power-on reset", 3'b000);
    keep_output_busy();
    hold_one_beat("first held beat");
    expect_error("one held beat sets bit 2 alone", 3'b100);
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(6 * INTERVAL_LIMIT + 4000, "traffic after the held beat");
    expect_error("bit 2 kept through later traffic", 3'b100);
    expect_error("bit 2 kept through a read", 3'b100);
    write_error(32'h0);
    write_error(32'h3);
    write_error(32'hFFFF_FFFB);
    expect_error("bit 2 kept through writes of 0, 3 and fffffffb", 3'b100);
    write_error(32'h4);
    expect_error("a write of 1 to bit 2 clears it", 3'b000);

    // beside the framing bits, each set and cleared on its own
    random_oct_pair(0);
    tlast_pattern[0][made % HELD][100] = 1;
    wait_idle(INTERVAL_LIMIT + 3000, "current framing error");
    expect_error("a current framing error sets bit 0 alone", 3'b001);
    keep_output_busy();
    hold_one_beat("held beat beside bit 0");
    wait_idle(4 * INTERVAL_LIMIT + 3000, "held beat beside bit 0");
    expect_error("a held beat sets bit 2 beside bit 0", 3'b101);
    random_oct_pair(0);
    tlast_pattern[1][made % HELD] = 0;
    wait_idle(INTERVAL_LIMIT + 3000, "reference framing error");
    expect_error("a reference framing error sets bit 1 beside bits 0 and 2", 3'b111);
    write_error(32'h4);
    expect_error("clearing bit 2 keeps bits 0 and 1", 3'b011);
    keep_output_busy();
    hold_one_beat("held beat beside bits 0 and 1");
    wait_idle(4 * INTERVAL_LIMIT + 3000, "held beat beside bits 0 and 1");
    expect_error("a held beat sets bit 2 beside bits 0 and 1", 3'b111);
    write_error(32'h1);
    expect_error("clearing bit 0 keeps bits 1 and 2", 3'b110);
    write_error(32'h2);
    expect_error("clearing bit 1 keeps bit 2", 3'b100);
    write_error(32'h4);
    expect_error("bit 2 cleared after the framing bits", 3'b000);

    // A read returns ERROR as it was before the access edge, and a clear takes effect at that edge, so a
    // beat held before it is read and then cleared, and one held at it or after it survives the clear.
    for (int offset = 1; offset <= HOLD_OFFSETS; offset++) begin
      bit [31:0] read_data, cleared, unused;
      bit seen_read, seen_clear;
      int attempts = 0;
      do begin
        keep_output_busy();
        wait_beat_offered("held beats around the access edge");
        reg_write_word(REG_ERROR, 32'h4);
        error_access_held(0, 0, offset, read_data, seen_read);
        error_access_held(1, 32'h4, offset, unused, seen_clear);
        reg_read_word(REG_ERROR, cleared);
        attempts++;
      end while (!(seen_read && seen_clear) && attempts < 8);
      if (!(seen_read && seen_clear)) fail($sformatf("offset %0d: no beat offered to hold off", offset));
      if (read_data[1:0] !== 2'b00 || cleared[1:0] !== 2'b00)
        fail($sformatf("offset %0d: framing bits set (%h, %h)", offset, read_data, cleared));
      read_bit[offset] = read_data[2];
      clear_bit[offset] = cleared[2];
      $display("held beat at edge %0d: read %h, after the clear %h", offset, read_data, cleared);
    end
    wait_idle(6 * INTERVAL_LIMIT + 4000, "held beats around the access edge");
    write_error(32'h4);
    edge_at = 0;
    for (int offset = HOLD_OFFSETS; offset >= 1; offset--) if (!read_bit[offset]) edge_at = offset;
    ok = edge_at > 1;
    for (int offset = 1; offset <= HOLD_OFFSETS; offset++) ok &= read_bit[offset] == (offset < edge_at);
    report_check("a read sees a beat held before its access edge and not one held at it", ok,
                 $sformatf("access edge at %0d of %0d", edge_at, HOLD_OFFSETS));
    if (!ok) edge_at = 1;
    held_ok = 1;
    for (int offset = 1; offset < edge_at; offset++) held_ok &= !clear_bit[offset];
    report_check("a clear removes a beat held before its edge", ok && held_ok,
                 ok ? "bit 2 survived the clear" : "no access edge found");
    report_check("a beat held at the edge of a clear wins over the clear", ok && clear_bit[edge_at],
                 ok ? $sformatf("bit 2 cleared with a beat held at edge %0d", edge_at) : "no access edge found");
    held_ok = 1;
    for (int offset = edge_at + 1; offset <= HOLD_OFFSETS; offset++) held_ok &= clear_bit[offset];
    report_check("a beat held after the edge of a clear sets bit 2 again", ok && held_ok,
                 ok ? "bit 2 lost after the clear" : "no access edge found");

    // core reset
    keep_output_busy();
    hold_one_beat("held beat before the core reset");
    wait_idle(4 * INTERVAL_LIMIT + 3000, "held beat before the core reset");
    expect_error("bit 2 set before the core reset", 3'b100);
    cycles(1);
    #3;
    core_reset_assert();
    #(CORE_RESET_NS);
    rst_n = 1;
    cycles(OPEN_LIMIT + 10);
    expect_error("the core reset clears bit 2", 3'b000);
    random_oct_pair(0);
    wait_idle(INTERVAL_LIMIT + 3000, "pair after the core reset");
    expect_error("bit 2 stays 0 with out_tready high", 3'b000);
    check_counters("output held");
  endtask

  // With faults, the solid pass has found a stuck bit before the core reset, a bridge on port B is found after
  // trst_n, and a stuck bit is seen by the first of two runs alone.
  task automatic bist_interrupts(bit faults);
    longint start;
    bit [63:0] status;
    bit [15:0] found = faults ? 16'h4000 : 16'h0;

    // core reset in the checkerboard pass
    if (faults) stuck_bit(5, 9, 0);
    bist_start_seen(start);
    until_cycle(start + BIST_CYCLES * 5 / 8);
    expect_running("checkerboard pass");
    until_cycle(start + BIST_CYCLES * 3 / 4);
    #3;
    core_reset_assert();
    #(CORE_RESET_NS);
    rst_n = 1;
    fault_off();
    random_oct_pair(0);
    expect_streams_open("core reset during the checkerboard pass");
    reg_expect(REG_BIST_RESULT, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'hE);
    repeat (2) tap_dr_scan(18, 0, status);
    if (status[17:0] !== 18'd0) fail($sformatf("BIST_STATUS %h after the core reset", status[17:0]));
    wait_idle(INTERVAL_LIMIT + 6000, "pair after the abandoned BIST");
    bist_expect("full run after the abandoned one", 16'h0);

    // trst_n in the checkerboard pass, before port B is reached
    if (faults) bridge(18, 12, 0);
    bist_start_seen(start);
    until_cycle(start + BIST_CYCLES * 5 / 8);
    tap_reset_and_idcode(TAP_RESET_NS);
    expect_running("after trst_n in the checkerboard pass");
    bist_wait(400, found);
    fault_off();
    tap_reset_and_idcode(TAP_RESET_NS);
    tap_instruction(IR_BIST_STATUS);
    tap_dr_scan(18, 0, status);
    if (status[17:0] !== {2'b01, found})
      fail($sformatf("BIST_STATUS %h after trst_n, expected %h", status[17:0], {2'b01, found}));
    reg_expect(REG_BIST_RESULT, {15'd0, 1'b1, found});
    reg_expect(REG_STATUS, {28'd0, found != 0, 3'b100}, 32'hE);

    // a new start in the checkerboard pass
    if (faults) stuck_bit(3, 20, 1);
    bist_start_seen(start);
    until_cycle(start + BIST_CYCLES * 5 / 8);
    bist_request();
    fault_off();
    until_cycle(start + BIST_CYCLES + 800);
    expect_running("run requested during a run");
    bist_wait(400, 16'h0);
    check_bist_span("start requested during a run", 2, start);
    reg_expect(REG_BIST_RESULT, 32'h0001_0000);
    reg_expect(REG_STATUS, 32'h4, 32'hE);
  endtask

  task automatic test_bist();
    int id;
    bit [31:0] data;
    tck_on = 1;
    tap_sync();
    tap_reset_by_tms();
    tap_checks = 1;

    // from idle
    bist_request();
    repeat (4) tap_sync();
    reg_read_word(REG_STATUS, data);
    if (data[1] !== 1'b1 || data[2] !== 1'b0) fail($sformatf("STATUS %h while BIST runs", data));
    bist_wait(200);
    reg_expect(REG_BIST_RESULT, 32'h0001_0000);
    reg_expect(REG_STATUS, 32'h4, 32'hE);
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(2 * INTERVAL_LIMIT + 4000, "pairs after BIST");

    // with pairs in flight and the streams held
    for (int i = 0; i < 3; i++) random_oct_pair(0);
    id = made;
    wait_filled(id, 3 * INTERVAL_LIMIT + 2000);
    stream_hold[0] = 1;
    stream_hold[1] = 1;
    random_oct_pair(0);
    id = made;
    random_oct_pair(0);
    bist_request();
    cycles(50);
    stream_hold[0] = 0;
    stream_hold[1] = 0;
    bist_wait(400);
    if (begun[id % HELD] && begin_time[id % HELD] < bist_busy_until)
      fail($sformatf("pair %0d admitted while the BIST was pending or running", id));
    reg_expect(REG_BIST_RESULT, 32'h0001_0000);
    wait_idle(2 * INTERVAL_LIMIT + 4000, "pairs after the second BIST");

    // with only the current stream into a pair, and trst_n pulsed while the BIST runs
    stream_hold[1] = 1;
    random_oct_pair(0);
    id = made;
    begin
      int waited = 0;
      while (tx_pair[0] == id && tx_beat[0] < 100 && waited < 2000) begin
        cycles(1);
        waited++;
      end
    end
    if (tx_pair[0] != id || tx_beat[0] < 100) fail("current stream did not start its pair");
    random_oct_pair(0);
    bist_request();
    cycles(200);
    stream_hold[1] = 0;
    wait_output_started(id, 2 * INTERVAL_LIMIT + 4000);
    begin
      bit [63:0] status;
      tap_instruction(IR_BIST_STATUS);
      do begin
        tap_dr_scan(18, 0, status);
        if (status[17] !== 1'b1) bist_busy_until = $realtime;
      end while (status[17] !== 1'b1 && $realtime - bist_request_time < 200000.0);
      if (status[17] !== 1'b1) fail("third BIST never seen running");
      tap_reset_and_idcode(TAP_RESET_NS);
    end
    bist_wait(400);
    if (begun[(id + 1) % HELD] && begin_time[(id + 1) % HELD] < bist_busy_until)
      fail($sformatf("pair %0d admitted while the BIST was pending or running", id + 1));
    reg_expect(REG_BIST_RESULT, 32'h0001_0000);
    wait_idle(2 * INTERVAL_LIMIT + 4000, "pairs after the third BIST");
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(2 * INTERVAL_LIMIT + 4000, "last pairs");
    check_counters("bist");

    bist_interrupts(0);
    check_counters("bist after the interrupted runs");
  endtask

  task automatic test_bist_bridge();
    int ports[6] = '{7, 13, 18, 8, 15, 16};
    int lows[6] = '{4, 17, 30, 0, 9, 22};
    fault_probe_needed();
    tap_start();
    foreach (ports[i]) begin
      bit wired_or = i >= 3;
      string kind = "AND";
      if (wired_or) kind = "OR";
      bridge(ports[i], lows[i], wired_or);
      bist_expect($sformatf("wired-%s of bits %0d and %0d on %s", kind, lows[i], lows[i] + 1, port_name(ports[i])),
                  16'd1 << port_macro(ports[i]));
      fault_off();
    end
    bist_expect("bridges released", 16'h0);
  endtask

  task automatic test_bist_faults();
    fault_probe_needed();
    tap_start();
    bist_expect("good memory", 16'h0);
    check_bist_span("good memory", 1, bist_first_running);

    // one stuck bit in each macro, on port B for the odd histogram banks
    for (int m = 0; m < 16; m++) begin
      int port = m >= 12 && m % 2 == 1 ? m + 4 : m;
      int index = (7 * m + 3) % 32;
      stuck_bit(port, index, m[0]);
      bist_expect($sformatf("bit %0d stuck at %0d on %s", index, m % 2, port_name(port)), 16'd1 << m);
      fault_off();
    end

    // faults seen by one read alone, the last of the run and the last of the solid pass
    last_read_fault(19, 32'hAAAA_AAAA, 13);
    bist_expect("bit 13 flipped on the last read of the run (hist1_odd port B, 0xFF, checkerboard)", 16'h8000);
    if (fault_fired != 1 || fault_reads_after != 0)
      fail($sformatf("last read fault fired %0d times with %0d reads after it, expected once on the last read",
                     fault_fired, fault_reads_after));
    fault_off();
    last_read_fault(16, 32'h0, 0);
    bist_expect("bit 0 flipped on the last read of the solid pass (hist0_even port B, 0xFF)", 16'h1000);
    if (fault_fired != 1) fail($sformatf("solid pass fault fired %0d times, expected once", fault_fired));
    fault_off();
    bist_expect("faults released", 16'h0);

    bist_interrupts(1);
  endtask

  task automatic test_tap();
    bit [3:0] captured;
    bit [63:0] value, pattern;
    tck_on = 1;
    trst_n = 0;
    tap_sync();
    tap_checks = 1;
    tap_reset_and_idcode(TAP_RESET_NS);

    // default instruction after Test-Logic-Reset by TMS
    tap_reset_by_tms();
    tap_dr_scan(32, 0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TMS reset reads %h", value[31:0]));

    // bypass for every code that has no register of its own
    begin
      bit [3:0] codes[6] = '{IR_BYPASS, IR_EXTEST, IR_SAMPLE, 4'b0101, 4'b1100, 4'b0111};
      foreach (codes[i]) begin
        pattern = {rnd(RNG_MISC), rnd(RNG_MISC)};
        tap_ir_scan(codes[i], captured);
        if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
        tap_dr_scan(24, pattern, value);
        if (value[23:0] !== {pattern[22:0], 1'b0})
          fail($sformatf("bypass with %b gave %h for %h", codes[i], value[23:0], pattern[23:0]));
      end
    end

    tap_instruction(IR_IDCODE);
    tap_dr_scan(40, 64'hFF_FFFF_FFFF, value);
    if (value[39:0] !== {8'hFF, IDCODE_VALUE}) fail($sformatf("IDCODE then TDI reads %h", value[39:0]));

    tap_instruction(IR_BIST_STATUS);
    tap_dr_scan(18, 0, value);
    if (value[17:0] !== 18'd0) fail($sformatf("BIST status %h before any BIST", value[17:0]));
    reg_expect(REG_BIST_RESULT, 32'h0);

    // IDCODE in two halves with Pause-DR between them, and Update-DR reached from Exit2-DR
    tap_instruction(IR_IDCODE);
    begin
      tap_bits_t mode = 0, out;
      bit [31:0] value;
      mode[0] = 1;
      mode[18] = 1;
      mode[21] = 1;
      mode[38] = 1;
      mode[40] = 1;
      mode[41] = 1;
      tap_run(43, mode, 0, 0, out);
      value = {out[23 +: 16], out[3 +: 16]};
      if (value !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR reads %h", value));
    end

    // BYPASS loaded in two halves through Pause-IR, then Capture-IR straight to Exit1-IR, which loads 0001
    begin
      tap_bits_t mode = 0, out;
      bit [3:0] captured;
      mode[0] = 1;
      mode[1] = 1;
      mode[5] = 1;
      mode[7] = 1;
      mode[10] = 1;
      mode[12] = 1;
      mode[13] = 1;
      tap_run(15, mode, '1, 0, out);
      captured = {out[9 +: 2], out[4 +: 2]};
      if (captured !== 4'b0001) fail($sformatf("Capture-IR through Pause-IR gave %b", captured));
      pattern = {rnd(RNG_MISC), rnd(RNG_MISC)};
      tap_dr_scan(8, pattern, value);
      if (value[7:0] !== {pattern[6:0], 1'b0}) fail($sformatf("bypass after a paused IR scan gave %h", value[7:0]));
      tap_run(6, 'b011011, 0, 0, out);
      tap_run(5, 'b01101, 0, 0, out);
      tap_dr_scan(32, 0, value);
      if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after an empty IR update reads %h", value[31:0]));
    end
    tap_reset_by_tms();
    check_counters("tap");
  endtask

  // A core reset while the master holds reg_req: an acknowledged write of
  // CONTROL with 0, then from the next reg_clk edge the master drives a write
  // of WINDOW with reg_req still high, as a master slow to lower it may. rst_n
  // falls for its minimum length `offset` reg_clk edges after reg_req rose,
  // before, during or after the acknowledge, and reg_req falls `hold` edges
  // after reg_ack rose. reg_ack must rise once, and the WINDOW write, never
  // requested, must not be carried out. CONTROL holds 0 only if the write
  // was carried out after the release, which its acknowledge then follows.
  task automatic held_request_core_reset(int offset, int hold);
    int rises, waited, after;
    bit ack_q;
    realtime ack_time, release_time;
    wait (!reg_port_busy);
    reg_port_busy = 1;
    @(posedge reg_clk);
    #2;
    reg_addr = REG_CONTROL;
    reg_write = 1;
    reg_wdata = 32'h0;
    @(posedge reg_clk);
    #2;
    reg_req = 1;
    rises = 0;
    ack_q = 0;
    ack_time = NEVER;
    release_time = NEVER;
    fork
      begin
        repeat (offset) @(posedge reg_clk);
        #3;
        core_reset_assert();
        #(CORE_RESET_NS);
        rst_n = 1;
        release_time = $realtime;
      end
      begin
        after = -1;
        waited = 0;
        while (after < hold) begin
          @(posedge reg_clk);
          if (reg_ack === 1'b1 && !ack_q) begin
            rises++;
            if (rises == 1) begin
              ack_time = $realtime;
              after = 0;
            end
          end else if (after >= 0) begin
            after++;
          end
          ack_q = reg_ack === 1'b1;
          if (after == 1) begin
            #2;
            reg_addr = REG_WINDOW;
            reg_wdata = 32'h0033_0064;
          end
          if (++waited > 400) begin
            fail($sformatf("held request, core reset after %0d edges: no reg_ack", offset));
            break;
          end
        end
      end
    join
    #2;
    reg_req = 0;
    // reg_ack falls, and rises no more
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1 && !ack_q) rises++;
      ack_q = reg_ack === 1'b1;
    end
    if (ack_q) fail($sformatf("held request, core reset after %0d edges: reg_ack still high 30 edges after reg_req fell", offset));
    if (rises != 1)
      fail($sformatf("held request, core reset after %0d edges, reg_req held %0d edges: reg_ack rose %0d times",
                     offset, hold, rises));
    reg_port_busy = 0;
    reg_expect(REG_WINDOW, 32'h01FF_0000);
    reg_expect(REG_CONTROL, ack_time > release_time ? 32'h0 : 32'h3);
    if (ack_time > release_time) reg_write_word(REG_CONTROL, 32'h3);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit done;
    int id;
    tck_on = 1;
    tap_sync();
    tap_reset_by_tms();
    tap_checks = 1;
    gap_pct[1] = 40;
    ready_pct = 80;

    // core reset with a request made during it
    reg_write_word(REG_CONTROL, 32'h1);
    for (int i = 0; i < 4; i++) random_oct_pair(0);
    wait_output_started(queued - 3, 4 * INTERVAL_LIMIT + 4000);
    cycles(150);
    if (tx_beat[0] == tx_beat[1]) cycles(3);
    #3;
    core_reset_assert();
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1;
        random_oct_pair(0);
        expect_streams_open("core reset");
      end
      begin
        #(80.0);
        fork
          reg_read_word(REG_CONTROL, data);
          while (rst_n !== 1'b1) begin
            @(posedge reg_clk);
            if (reg_ack === 1'b1 && rst_n !== 1'b1) fail("reg_ack during the core reset");
          end
        join
        if (data !== 32'h3) fail($sformatf("CONTROL read after the core reset gives %h, expected 3", data));
      end
    join
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(3 * INTERVAL_LIMIT + 6000, "after core reset");
    check_counters("core reset");

    // core reset, and an access in the first register cycle after it
    for (int i = 0; i < 3; i++) random_oct_pair(0);
    wait_filled(queued - 2, 3 * INTERVAL_LIMIT + 2000);
    @(posedge reg_clk);
    #2;
    core_reset_assert();
    #(CORE_RESET_NS);
    rst_n = 1;
    random_oct_pair(0);
    fork
      reg_expect(REG_WINDOW, 32'h01FF_0000);
      expect_streams_open("core reset before a register access");
    join
    wait_idle(2 * INTERVAL_LIMIT + 6000, "after second core reset");
    check_counters("second core reset");

    // register port reset in each register cycle of a transfer, with traffic
    for (int i = 0; i < 3; i++) random_oct_pair(0);
    for (int offset = 0; offset < 10; offset++) begin
      bit [31:0] previous, written;
      settings_t settings;
      reg_read_word(REG_CONTROL, previous);
      written = {30'd0, ~previous[1:0]};
      @(posedge reg_clk);
      #2;
      fork
        reg_access(1, REG_CONTROL, written, data, done);
        begin
          repeat (offset) @(posedge reg_clk);
          #3;
          reg_port_reset(REG_RESET_NS);
          reg_read_word(REG_CONTROL, data);
          if (data !== previous && data !== written)
            fail($sformatf("CONTROL reads %h after a port reset, written %h over %h", data, written, previous));
          if (data[1:0] != shadow.mode) begin
            settings = shadow;
            settings.mode = data[1:0];
            shadow = settings;
            void'(add_version(settings, $realtime, $realtime));
          end
        end
      join
    end
    reg_write_word(REG_CONTROL, 32'h3);
    wait_idle(3 * INTERVAL_LIMIT + 6000, "after register port resets");

    // tap reset in the middle of a shift, with traffic
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    begin
      tap_instruction(IR_IDCODE);
      tap_enter_shift(11);
      tap_reset_and_idcode(TAP_RESET_NS);
    end
    wait_idle(2 * INTERVAL_LIMIT + 6000, "after tap reset");
    check_counters("tap reset");

    // a running BIST is abandoned by a core reset
    random_oct_pair(0);
    bist_request();
    begin
      bit [63:0] status;
      tap_instruction(IR_BIST_STATUS);
      do tap_dr_scan(18, 0, status);
      while (status[17] !== 1'b1 && $realtime - bist_request_time < 100000.0);
      if (status[17] !== 1'b1) fail("BIST never seen running before the core reset");
      #3;
      core_reset_assert();
      #(CORE_RESET_NS);
      rst_n = 1;
      random_oct_pair(0);
      expect_streams_open("core reset during BIST");
      reg_expect(REG_BIST_RESULT, 32'h0);
      repeat (2) tap_dr_scan(18, 0, status);
      if (status[17:0] !== 18'd0) fail($sformatf("BIST status %h after the core reset", status[17:0]));
    end
    wait_idle(2 * INTERVAL_LIMIT + 6000, "after abandoned BIST");

    // BIST_START loaded to Pause-IR, then updated into Run-Test/Idle during a core reset, runs after it
    begin
      tap_bits_t out;
      tap_run(9, 'b0_1000_0011, 'b0_1000_0000, 0, out);
      #3;
      core_reset_assert();
      tap_run(3, 'b011, 0, 0, out);
      #100;
      rst_n = 1;
      random_oct_pair(0);
      bist_wait(400);
      reg_expect(REG_BIST_RESULT, 32'h0001_0000);
    end
    wait_idle(2 * INTERVAL_LIMIT + 6000, "after BIST requested in reset");
    check_counters("BIST and core reset");

    // all three at once, mid traffic, mid transfer and mid shift
    reg_write_word(REG_WINDOW, 32'h0100_0010);
    for (int i = 0; i < 4; i++) random_oct_pair(0);
    wait_output_started(queued - 3, 4 * INTERVAL_LIMIT + 4000);
    begin
      tap_instruction(IR_IDCODE);
      tap_enter_shift(5);
    end
    fork
      reg_access(1, REG_CONTROL, 32'h2, data, done);
      begin
        repeat (2) @(posedge reg_clk);
        #3;
        core_reset_assert();
        reg_rst_n = 0;
        reg_resets++;
        reg_req = 0;
        fork
          tap_reset_and_idcode(TAP_RESET_NS);
          begin
            #(REG_RESET_NS);
            reg_rst_n = 1;
            reg_expect(REG_WINDOW, 32'h01FF_0000);
          end
          begin
            #(CORE_RESET_NS);
            rst_n = 1;
            random_oct_pair(0);
            expect_streams_open("all resets");
          end
        join
      end
    join
    reg_expect(REG_CONTROL, 32'h3);
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(3 * INTERVAL_LIMIT + 6000, "after all resets");
    check_counters("all resets");

    // core resets while the master holds an acknowledged request
    wait_idle(2 * INTERVAL_LIMIT + 6000, "before held requests");
    for (int offset = 0; offset < 10; offset++) held_request_core_reset(offset, 20);
    held_request_core_reset(6, 12);
    held_request_core_reset(8, 12);
    for (int i = 0; i < 2; i++) random_oct_pair(0);
    wait_idle(2 * INTERVAL_LIMIT + 6000, "after held requests");
    check_counters("held requests");
    reg_expect(REG_ERROR, {29'd0, error_expect});
  endtask

  task automatic test_vectors();
    int count, base, bad;
    int order[$];
    bit [33:0] settings_word;
    $readmemh("tests/cases/vectors.hex", words);
    count = int'(words[0]);
    if (count <= 0 || count > MAX_CASES) begin
      fail($sformatf("vectors file gives %0d pairs", count));
      finish_run();
    end

    // the file against this bench's model
    bad = 0;
    for (int c = 0; c < count; c++) begin
      line_t cur, reference;
      beats_t beats;
      settings_t settings;
      bit [31:0] rec;
      base = 1 + c * 1026;
      for (int m = 0; m < BEATS; m++) begin
        cur[2 * m] = words[base + m][31:0];
        cur[2 * m + 1] = words[base + m][63:32];
        reference[2 * m] = words[base + BEATS + m][31:0];
        reference[2 * m + 1] = words[base + BEATS + m][63:32];
      end
      settings.first = words[base + 512][8:0];
      settings.last = words[base + 512][24:16];
      settings.mode = words[base + 512][33:32];
      rec = record(measure(cur, reference, settings), settings.mode, 0, 0);
      output_line(cur, reference, rec, beats);
      if (rec[24:0] !== words[base + 1025][24:0]) begin
        fail($sformatf("case %0d: model record %h, file %h", c, rec, words[base + 1025][31:0]));
        bad++;
      end else begin
        for (int n = 0; n < PIXELS; n++)
          if (beats[n] !== words[base + 513 + n]) begin
            fail($sformatf("case %0d beat %0d: model %h, file %h", c, n, beats[n], words[base + 513 + n]));
            bad++;
            break;
          end
      end
    end
    $display("vectors: %0d cases, %0d disagree with the bench model", count, bad);

    // through the block, grouped by settings so that each group needs one register change
    for (int c = 0; c < count; c++) order.push_back(c);
    while (order.size() > 0) begin
      int group[$];
      settings_word = words[1 + order[0] * 1026 + 512][33:0];
      foreach (order[i]) if (words[1 + order[i] * 1026 + 512][33:0] == settings_word) group.push_back(order[i]);
      begin
        int rest[$];
        foreach (order[i]) if (words[1 + order[i] * 1026 + 512][33:0] != settings_word) rest.push_back(order[i]);
        order = rest;
      end
      wait_idle((queued - out_next + 2) * INTERVAL_LIMIT + 4000, "vector group");
      if (settings_word[33:32] != shadow.mode) reg_write_word(REG_CONTROL, {30'd0, settings_word[33:32]});
      if (settings_word[8:0] != shadow.first || settings_word[24:16] != shadow.last)
        reg_write_word(REG_WINDOW, settings_word[31:0]);
      foreach (group[i]) begin
        int slot = next_slot();
        base = 1 + group[i] * 1026;
        for (int m = 0; m < BEATS; m++) begin
          cur_line[slot][2 * m] = words[base + m][31:0];
          cur_line[slot][2 * m + 1] = words[base + m][63:32];
          ref_line[slot][2 * m] = words[base + BEATS + m][31:0];
          ref_line[slot][2 * m + 1] = words[base + BEATS + m][63:32];
        end
        case_of[slot] = group[i];
        void'(publish(0));
      end
    end
    wait_idle((queued - out_next + 2) * INTERVAL_LIMIT + 4000, "last vector group");
    check_counters("vectors");
  endtask

  // tests, one process each
  // A task is inlined by Verilator into every process that calls it. Called from one process, all tests made
  // one function whose compile took over four minutes.
  bit tests_started, tests_ended;

`define BENCH_TEST(name) \
  initial begin \
    wait (tests_started); \
    if (test == `"name`") begin \
      test_``name(); \
      tests_ended = 1; \
    end \
  end
  `BENCH_TEST(workload)
  `BENCH_TEST(halfload)
  `BENCH_TEST(idle)
  `BENCH_TEST(stalls)
  `BENCH_TEST(regs)
  `BENCH_TEST(hist)
  `BENCH_TEST(lags)
  `BENCH_TEST(framing)
  `BENCH_TEST(bist)
  `BENCH_TEST(bist_bridge)
  `BENCH_TEST(bist_faults)
  `BENCH_TEST(tap)
  `BENCH_TEST(resets)
  `BENCH_TEST(vectors)

  // run
  initial begin : main
    int seed;
    realtime limit;
    init_bench();
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cur_tvalid = 0;
    cur_tdata = 0;
    cur_tlast = 0;
    ref_tvalid = 0;
    ref_tdata = 0;
    ref_tlast = 0;
    out_tready = 1;
    reg_resets = 0;
    reg_ack_q = 0;
    reg_req_q = 0;
    reg_rdata_q = 0;
    core_reset_time = 0;
    tap_checks = 0;
    tap_state = TLR;
    tap_ir = IR_IDCODE;
    tap_ir_shift = 0;
    tap_dr = 0;
    tap_dr_length = 1;
    tap_dr_known = 0;
    bist_request_time = 0;
    bist_busy_until = 0;
    bist_running_seen = 0;
    fault_off();

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < 4; i++) rng_state[i] = 64'h9E37_79B9_7F4A_7C15 * (seed * 4 + i + 1) ^ 64'hD1B5_4A32_D192_ED03;
    for (int i = 0; i < 4; i++) repeat (4) void'(rnd(i));

    case (test)
      "workload": limit = 900e3;
      "halfload": limit = 400e3;
      "idle": limit = 100e3;
      "stalls": limit = 900e3;
      "regs": limit = 1500e3;
      "hist": limit = 900e3;
      "lags": limit = 900e3;
      "framing": limit = 900e3;
      "bist": limit = 1500e3;
      "bist_bridge": limit = 900e3;
      "bist_faults": limit = 2500e3;
      "tap": limit = 200e3;
      "resets": limit = 1200e3;
      "vectors": limit = 1200e3;
      default: begin
        $display("unknown test %s", test);
        fail("unknown test");
        finish_run();
      end
    endcase
    $display("test %s, seed %0d, clk %0.3f ns, %0d lanes in %0d passes", test, seed, clk_period, bmr_pkg::LANES, PASSES);

    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit));
        finish_run();
      end
    join_none

    power_on_reset();
    tests_started = 1;
    wait (tests_ended);
    cycles(20);
    if (out_next != queued) fail($sformatf("%0d pairs sent, %0d output", queued, out_next));
    $display("test %s: %0d pairs in, %0d pairs checked since the last core reset", test, queued, pairs_sent);
    finish_run();
  end

endmodule
