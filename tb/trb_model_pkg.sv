// Timing recovery reference arithmetic
package trb_model_pkg;

  typedef logic [19:0] bin_t;
  typedef logic [159:0] word_t;

  typedef struct {
    int integrator;
    int accumulator;
    int count;
    bit lost;
    bit integrator_saturated;
    bit output_saturated;
    bit accumulator_wrapped;
  } loop_state_t;

  localparam real PI = 3.14159265358979323846;

  int quarter_table [0:256];
  bit quarter_ready = 0;
  int rotator_saturations = 0;
  int band_edge_saturations = 0;

  // Build the quarter-wave table once
  function automatic void build_quarter_table();
    for (int i = 0; i <= 256; i++) begin
      quarter_table[i] = int'($floor(512.0 * $sin(2.0 * PI * i / 1024.0) + 0.5));
    end
    quarter_ready = 1;
  endfunction

  function automatic int quarter(int i);
    if (!quarter_ready) begin
      build_quarter_table();
    end
    return quarter_table[i];
  endfunction

  function automatic int reverse6(int t);
    int r;
    r = 0;
    for (int b = 0; b < 6; b++) begin
      r = r | (((t >> b) & 1) << (5 - b));
    end
    return r;
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int signed16(int value);
    return int'(signed'(16'(value)));
  endfunction

  function automatic int signed10(int value);
    return int'(signed'(10'(value)));
  endfunction

  // Phasor of a 10-bit table index
  function automatic void phasor(input int index, output int cosine, output int sine);
    int q;
    int f;
    q = (index >> 8) & 3;
    f = index & 255;
    case (q)
      0: begin
        cosine = quarter(256 - f);
        sine = quarter(f);
      end
      1: begin
        cosine = -quarter(f);
        sine = quarter(256 - f);
      end
      2: begin
        cosine = -quarter(256 - f);
        sine = -quarter(f);
      end
      default: begin
        cosine = quarter(f);
        sine = -quarter(256 - f);
      end
    endcase
  endfunction

  // Table index of bin s of word m
  function automatic int table_index(int timing, int m, int s);
    int t;
    int base;
    int phase;
    t = signed16(timing);
    base = (8 * t * (m - 32)) & 16'hffff;
    phase = (-(base + s * t)) & 16'hffff;
    return ((phase + 32) & 16'hffff) >> 6;
  endfunction

  function automatic bin_t make_bin(int i_value, int q_value);
    bin_t b;
    b[9:0] = 10'(i_value);
    b[19:10] = 10'(q_value);
    return b;
  endfunction

  function automatic int bin_i(bin_t b);
    return signed10(int'(b[9:0]));
  endfunction

  function automatic int bin_q(bin_t b);
    return signed10(int'(b[19:10]));
  endfunction

  function automatic bin_t rotate_bin(bin_t x, int cosine, int sine);
    int xi;
    int xq;
    int yi;
    int yq;
    xi = bin_i(x);
    xq = bin_q(x);
    yi = (xi * cosine - xq * sine + 256) >>> 9;
    yq = (xi * sine + xq * cosine + 256) >>> 9;
    if ((saturate(yi, 10) != yi) || (saturate(yq, 10) != yq)) begin
      rotator_saturations++;
    end
    return make_bin(saturate(yi, 10), saturate(yq, 10));
  endfunction

  function automatic word_t rotate_word(word_t x, int timing, int m);
    word_t y;
    int cosine;
    int sine;
    for (int s = 0; s < 8; s++) begin
      phasor(table_index(timing, m, s), cosine, sine);
      y[20*s +: 20] = rotate_bin(x[20*s +: 20], cosine, sine);
    end
    return y;
  endfunction

  // Band-edge error of a rotated block
  function automatic int band_edge(input word_t y [64], input int start, input int gap);
    int sum;
    bin_t low;
    bin_t high;
    sum = 0;
    for (int w = start; w < start + 4; w++) begin
      for (int s = 0; s < 8; s++) begin
        low = y[w][20*s +: 20];
        high = y[w + gap][20*s +: 20];
        sum = sum + bin_q(low) * bin_i(high) - bin_i(low) * bin_q(high);
      end
    end
    if (saturate(sum >>> 8, 16) != (sum >>> 8)) begin
      band_edge_saturations++;
    end
    return saturate(sum >>> 8, 16);
  endfunction

  function automatic bit window_valid(int start, int gap);
    return (gap >= 1) && (start + gap + 3 <= 59);
  endfunction

  function automatic int timing_of(int accumulator);
    return signed16(accumulator >> 8);
  endfunction

  // One captured error through the loop filter and lock detector
  function automatic loop_state_t loop_step(loop_state_t state, int error, int kp, int ki, bit enable,
                                            bit timing_write, int timing_value, int threshold);
    loop_state_t next;
    int p;
    int q;
    int sum;
    int u;
    int magnitude;
    next = state;
    next.lost = 0;
    next.integrator_saturated = 0;
    next.output_saturated = 0;
    next.accumulator_wrapped = 0;
    if (enable) begin
      p = (kp * error) >>> 6;
      q = (ki * error) >>> 12;
      sum = state.integrator + q;
      next.integrator = saturate(sum, 24);
      next.integrator_saturated = (next.integrator != sum);
      sum = p + next.integrator;
      u = saturate(sum, 24);
      next.output_saturated = (u != sum);
      sum = int'(signed'(24'(state.accumulator))) - u;
      next.accumulator_wrapped = (saturate(sum, 24) != sum);
      next.accumulator = (state.accumulator - u) & 24'hffffff;
      magnitude = (error < 0) ? -error : error;
      if (magnitude <= threshold) begin
        next.count = (state.count < 15) ? state.count + 1 : 15;
      end else begin
        next.lost = (state.count >= 8);
        next.count = 0;
      end
    end else begin
      next.count = 0;
    end

    // Timing write wins over the update
    if (timing_write) begin
      next.accumulator = ((timing_value & 16'hffff) << 8) & 24'hffffff;
      next.integrator = 0;
    end
    return next;
  endfunction

endpackage
