// Testbench records
package trb_bench_pkg;

  import trb_model_pkg::*;

  typedef struct packed {
    logic mark;
    logic valid;
    logic start;
    logic [639:0] data;
  } beat_t;

  // Natural-order blocks of the four lanes
  class FrameData;
    word_t words [4][64];

    function new();
      for (int lane = 0; lane < 4; lane++) begin
        for (int m = 0; m < 64; m++) begin
          words[lane][m] = '0;
        end
      end
    endfunction
  endclass

  // Grid map and band-edge windows
  class Config;
    int codes [32];
    int start [4];
    int gap [4];

    function new(int reach);
      for (int o = 0; o < 32; o++) begin
        codes[o] = reach / 2;
      end
      for (int lane = 0; lane < 4; lane++) begin
        start[lane] = 0;
        gap[lane] = 56;
      end
    endfunction

    function Config copy();
      Config other;
      other = new(0);
      other.codes = codes;
      other.start = start;
      other.gap = gap;
      return other;
    endfunction

    function bit same(Config other);
      for (int o = 0; o < 32; o++) begin
        if (codes[o] != other.codes[o]) begin
          return 0;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ((start[lane] != other.start[lane]) || (gap[lane] != other.gap[lane])) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // Values a register held, by clock edge
  class History;
    longint edges [$];
    logic [31:0] values [$];
    logic [31:0] unknown [$];

    function new(logic [31:0] value);
      edges.push_back(0);
      values.push_back(value);
      unknown.push_back('0);
    endfunction

    // A later entry at an earlier edge supersedes what was scheduled after it
    function void add(longint clock_edge, logic [31:0] value, logic [31:0] mask);
      while ((edges.size() > 1) && (edges[edges.size() - 1] > clock_edge)) begin
        void'(edges.pop_back());
        void'(values.pop_back());
        void'(unknown.pop_back());
      end
      edges.push_back(clock_edge);
      values.push_back(value);
      unknown.push_back(mask);
      if (edges.size() > 64) begin
        void'(edges.pop_front());
        void'(values.pop_front());
        void'(unknown.pop_front());
      end
    endfunction

    function logic [31:0] last_value();
      return values[values.size() - 1];
    endfunction

    function logic [31:0] last_unknown();
      return unknown[unknown.size() - 1];
    endfunction

    function longint last_edge();
      return edges[edges.size() - 1];
    endfunction

    // Value held after a given edge
    function logic [31:0] value_at(longint clock_edge);
      logic [31:0] value;
      value = values[0];
      for (int i = 0; i < edges.size(); i++) begin
        if (edges[i] <= clock_edge) begin
          value = values[i];
        end
      end
      return value;
    endfunction

    // Any value held between two edges
    function bit holds(logic [31:0] observed, longint first, longint last);
      int from;
      from = 0;
      for (int i = 0; i < edges.size(); i++) begin
        if (edges[i] <= first) begin
          from = i;
        end
      end
      for (int i = from; i < edges.size(); i++) begin
        if ((i > from) && (edges[i] > last)) begin
          break;
        end
        if (((observed ^ values[i]) & ~unknown[i]) == '0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit changed_between(longint first, longint last);
      for (int i = 0; i < edges.size(); i++) begin
        if ((edges[i] > first) && (edges[i] <= last)) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // Words a completed frame must produce, one set for each reading of it
  class ExpectedFrame;
    int index;
    longint complete_edge;
    int candidates;
    word_t words [2][4][64];
    word_t inputs [2][4][64];
    int error [2][4];
    int timing [2][4];
    int window_start [2][4];
    int window_gap [2][4];
    bit alive [2];
    bit resolved;
    int choice;
    bit sweep;
    bit failed;

    function new();
      candidates = 1;
      alive[0] = 1;
      alive[1] = 0;
      resolved = 0;
      choice = 0;
      sweep = 0;
      failed = 0;
    endfunction
  endclass

  // FFT source, grid mapping and block arithmetic
  class Traffic;
    int reach;
    int words;
    int lanes;
    bit idle_noise;
    beat_t queue [$];

    function new(int select_reach);
      reach = select_reach;
      words = 64;
      lanes = 4;
      idle_noise = 0;
    endfunction

    function int rand_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function int rand_signed(int amplitude);
      return int'($urandom % (2 * amplitude)) - amplitude;
    endfunction

    function logic [639:0] random_bus();
      logic [639:0] bus;
      for (int i = 0; i < 20; i++) begin
        bus[32*i +: 32] = $urandom;
      end
      return bus;
    endfunction

    function word_t random_word(int amplitude);
      word_t w;
      for (int s = 0; s < 8; s++) begin
        w[20*s +: 20] = make_bin(rand_signed(amplitude), rand_signed(amplitude));
      end
      return w;
    endfunction

    function int source_position(int o, int code);
      return (((o - reach / 2 + code) % 32) + 32) % 32;
    endfunction

    // Lane word of one beat under a grid map
    function word_t lane_word(logic [639:0] bus, Config map, int lane);
      word_t w;
      int o;
      int code;
      for (int s = 0; s < 8; s++) begin
        o = 8 * lane + s;
        code = map.codes[o];
        if (code < reach) begin
          w[20*s +: 20] = bus[20 * source_position(o, code) +: 20];
        end else begin
          w[20*s +: 20] = '0;
        end
      end
      return w;
    endfunction

    // Bus beat t of a frame under a grid map
    function logic [639:0] frame_beat(FrameData frame, int t, Config map);
      logic [639:0] bus;
      int code;
      bus = random_bus();
      for (int o = 0; o < 32; o++) begin
        code = map.codes[o];
        if (code < reach) begin
          bus[20 * source_position(o, code) +: 20] = frame.words[o / 8][reverse6(t)][20 * (o % 8) +: 20];
        end
      end
      return bus;
    endfunction

    function beat_t make_beat(logic valid, logic start, logic [639:0] data);
      beat_t beat;
      beat.mark = 0;
      beat.valid = valid;
      beat.start = start;
      beat.data = data;
      return beat;
    endfunction

    function beat_t idle_beat();
      return make_beat(0, idle_noise ? 1'($urandom) : 1'b0, idle_noise ? random_bus() : '0);
    endfunction

    function void push_idle(int cycles);
      for (int i = 0; i < cycles; i++) begin
        queue.push_back(idle_beat());
      end
    endfunction

    // Queue a frame, with idle beats inside and before its last beat
    function void push_frame(FrameData frame, int idle_percent, int last_gap, bit mark, Config map, int last_position = -1);
      beat_t beat;
      for (int t = 0; t < words; t++) begin
        if ((t > 0) && (idle_percent > 0)) begin
          while (rand_range(0, 99) < idle_percent) begin
            push_idle(1);
          end
        end
        if (t == 63) begin
          // Aimed frame: size the last gap to put the last beat at last_position
          if (last_position >= 0) begin
            last_gap = (last_position > queue.size()) ? last_position - queue.size() : 0;
          end
          push_idle(last_gap);
        end
        beat = make_beat(1, t == 0, frame_beat(frame, t, map));
        beat.mark = mark && (t == 63);
        queue.push_back(beat);
      end
    endfunction

    // Queue beats of random bus data
    function void push_random(int beats, bit with_start);
      for (int t = 0; t < beats; t++) begin
        queue.push_back(make_beat(1, with_start && (t == 0), random_bus()));
      end
    endfunction

    function FrameData random_frame(int amplitude);
      FrameData frame;
      frame = new();
      for (int lane = 0; lane < lanes; lane++) begin
        for (int m = 0; m < words; m++) begin
          frame.words[lane][m] = random_word(amplitude);
        end
      end
      return frame;
    endfunction

    // Complement each odd word, so that every bit of every slot takes both values
    function FrameData toggle_frame();
      FrameData frame;
      frame = random_frame(512);
      for (int lane = 0; lane < lanes; lane++) begin
        for (int m = 1; m < words; m += 2) begin
          frame.words[lane][m] = ~frame.words[lane][m - 1];
        end
      end
      return frame;
    endfunction

    function bin_t round_bin(real value_i, real value_q);
      int i_value;
      int q_value;
      i_value = int'($floor(value_i + 0.5));
      q_value = int'($floor(value_q + 0.5));
      return make_bin(saturate(i_value, 10), saturate(q_value, 10));
    endfunction

    // Correlated band edges under a linear phase slope of tau turns per bin
    function FrameData slope_frame(real tau [4], int amplitude, int start [4], int gap [4]);
      FrameData frame;
      real zi [512];
      real zq [512];
      real angle;
      frame = new();
      for (int lane = 0; lane < lanes; lane++) begin
        for (int b = 0; b < 8 * words; b++) begin
          zi[b] = real'(rand_signed(amplitude));
          zq[b] = real'(rand_signed(amplitude));
        end
        for (int b = 8 * start[lane]; b < 8 * start[lane] + 32; b++) begin
          zi[b + 8 * gap[lane]] = zi[b];
          zq[b + 8 * gap[lane]] = zq[b];
        end
        for (int k = 0; k < 8 * words; k++) begin
          angle = 2.0 * PI * tau[lane] * real'(k - 256);
          frame.words[lane][k / 8][20 * (k % 8) +: 20] = round_bin(zi[k] * $cos(angle) - zq[k] * $sin(angle),
                                                                   zi[k] * $sin(angle) + zq[k] * $cos(angle));
        end
      end
      return frame;
    endfunction

    // Band edges that leave the ramp a quarter turn apart, for a large error of either sign
    function FrameData quadrature_frame(int timing [4], int polarity [4], int magnitude, int start [4], int gap [4]);
      FrameData frame;
      real angle;
      real ramp;
      real tau;
      int upper;
      frame = random_frame(300);
      for (int lane = 0; lane < lanes; lane++) begin
        tau = real'(signed16(timing[lane])) / 65536.0;
        for (int k = 8 * start[lane]; k < 8 * start[lane] + 32; k++) begin
          upper = k + 8 * gap[lane];
          angle = 2.0 * PI * real'($urandom % 1024) / 1024.0;
          ramp = 2.0 * PI * tau * real'(k - 256);
          frame.words[lane][k / 8][20 * (k % 8) +: 20] = round_bin(magnitude * $cos(angle + ramp), magnitude * $sin(angle + ramp));
          angle = angle - real'(polarity[lane]) * PI / 2.0;
          ramp = 2.0 * PI * tau * real'(upper - 256);
          frame.words[lane][upper / 8][20 * (upper % 8) +: 20] = round_bin(magnitude * $cos(angle + ramp), magnitude * $sin(angle + ramp));
        end
      end
      return frame;
    endfunction

    // Full-scale corners and extremes
    function FrameData corner_frame();
      FrameData frame;
      int values [4];
      values[0] = -512;
      values[1] = 511;
      values[2] = -511;
      values[3] = 510;
      frame = new();
      for (int lane = 0; lane < lanes; lane++) begin
        for (int k = 0; k < 8 * words; k++) begin
          frame.words[lane][k / 8][20 * (k % 8) +: 20] = make_bin(values[$urandom % 4], values[$urandom % 4]);
        end
      end
      return frame;
    endfunction

    // Lane input and rotated block of a completed frame
    function void lane_block(input logic [639:0] bus [64], input Config map, input int lane, input int timing,
                             output word_t inputs [64], output word_t outputs [64]);
      for (int m = 0; m < words; m++) begin
        inputs[m] = lane_word(bus[reverse6(m)], map, lane);
        outputs[m] = rotate_word(inputs[m], timing, m);
      end
    endfunction

    function void rotate_block(input word_t inputs [64], input int timing, output word_t outputs [64]);
      for (int m = 0; m < words; m++) begin
        outputs[m] = rotate_word(inputs[m], timing, m);
      end
    endfunction
  endclass

endpackage
