package bmr_ref_pkg;

  localparam int PIXELS = 512;
  localparam int LAGS = 24;
  localparam int LAG_MIN = -12;
  localparam int MAG_MAX = 8388607;

  typedef bit [31:0] line_t[PIXELS];
  typedef bit [63:0] beats_t[PIXELS];

  typedef struct packed {
    bit [1:0] mode;
    bit [8:0] first;
    bit [8:0] last;
  } settings_t;

  typedef struct packed {
    bit [11:0] shift;
    bit [7:0] bin;
    bit edge_lag;
    bit no_peak;
  } result_t;

  // cordic angles, 65,536 units a turn
  localparam int ANGLE[14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // round(cos((2r + 1) pi / 256) x 32768)
  localparam int COSINE[64] = '{
    32766, 32746, 32706, 32647, 32568, 32470, 32352, 32214,
    32058, 31881, 31686, 31471, 31238, 30986, 30715, 30425,
    30118, 29792, 29448, 29086, 28707, 28311, 27897, 27467,
    27020, 26557, 26078, 25583, 25073, 24548, 24008, 23453,
    22884, 22302, 21706, 21097, 20475, 19841, 19195, 18538,
    17869, 17190, 16500, 15800, 15091, 14373, 13646, 12910,
    12167, 11417, 10660, 9896, 9127, 8351, 7571, 6787,
    5998, 5205, 4410, 3612, 2811, 2009, 1206, 402
  };

  function automatic int comp_i(bit [31:0] pixel);
    int value = $signed(pixel[15:0]);
    return value;
  endfunction

  function automatic int comp_q(bit [31:0] pixel);
    int value = $signed(pixel[31:16]);
    return value;
  endfunction

  function automatic bit [31:0] make_pixel(int i, int q);
    bit [15:0] i16 = i[15:0];
    bit [15:0] q16 = q[15:0];
    return {q16, i16};
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic bit in_window(int n, settings_t set);
    return n >= int'(set.first) && n <= int'(set.last);
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  // correlation magnitudes, index lag + 12
  function automatic void correlate(input line_t cur, input line_t ref_line, input settings_t set,
                                    output longint magnitude[LAGS]);
    for (int lag = 0; lag < LAGS; lag++) begin
      longint re = 0, im = 0, major, minor;
      for (int n = 0; n < PIXELS; n++) begin
        int m = n + lag + LAG_MIN;
        if (in_window(n, set) && m >= 0 && m < PIXELS) begin
          longint ci = comp_i(cur[n]) >>> 4, cq = comp_q(cur[n]) >>> 4;
          longint ri = comp_i(ref_line[m]) >>> 4, rq = comp_q(ref_line[m]) >>> 4;
          re += ci * ri + cq * rq;
          im += cq * ri - ci * rq;
        end
      end
      major = abs64(re) > abs64(im) ? abs64(re) : abs64(im);
      minor = abs64(re) > abs64(im) ? abs64(im) : abs64(re);
      magnitude[lag] = major + (minor >> 2);
    end
  endfunction

  function automatic void peak_pick(input longint magnitude[LAGS], output int shift,
                                    output bit edge_lag, output bit no_peak);
    int best = 0;
    for (int lag = 1; lag < LAGS; lag++)
      if (magnitude[lag] > magnitude[best]) best = lag;
    shift = 64 * (best + LAG_MIN);
    edge_lag = 0;
    no_peak = 0;
    if (magnitude[best] == 0) begin
      shift = 0;
      no_peak = 1;
    end else if (best == 0 || best == LAGS - 1) begin
      edge_lag = 1;
    end else begin
      longint below = magnitude[best - 1], above = magnitude[best + 1];
      longint num = above - below;
      longint den = 2 * magnitude[best] - below - above;
      if (den != 0) begin
        longint quotient = (32 * abs64(num)) / den;
        shift += num < 0 ? -int'(quotient) : int'(quotient);
      end
    end
  endfunction

  // shifted reference pixel n, shift in 1/64 pixel
  function automatic bit [31:0] interpolate(input line_t ref_line, input int shift, input int n);
    int whole = shift >>> 6;
    int frac = shift & 63;
    int m = n + whole;
    bit [31:0] a = (m >= 0 && m < PIXELS) ? ref_line[m] : 32'd0;
    bit [31:0] b = (m + 1 >= 0 && m + 1 < PIXELS) ? ref_line[m + 1] : 32'd0;
    int i = (comp_i(a) * (64 - frac) + comp_i(b) * frac + 32) >>> 6;
    int q = (comp_q(a) * (64 - frac) + comp_q(b) * frac + 32) >>> 6;
    return make_pixel(i, q);
  endfunction

  function automatic void cordic(input longint x0, input longint y0, output int bin, output int magnitude);
    longint x, y, next_x;
    int z;
    if (x0 < 0) begin
      x = -x0;
      y = -y0;
      z = 32768;
    end else begin
      x = x0;
      y = y0;
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ANGLE[i];
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ANGLE[i];
      end
      x = next_x;
    end
    z = z & 32'hffff;
    bin = z >> 8;
    magnitude = (x >> 1) > MAG_MAX ? MAG_MAX : int'(x >> 1);
  endfunction

  function automatic int phase_peak(input line_t cur, input line_t ref_line, input settings_t set,
                                    input int applied);
    longint sums[256];
    int best = 0;
    for (int b = 0; b < 256; b++) sums[b] = 0;
    for (int n = 0; n < PIXELS; n++) begin
      if (in_window(n, set)) begin
        bit [31:0] shifted = interpolate(ref_line, applied, n);
        longint ci = comp_i(cur[n]) >>> 4, cq = comp_q(cur[n]) >>> 4;
        longint ri = comp_i(shifted) >>> 4, rq = comp_q(shifted) >>> 4;
        int bin, magnitude;
        cordic(ci * ri + cq * rq, cq * ri - ci * rq, bin, magnitude);
        sums[bin] += magnitude;
      end
    end
    for (int b = 1; b < 256; b++)
      if (sums[b] > sums[best]) best = b;
    return best;
  endfunction

  // rotation by minus the centre phase of bin
  function automatic bit [31:0] rotate(input bit [31:0] pixel, input int bin);
    int r = bin & 63;
    longint c, s, ci, cq;
    case (bin >> 6)
      0: begin c = COSINE[r]; s = COSINE[63 - r]; end
      1: begin c = -COSINE[63 - r]; s = COSINE[r]; end
      2: begin c = -COSINE[r]; s = -COSINE[63 - r]; end
      default: begin c = COSINE[63 - r]; s = -COSINE[r]; end
    endcase
    ci = comp_i(pixel);
    cq = comp_q(pixel);
    return make_pixel(sat16((ci * c + cq * s + 16384) >>> 15), sat16((cq * c - ci * s + 16384) >>> 15));
  endfunction

  function automatic result_t measure(input line_t cur, input line_t ref_line, input settings_t set);
    longint magnitude[LAGS];
    int shift;
    bit edge_lag, no_peak;
    result_t result;
    correlate(cur, ref_line, set, magnitude);
    peak_pick(magnitude, shift, edge_lag, no_peak);
    result.shift = shift[11:0];
    result.edge_lag = edge_lag;
    result.no_peak = no_peak;
    result.bin = phase_peak(cur, ref_line, set, set.mode[0] ? shift : 0);
    return result;
  endfunction

  function automatic bit [31:0] record(input result_t result, input bit [1:0] mode, input bit framing,
                                       input int count);
    bit [6:0] count7 = count[6:0];
    return {count7, framing, result.no_peak, result.edge_lag, mode, result.bin, result.shift};
  endfunction

  // output beats of a pair from the fields of its record
  function automatic void output_line(input line_t cur, input line_t ref_line, input bit [31:0] rec,
                                      output beats_t beats);
    int shift = $signed(rec[11:0]);
    int bin = rec[19:12];
    bit [1:0] mode = rec[21:20];
    for (int n = 0; n < PIXELS; n++) begin
      bit [31:0] current = mode[1] ? rotate(cur[n], bin) : cur[n];
      beats[n] = {current, interpolate(ref_line, mode[0] ? shift : 0, n)};
    end
  endfunction

endpackage
