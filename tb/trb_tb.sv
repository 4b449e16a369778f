// Pilaster-TRB top-level testbench
module trb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trb_model_pkg::*;
  import trb_bench_pkg::*;

  localparam int CUT = 0;
  localparam int LONG = 1;
  localparam int EARLY = 2;
  localparam int OUTPUT_LATENCY = 11;
  localparam int CAPTURE_DELAY = 74;
  localparam int LOCK_DELAY = 75;
  localparam int LOST_DELAY = 76;
  localparam int TIMING_DELAY = 79;
  localparam int PENDING_DELAY = 80;
  localparam real PCLK_PERIOD = 10.0;

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [639:0] fft_data;
  logic fft_valid;
  logic fft_start;
  logic [159:0] lane_data [4];
  logic [3:0] lane_valid;
  logic [3:0] lane_start;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  trb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fft_data(fft_data),
    .fft_valid(fft_valid),
    .fft_start(fft_start),
    .lane0_data(lane_data[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_start(lane_start[0]),
    .lane1_data(lane_data[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_start(lane_start[1]),
    .lane2_data(lane_data[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_start(lane_start[2]),
    .lane3_data(lane_data[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_start(lane_start[3]),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real clk_period;
  real pclk_phase;
  real watchdog_us;
  int error_count;
  bit finished;
  bit stop_now;

  // Clock edges
  longint edge_count;
  event model_done;

  // Core reset as the model sees it
  bit core_in_reset;
  int edges_since_rise;
  longint quiet_until;
  bit judge;

  // Source
  Traffic traffic;
  bit driven_mark;

  // Software-visible state
  int reach;
  Config staging;
  Config committed;
  Config commit_next;
  bit commit_pending;
  bit loop_enable [4];
  int gain_p [4];
  int gain_i [4];
  int lock_threshold;
  loop_state_t loop_state [4];
  History status_history;
  longint status_edges [$];
  logic [7:0] status_changes [$];
  longint lost_set_edge [4];
  int status_access_offset;
  History frame_error_history;
  History timing_history [4];
  History error_history [4];
  History pending_timing [4];
  longint flag_set_edge [16];
  bit loop_write_active;

  // Frame tracker
  bit frame_open;
  int frame_beats;
  bit start_seen;
  Config frame_config [2];
  int frame_candidates;
  logic [639:0] frame_bus [64];
  int blocks_completed;
  longint last_complete_edge;
  longint previous_complete_edge;
  bit frame_mark;

  ExpectedFrame output_queue [$];
  ExpectedFrame loop_queue [$];

  // Observations
  longint valid_words;
  longint start_edges [$];
  longint start_counts [$];
  int error_trace [4][$];
  int timing_trace [4][$];
  int sweep_choice;
  int sweep_rule_includes;
  int sweep_done;
  int unchanged_blocks;
  int integrator_saturations [4];
  int output_saturations [4];
  int accumulator_wraps [4];
  int rule_near [2];
  int transition_old;
  int transition_new;
  bit background_stop;
  int apb_reset_edges;
  real last_pclk_rise;

  // APB transfer record
  int apb_kind;
  logic [7:0] apb_address;
  logic [31:0] apb_wdata;
  bit apb_immediate;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  int apb_result_status;
  longint apb_start_edge;
  longint apb_end_edge;
  int apb_access_cycles;
  real apb_access_time;
  longint apb_access_edge;
  real apb_access_margin;
  real clk_rise_time;
  real clk_rise_period;
  real core_release_time;
  bit apb_busy;

  // Report a mismatch
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
    if (error_count == 200) begin
      stop_now = 1;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  function automatic int rand_range(int low, int high);
    return traffic.rand_range(low, high);
  endfunction

  // Clocks
  task automatic run_core_clock();
    real half;
    half = clk_period / 2.0;
    clk = 0;
    forever begin
      #(half);
      clk = 1;
      #(half);
      clk = 0;
    end
  endtask

  task automatic run_apb_clock();
    pclk = 0;
    #(pclk_phase);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  endtask

  // Model state after a core reset
  function automatic void model_reset();
    staging = new(reach);
    committed = new(reach);
    commit_next = new(reach);
    commit_pending = 0;
    for (int lane = 0; lane < 4; lane++) begin
      loop_enable[lane] = 0;
      gain_p[lane] = 64;
      gain_i[lane] = 4;
      loop_state[lane].integrator = 0;
      loop_state[lane].accumulator = 0;
      loop_state[lane].count = 0;
      loop_state[lane].lost = 0;
      loop_state[lane].integrator_saturated = 0;
      loop_state[lane].output_saturated = 0;
      loop_state[lane].accumulator_wrapped = 0;
      timing_history[lane].add(edge_count, 0, 0);
      error_history[lane].add(edge_count, 0, 0);
      pending_timing[lane].add(edge_count, 0, 0);
    end
    lock_threshold = 256;
    status_history.add(edge_count, 0, 0);
    status_edges.delete();
    status_changes.delete();
    for (int lane = 0; lane < 4; lane++) begin
      lost_set_edge[lane] = -1000;
    end
    frame_error_history.add(edge_count, 0, 0);
    frame_open = 0;
    frame_beats = 0;
    start_seen = 0;
    output_queue.delete();
    loop_queue.delete();
    quiet_until = edge_count + 16;
  endfunction

  // Sticky frame error of every lane
  function automatic void set_flag(int kind, bit maybe);
    logic [31:0] bits;
    logic [31:0] value;
    logic [31:0] unknown;
    bits = '0;
    for (int lane = 0; lane < 4; lane++) begin
      bits[4 * lane + kind] = 1'b1;
      flag_set_edge[4 * lane + kind] = edge_count;
    end
    value = frame_error_history.last_value();
    unknown = frame_error_history.last_unknown();
    if (maybe) begin
      unknown = unknown | (bits & ~value);
    end else begin
      value = value | bits;
      unknown = unknown & ~bits;
    end
    frame_error_history.add(edge_count, value, unknown);
  endfunction

  // Expected output of a completed frame
  function automatic void complete_frame();
    ExpectedFrame f;
    int timing;
    int lane_timing [4];
    int lane_other [4];
    word_t block [64];
    word_t inputs [64];
    f = new();
    f.index = blocks_completed;
    f.complete_edge = edge_count;
    f.candidates = frame_candidates;
    blocks_completed++;

    // Check the timing words are known
    foreach (loop_queue[i]) begin
      if (loop_queue[i].complete_edge + PENDING_DELAY <= edge_count + 2) begin
        fail($sformatf("bench sequencing: block %0d needs the unresolved update of block %0d", f.index, loop_queue[i].index));
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_timing[lane] = pending_timing[lane].value_at(edge_count + 2);
      if (pending_timing[lane].last_edge() <= edge_count + 2) begin
        lane_other[lane] = pending_timing[lane].value_at(pending_timing[lane].last_edge() - 1);
      end else begin
        lane_other[lane] = pending_timing[lane].last_value();
      end
      timing_trace[lane].push_back(lane_timing[lane]);
    end
    if (frame_mark) begin
      if (frame_candidates != 1) begin
        fail("bench sequencing: sweep block during a commit");
      end
      f.candidates = 2;
      f.sweep = 1;
      sweep_rule_includes = (pending_timing[0].last_edge() <= edge_count + 2);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_other[lane] == lane_timing[lane]) begin
          fail($sformatf("workload: the update left lane %0d at timing word %0d, so the sweep cannot tell", lane, lane_timing[lane]));
        end
      end
    end

    for (int c = 0; c < f.candidates; c++) begin
      for (int lane = 0; lane < 4; lane++) begin
        Config map;
        map = frame_config[f.sweep ? 0 : c];
        timing = (c == 1 && f.sweep) ? lane_other[lane] : lane_timing[lane];
        traffic.lane_block(frame_bus, map, lane, timing, inputs, block);
        f.inputs[c][lane] = inputs;
        f.words[c][lane] = block;
        f.timing[c][lane] = timing;
        f.window_start[c][lane] = map.start[lane];
        f.window_gap[c][lane] = map.gap[lane];
        f.error[c][lane] = band_edge(block, map.start[lane], map.gap[lane]);

        // Zero timing word passes bins unchanged
        if (signed16(timing) == 0) begin
          for (int m = 0; m < 64; m++) begin
            if (block[m] != f.inputs[c][lane][m]) begin
              fail($sformatf("model: zero timing word changed lane %0d word %0d", lane, m));
            end
          end
          if (c == 0) begin
            unchanged_blocks++;
          end
        end
      end
      f.alive[c] = 1;
    end
    f.resolved = (f.candidates == 1);

    // Timing rule near its boundary
    if (blocks_completed > 1) begin
      if ((edge_count - previous_complete_edge >= 76) && (edge_count - previous_complete_edge <= 80)) begin
        rule_near[(edge_count - previous_complete_edge >= 78) ? 1 : 0]++;
      end
    end
    previous_complete_edge = edge_count;
    last_complete_edge = edge_count;
    output_queue.push_back(f);
    loop_queue.push_back(f);
  endfunction

  // Loop filters, in block order, once a block's reading is known
  function automatic void process_loop_queue();
    ExpectedFrame f;
    longint capture;
    logic [7:0] status;
    int error;
    int timing;
    while ((loop_queue.size() > 0) && loop_queue[0].resolved) begin
      f = loop_queue.pop_front();
      capture = f.complete_edge + CAPTURE_DELAY;
      status = '0;
      for (int lane = 0; lane < 4; lane++) begin
        error = f.error[f.choice][lane];
        error_trace[lane].push_back(error);
        error_history[lane].add(capture, 32'(error), 0);
        loop_state[lane] = loop_step(loop_state[lane], error, gain_p[lane], gain_i[lane], loop_enable[lane], 0, 0, lock_threshold);
        if (loop_state[lane].integrator_saturated) begin
          integrator_saturations[lane]++;
        end
        if (loop_state[lane].output_saturated) begin
          output_saturations[lane]++;
        end
        if (loop_state[lane].accumulator_wrapped) begin
          accumulator_wraps[lane]++;
        end
        if (loop_enable[lane]) begin
          timing = timing_of(loop_state[lane].accumulator);
          timing_history[lane].add(f.complete_edge + TIMING_DELAY, 32'(timing & 16'hffff), 0);
          pending_timing[lane].add(f.complete_edge + PENDING_DELAY, 32'(timing), 0);
        end
        status[lane] = (loop_state[lane].count >= 8);
        status[4 + lane] = loop_state[lane].lost;
      end
      status_edges.push_back(f.complete_edge + LOCK_DELAY);
      status_changes.push_back({4'b0, status[3:0]});
      status_edges.push_back(f.complete_edge + LOST_DELAY);
      status_changes.push_back(status);
      if (f.sweep) begin
        sweep_choice = f.choice;
        sweep_done++;
      end
    end
  endfunction

  // One accepted input beat
  function automatic void process_beat(logic valid, logic start, logic [639:0] data, logic mark);
    if (!valid) begin
      return;
    end
    if (loop_write_active) begin
      fail("bench sequencing: frame traffic during a loop register write");
    end
    if (start) begin
      if (frame_open) begin
        set_flag(CUT, 0);
      end else begin
        frame_config[0] = committed.copy();
        frame_candidates = 1;
        if (commit_pending && !commit_next.same(committed)) begin
          frame_config[1] = commit_next.copy();
          frame_candidates = 2;
        end
      end
      frame_open = 1;
      frame_beats = 0;
      start_seen = 1;
    end else if (!frame_open) begin
      set_flag(start_seen ? LONG : EARLY, 0);
      return;
    end
    frame_bus[frame_beats] = data;
    frame_beats++;
    if (frame_beats == 64) begin
      frame_open = 0;
      frame_mark = mark;
      complete_frame();
    end
  endfunction

  // Lock bits at the edge that updates the lock count, and LOST one edge later
  function automatic void apply_status();
    logic [31:0] value;
    logic [31:0] unknown;
    logic [7:0] change;
    while ((status_edges.size() > 0) && (status_edges[0] <= edge_count)) begin
      void'(status_edges.pop_front());
      change = status_changes.pop_front();
      value = status_history.last_value();
      unknown = status_history.last_unknown();
      value[3:0] = change[3:0];
      value[7:4] = value[7:4] | change[7:4];
      unknown[7:4] = unknown[7:4] & ~change[7:4];
      for (int lane = 0; lane < 4; lane++) begin
        if (change[4 + lane]) begin
          lost_set_edge[lane] = edge_count;
        end
      end
      if ((value != status_history.last_value()) || (unknown != status_history.last_unknown())) begin
        status_history.add(edge_count, value, unknown);
      end
    end
  endfunction

  // Model, once for every rising edge of clk
  function automatic void model_edge();
    if (!rst_n) begin
      if (!core_in_reset) begin
        model_reset();
      end
      core_in_reset = 1;
      edges_since_rise = 0;
      return;
    end
    core_in_reset = 0;
    apply_status();
    if (edges_since_rise < 1000) begin
      edges_since_rise++;
    end
    if (edges_since_rise <= 4) begin
      return;
    end
    if (edges_since_rise == 5) begin
      if (fft_valid) begin
        if (fft_start) begin
          fail("bench sequencing: start beat at the fifth edge after reset");
        end
        set_flag(start_seen ? LONG : EARLY, 1);
      end
      return;
    end
    process_beat(fft_valid, fft_start, fft_data, driven_mark);
    process_loop_queue();
  endfunction

  // First clk edge after the access-phase pclk edge of the last transfer
  always @(posedge clk) begin
    edge_count++;
    if ((apb_access_time > clk_rise_time) && ($realtime > apb_access_time)) begin
      apb_access_edge = edge_count;
      apb_access_margin = $realtime - apb_access_time;
      if (apb_access_time - clk_rise_time < apb_access_margin) begin
        apb_access_margin = apb_access_time - clk_rise_time;
      end
    end
    if (clk_rise_time > 0.0) begin
      clk_rise_period = $realtime - clk_rise_time;
    end
    clk_rise_time = $realtime;
    model_edge();
    ->model_done;
  end

  function automatic string describe_word(word_t expected, word_t got);
    for (int s = 0; s < 8; s++) begin
      if (expected[20*s +: 20] != got[20*s +: 20]) begin
        return $sformatf("bin %0d expected (%0d, %0d) got (%0d, %0d)", s,
                         bin_i(expected[20*s +: 20]), bin_q(expected[20*s +: 20]),
                         bin_i(got[20*s +: 20]), bin_q(got[20*s +: 20]));
      end
    end
    return "equal";
  endfunction

  // Lane outputs launched by the last rising edge
  function automatic void check_outputs();
    longint now;
    ExpectedFrame f;
    int m;
    bit match [2];
    now = edge_count;

    // Count delivered words
    if (lane_valid[0] && lane_start[0]) begin
      start_edges.push_back(now);
      start_counts.push_back(valid_words);
    end
    for (int lane = 0; lane < 4; lane++) begin
      valid_words += lane_valid[lane];
    end

    // Drop what passed unjudged
    if (!judge || (now <= quiet_until)) begin
      while ((output_queue.size() > 0) && (output_queue[0].complete_edge + OUTPUT_LATENCY + 63 <= now)) begin
        output_queue[0].resolved = 1;
        void'(output_queue.pop_front());
      end
      process_loop_queue();
      return;
    end

    f = null;
    m = -1;
    if ((output_queue.size() > 0) && (now >= output_queue[0].complete_edge + OUTPUT_LATENCY)) begin
      f = output_queue[0];
      m = int'(now - (f.complete_edge + OUTPUT_LATENCY));
    end

    if (f == null) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane] || lane_start[lane]) begin
          fail($sformatf("lane %0d edge %0d: output valid %0b start %0b with no block due", lane, now, lane_valid[lane], lane_start[lane]));
        end
      end
      return;
    end

    match[0] = f.alive[0];
    match[1] = f.alive[1] && (f.candidates > 1);
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_valid[lane] || (lane_start[lane] != (m == 0))) begin
        if (!f.failed) begin
          fail($sformatf("lane %0d block %0d word %0d edge %0d: valid %0b start %0b, expected valid 1 start %0b",
                         lane, f.index, m, now, lane_valid[lane], lane_start[lane], m == 0));
        end
        f.failed = 1;
      end
      for (int c = 0; c < f.candidates; c++) begin
        if (lane_data[lane] != f.words[c][lane][m]) begin
          match[c] = 0;
        end
      end
    end

    if (!match[0] && !match[1]) begin
      if (!f.failed) begin
        for (int lane = 0; lane < 4; lane++) begin
          int c;
          c = f.alive[0] ? 0 : 1;
          if (lane_data[lane] != f.words[c][lane][m]) begin
            fail($sformatf("lane %0d block %0d word %0d edge %0d: timing word %0d window (%0d, %0d), %s",
                           lane, f.index, m, now, f.timing[c][lane], f.window_start[c][lane], f.window_gap[c][lane],
                           describe_word(f.words[c][lane][m], lane_data[lane])));
          end
        end
      end
      f.failed = 1;
    end else begin
      f.alive[0] = match[0];
      f.alive[1] = match[1];
    end

    // Settle which reading the design took
    if (!f.resolved) begin
      if (f.alive[0] != f.alive[1]) begin
        f.resolved = 1;
        f.choice = f.alive[0] ? 0 : 1;
        if (!f.sweep) begin
          transition_old += (f.choice == 0);
          transition_new += (f.choice == 1);
        end
      end else if (m == 63) begin
        f.resolved = 1;
        f.choice = 0;
        if (f.alive[0] && f.alive[1]) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (f.error[0][lane] != f.error[1][lane]) begin
              fail($sformatf("bench sequencing: block %0d holds both readings", f.index));
            end
          end
        end
      end
    end
    if (m == 63) begin
      f.resolved = 1;
      void'(output_queue.pop_front());
    end
    process_loop_queue();
  endfunction

  // Next beat onto the FFT bus
  function automatic void drive_source();
    beat_t beat;
    // Take the front entry by index, because pop_front returned a wrong last entry here
    if (traffic.queue.size() > 0) begin
      beat = traffic.queue[0];
      traffic.queue.delete(0);
    end else begin
      beat = traffic.idle_beat();
    end
    fft_valid = beat.valid;
    fft_start = beat.start;
    fft_data = beat.data;
    driven_mark = beat.mark;
  endfunction

  always @(negedge clk) begin
    check_outputs();
    drive_source();
  end

  // Source shorthands
  function automatic void push_frame(FrameData frame, int idle_percent, int last_gap, bit mark);
    traffic.push_frame(frame, idle_percent, last_gap, mark, committed);
  endfunction

  // Frame whose last beat completes the given number of edges after the frame queued before it
  function automatic void push_aimed_frame(FrameData frame, int idle_percent, longint previous_end, int interval);
    traffic.push_frame(frame, idle_percent, 0, 0, committed, int'(previous_end + interval - edge_count - 1));
  endfunction

  function automatic void push_idle(int cycles);
    traffic.push_idle(cycles);
  endfunction

  function automatic void push_random_frame(int beats, bit with_start);
    traffic.push_random(beats, with_start);
  endfunction

  function automatic FrameData random_frame(int amplitude);
    return traffic.random_frame(amplitude);
  endfunction

  // Timing word each lane will apply to a frame queued now
  function automatic void next_timing(int idle_before, output int timing [4]);
    longint complete;
    complete = edge_count + traffic.queue.size() + idle_before + 64;
    for (int lane = 0; lane < 4; lane++) begin
      timing[lane] = pending_timing[lane].value_at(complete + 2);
    end
  endfunction

  // Waits
  task automatic wait_edges(int count);
    repeat (count) @(model_done);
  endtask

  task automatic wait_source();
    while (traffic.queue.size() > 0) begin
      @(model_done);
    end
  endtask

  task automatic wait_quiet();
    wait_source();
    while (frame_open || (output_queue.size() > 0) || (loop_queue.size() > 0) ||
           (edge_count < last_complete_edge + PENDING_DELAY + 4)) begin
      @(model_done);
    end
  endtask

  // APB master, one transfer on the bus
  task automatic bus_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int status, input bit immediate);
    int waited;
    status = 0;
    rdata = '0;
    error = 0;
    if (!immediate) begin
      @(negedge pclk);
    end
    apb_start_edge = edge_count;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    if (!presetn) begin
      status = 1;
    end else begin
      apb_penable = 1;
      apb_access_time = $realtime + PCLK_PERIOD / 2.0;
      waited = 0;
      forever begin
        @(negedge pclk);
        waited++;
        if (!presetn) begin
          status = 1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        if (waited > 60) begin
          status = 2;
          break;
        end
      end
      apb_access_cycles = waited + 1;
    end
    if (status == 0) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      apb_end_edge = edge_count;
      @(negedge pclk);
    end else begin
      apb_end_edge = edge_count;
    end
    if (status == 2) begin
      fail($sformatf("APB %s of 0x%02h: no pready after 60 cycles", write ? "write" : "read", address));
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 8'($urandom);
    apb_pwdata = $urandom;
  endtask

  // Requests to the APB master, one at a time
  task automatic apb_call(input int kind, input logic [7:0] address, input logic [31:0] wdata, input bit immediate,
                          output logic [31:0] rdata, output bit error, output int status);
    if (apb_busy) begin
      fail("bench sequencing: overlapping APB transfers");
      wait (!apb_busy);
    end
    apb_kind = kind;
    apb_address = address;
    apb_wdata = wdata;
    apb_immediate = immediate;
    apb_busy = 1;
    wait (!apb_busy);
    rdata = apb_result_data;
    error = apb_result_error;
    status = apb_result_status;
  endtask

  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int status, input bit immediate);
    apb_call(write ? 1 : 0, address, wdata, immediate, rdata, error, status);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, input bit immediate = 0);
    bit error;
    int status;
    apb_call(2, address, 32'($urandom), immediate, data, error, status);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit immediate = 0);
    logic [31:0] rdata;
    bit error;
    int status;
    apb_call(3, address, data, immediate, rdata, error, status);
  endtask

  initial begin
    apb_busy = 0;
    forever begin
      wait (apb_busy);
      case (apb_kind)
        2: serve_read(apb_address, apb_immediate, apb_result_data, apb_result_error, apb_result_status);
        3: serve_write(apb_address, apb_wdata, apb_immediate, apb_result_error, apb_result_status);
        default: bus_transfer(apb_kind == 1, apb_address, apb_wdata, apb_result_data, apb_result_error, apb_result_status, apb_immediate);
      endcase
      apb_busy = 0;
    end
  end

  // Register map
  function automatic bit mapped(logic [7:0] address);
    int offset;
    offset = {address[7:2], 2'b00};
    return (offset <= 8'h60) || ((offset >= 8'h70) && (offset <= 8'h8c));
  endfunction

  function automatic bit loop_register(logic [7:0] address);
    int offset;
    offset = {address[7:2], 2'b00};
    return ((offset >= 8'h40) && (offset <= 8'h60)) || ((offset >= 8'h70) && (offset <= 8'h7c));
  endfunction

  function automatic logic [31:0] grid_value(Config map, int lane, int half);
    logic [31:0] value;
    value = '0;
    for (int j = 0; j < 4; j++) begin
      value[8*j +: 5] = 5'(map.codes[8 * lane + 4 * half + j]);
    end
    return value;
  endfunction

  // Value software must read from a configuration register
  function automatic logic [31:0] config_value(logic [7:0] address);
    int offset;
    int lane;
    offset = {address[7:2], 2'b00};
    if (offset == 8'h00) begin
      return {16'h5452, 8'h02, 8'(reach)};
    end
    if (offset >= 8'h10 && offset <= 8'h2c) begin
      lane = (offset - 8'h10) / 8;
      return grid_value(staging, lane, ((offset - 8'h10) / 4) % 2);
    end
    if (offset >= 8'h30 && offset <= 8'h3c) begin
      lane = (offset - 8'h30) / 4;
      return {18'b0, 6'(staging.gap[lane]), 2'b0, 6'(staging.start[lane])};
    end
    if (offset >= 8'h40 && offset <= 8'h4c) begin
      return {31'b0, loop_enable[(offset - 8'h40) / 4]};
    end
    if (offset >= 8'h50 && offset <= 8'h5c) begin
      lane = (offset - 8'h50) / 4;
      return {4'b0, 12'(gain_i[lane]), 4'b0, 12'(gain_p[lane])};
    end
    if (offset == 8'h60) begin
      return {16'b0, 16'(lock_threshold)};
    end
    return '0;
  endfunction

  function automatic History register_history(logic [7:0] address);
    int offset;
    offset = {address[7:2], 2'b00};
    if (offset == 8'h08) begin
      return status_history;
    end
    if (offset == 8'h0c) begin
      return frame_error_history;
    end
    if (offset >= 8'h70 && offset <= 8'h7c) begin
      return timing_history[(offset - 8'h70) / 4];
    end
    if (offset >= 8'h80 && offset <= 8'h8c) begin
      return error_history[(offset - 8'h80) / 4];
    end
    return null;
  endfunction

  function automatic bit core_ready();
    return rst_n && !core_in_reset && (edges_since_rise >= 6);
  endfunction

  // Read a register and check it against the model
  task automatic serve_read(input logic [7:0] address, input bit immediate, output logic [31:0] data, output bit error,
                            output int status);
    History history;
    logic [31:0] expected;
    if (!core_ready() || !presetn) begin
      fail($sformatf("bench sequencing: read of 0x%02h while in reset", address));
    end
    bus_transfer(0, address, 32'($urandom), data, error, status, immediate);
    if (status != 0) begin
      return;
    end
    if ((apb_access_cycles < 4) || (apb_access_cycles > 6)) begin
      fail($sformatf("APB read of 0x%02h took %0d access cycles", address, apb_access_cycles));
    end
    if (!mapped(address)) begin
      if (!error || (data != 0)) begin
        fail($sformatf("APB read of unmapped 0x%02h: pslverr %0b data 0x%08h, expected pslverr 1 data 0", address, error, data));
      end
      return;
    end
    if (error) begin
      fail($sformatf("APB read of 0x%02h: pslverr", address));
      return;
    end
    history = register_history(address);
    if (history == null) begin
      expected = config_value(address);
      if (data != expected) begin
        fail($sformatf("APB read of 0x%02h: 0x%08h, expected 0x%08h", address, data, expected));
      end
      return;
    end
    if (!history.holds(data, apb_start_edge - 16, apb_end_edge)) begin
      fail($sformatf("APB read of 0x%02h: 0x%08h, expected 0x%08h (unknown bits 0x%08h)", address, data,
                     history.value_at(apb_end_edge), history.last_unknown()));
    end else if ((history.last_unknown() != 0) && !history.changed_between(apb_start_edge - 16, apb_end_edge)) begin
      history.add(apb_end_edge, data, 0);
    end
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  // Write a register and follow it in the model
  task automatic serve_write(input logic [7:0] address, input logic [31:0] data, input bit immediate, output bit error,
                             output int status);
    bit expected_error;
    int offset;
    logic [31:0] rdata;
    offset = {address[7:2], 2'b00};
    if (!core_ready() || !presetn) begin
      fail($sformatf("bench sequencing: write of 0x%02h while in reset", address));
    end
    expected_error = !mapped(address);
    if (offset >= 8'h30 && offset <= 8'h3c) begin
      expected_error = !window_valid(int'(data[5:0]), int'(data[13:8]));
    end
    if (loop_register(address)) begin
      if (frame_open || (edge_count < last_complete_edge + PENDING_DELAY + 2) || (traffic.queue.size() > 0)) begin
        fail($sformatf("bench sequencing: loop register 0x%02h written while the loop is busy", address));
      end
      loop_write_active = 1;
    end
    if ((offset == 8'h04) && data[0]) begin
      commit_next = staging.copy();
      commit_pending = 1;
    end

    bus_transfer(1, address, data, rdata, error, status, immediate);
    loop_write_active = 0;
    commit_pending = 0;
    if (status != 0) begin
      return;
    end
    if ((apb_access_cycles < 4) || (apb_access_cycles > 6)) begin
      fail($sformatf("APB write of 0x%02h took %0d access cycles", address, apb_access_cycles));
    end
    if (error != expected_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%02h: pslverr %0b, expected %0b", data, address, error, expected_error));
    end
    if (error) begin
      return;
    end
    apply_write(address, data);
  endtask

  // Clear of LOST by a completed STATUS write, a loss at or after the write's core edge stays set
  function automatic void clear_lost(logic [3:0] bits);
    logic [31:0] value;
    logic [31:0] unknown;
    longint write_edge;
    value = status_history.last_value();
    unknown = status_history.last_unknown();
    write_edge = (status_access_offset >= 0) ? apb_access_edge + status_access_offset : -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!bits[lane]) begin
        continue;
      end
      if (write_edge >= 0) begin
        if (lost_set_edge[lane] < write_edge) begin
          value[4 + lane] = 1'b0;
          unknown[4 + lane] = 1'b0;
        end
      end else if (lost_set_edge[lane] >= apb_start_edge) begin
        unknown[4 + lane] = 1'b1;
      end else begin
        value[4 + lane] = 1'b0;
        unknown[4 + lane] = 1'b0;
      end
    end
    if ((value != status_history.last_value()) || (unknown != status_history.last_unknown())) begin
      status_history.add(edge_count, value, unknown);
    end
  endfunction

  // Model effect of a completed write
  function automatic void apply_write(logic [7:0] address, logic [31:0] data);
    int offset;
    int lane;
    int count;
    logic [31:0] value;
    logic [31:0] unknown;
    offset = {address[7:2], 2'b00};
    if ((offset == 8'h04) && data[0]) begin
      committed = staging.copy();
    end
    if (offset == 8'h08) begin
      clear_lost(data[7:4]);
    end
    if (offset == 8'h0c) begin
      value = frame_error_history.last_value();
      unknown = frame_error_history.last_unknown();
      for (int b = 0; b < 16; b++) begin
        if (data[b]) begin
          if (flag_set_edge[b] >= apb_start_edge - 8) begin
            unknown[b] = 1'b1;
          end else begin
            value[b] = 1'b0;
            unknown[b] = 1'b0;
          end
        end
      end
      frame_error_history.add(edge_count, value & 32'h7777, unknown & 32'h7777);
    end
    if (offset >= 8'h10 && offset <= 8'h2c) begin
      lane = (offset - 8'h10) / 8;
      for (int j = 0; j < 4; j++) begin
        staging.codes[8 * lane + 4 * (((offset - 8'h10) / 4) % 2) + j] = int'(data[8*j +: 5]);
      end
    end
    if (offset >= 8'h30 && offset <= 8'h3c) begin
      lane = (offset - 8'h30) / 4;
      staging.start[lane] = int'(data[5:0]);
      staging.gap[lane] = int'(data[13:8]);
    end
    if (offset >= 8'h40 && offset <= 8'h4c) begin
      lane = (offset - 8'h40) / 4;
      loop_enable[lane] = data[0];
      if (!data[0]) begin
        loop_state[lane].count = 0;
        value = status_history.last_value();
        value[lane] = 1'b0;
        if (value != status_history.last_value()) begin
          status_history.add(edge_count, value, status_history.last_unknown());
        end
      end
    end
    if (offset >= 8'h50 && offset <= 8'h5c) begin
      lane = (offset - 8'h50) / 4;
      gain_p[lane] = int'(data[11:0]);
      gain_i[lane] = int'(data[27:16]);
    end
    if (offset == 8'h60) begin
      lock_threshold = int'(data[15:0]);
    end
    if (offset >= 8'h70 && offset <= 8'h7c) begin
      lane = (offset - 8'h70) / 4;
      // Keep the lock count, which a TIMING write leaves alone
      count = loop_state[lane].count;
      loop_state[lane] = loop_step(loop_state[lane], 0, 0, 0, 0, 1, int'(data[15:0]), 0);
      loop_state[lane].count = count;
      timing_history[lane].add(edge_count, {16'b0, data[15:0]}, 0);
      pending_timing[lane].add(edge_count, 32'(signed16(int'(data[15:0]))), 0);
    end
  endfunction

  // Grid map and windows into staging, then commit
  task automatic write_config(Config map, bit commit);
    for (int lane = 0; lane < 4; lane++) begin
      write_register(8'h10 + 8 * lane, grid_value(map, lane, 0));
      write_register(8'h14 + 8 * lane, grid_value(map, lane, 1));
      write_register(8'h30 + 4 * lane, {18'b0, 6'(map.gap[lane]), 2'b0, 6'(map.start[lane])});
    end
    if (commit) begin
      write_register(8'h04, 32'h1);
    end
  endtask

  task automatic set_loops(bit enable, int kp, int ki);
    for (int lane = 0; lane < 4; lane++) begin
      write_register(8'h50 + 4 * lane, {4'b0, 12'(ki), 4'b0, 12'(kp)});
      write_register(8'h40 + 4 * lane, {31'b0, enable});
    end
  endtask

  task automatic set_timing(int timing [4]);
    for (int lane = 0; lane < 4; lane++) begin
      write_register(8'h70 + 4 * lane, 32'(timing[lane] & 16'hffff));
    end
  endtask

  // Every register against the model
  task automatic check_all_registers();
    logic [31:0] data;
    for (int offset = 0; offset <= 8'h8c; offset += 4) begin
      if (mapped(8'(offset)) && (offset != 8'h04)) begin
        read_register(8'(offset), data);
      end
    end
    read_register(8'h04, data);
    if (data != 0) begin
      fail($sformatf("CTRL read 0x%08h, expected 0", data));
    end
  endtask

  // Reset pulses, asserted away from the clock edges
  task automatic pulse_core_reset(int cycles, bit frame_after, bit access_after);
    FrameData frame;
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    repeat (cycles - 1) begin
      @(model_done);
    end
    @(model_done);
    if (frame_after) begin
      traffic.queue.delete();
      frame = random_frame(400);
      push_frame(frame, 0, 0, 0);
    end
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
    if (access_after) begin
      first_access_after_reset();
    end
  endtask

  task automatic pulse_apb_reset(int cycles, bit access_after, bit frame_after = 0);
    real offset;
    offset = PCLK_PERIOD * (0.1 + 0.3 * real'($urandom % 1000) / 1000.0);
    @(negedge pclk);
    #(offset);
    presetn = 0;
    repeat (cycles) begin
      @(posedge pclk);
    end
    @(negedge pclk);
    #(offset);
    if (frame_after) begin
      traffic.queue.delete();
      push_frame(random_frame(400), 0, 0, 0);
    end
    presetn = 1;
    if (access_after) begin
      first_access_after_reset();
    end
  endtask

  // Write and read back in the first APB cycle after a reset ends
  task automatic first_access_after_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int status;
    value = $urandom & 32'h1f1f_1f1f;
    apb_transfer(1, 8'h2c, value, rdata, error, status, 1);
    if ((status != 0) || error) begin
      fail($sformatf("APB write in the first cycle after reset: status %0d pslverr %0b", status, error));
    end else begin
      apply_write(8'h2c, value);
    end
    apb_transfer(0, 8'h2c, 32'h0, rdata, error, status, 0);
    if ((status != 0) || error || (rdata != value)) begin
      fail($sformatf("APB read after the first access: status %0d pslverr %0b data 0x%08h, expected 0x%08h", status, error, rdata, value));
    end
  endtask

  // Both resets from time zero
  task automatic initial_reset(int core_cycles, int apb_cycles);
    fork
      begin
        repeat (core_cycles) begin
          @(posedge clk);
        end
        @(negedge clk);
        #(clk_period * 0.3);
        rst_n = 1;
      end
      begin
        repeat (apb_cycles) begin
          @(posedge pclk);
        end
        @(negedge pclk);
        #(PCLK_PERIOD * 0.2);
        presetn = 1;
      end
    join
    wait_edges(8);
    repeat (3) begin
      @(posedge pclk);
    end
  endtask

  task automatic read_reach();
    logic [31:0] data;
    bit error;
    int status;
    apb_transfer(0, 8'h00, 32'h0, data, error, status, 0);
    if ((status != 0) || error || (data[31:8] != 24'h545202)) begin
      fail($sformatf("ID read 0x%08h pslverr %0b", data, error));
    end
    reach = int'(data[7:0]);
    traffic.reach = reach;
    if ((reach < 24) || (reach > 32) || (reach % 2 != 0)) begin
      fail($sformatf("SELECT_REACH %0d is outside the even values 24 to 32", reach));
      reach = 32;
      traffic.reach = reach;
    end
    staging = new(reach);
    committed = new(reach);
    commit_next = new(reach);
    note($sformatf("SELECT_REACH %0d", reach));
  endtask

  // Keep the bus busy with back-to-back frames from a builder

  function automatic int mean_magnitude(int lane, int first, int count);
    longint total;
    int value;
    total = 0;
    for (int i = first; i < first + count; i++) begin
      value = error_trace[lane][i];
      total += (value < 0) ? -value : value;
    end
    return int'(total / count);
  endfunction

  function automatic void clear_traces();
    for (int lane = 0; lane < 4; lane++) begin
      error_trace[lane].delete();
      timing_trace[lane].delete();
    end
  endfunction

  // Run workload
  task automatic test_workload();
    FrameData frame;
    real bin_rate;
    int first;
    int last;
    int g_min;
    int includes;
    int uses;
    string verdict;
    int timing [4];
    int polarity [4];
    int start [4];
    int gap [4];

    note("workload: back-to-back frames on every lane with the loops running");
    set_loops(1, 64, 4);
    for (int n = 0; n < 24; n++) begin
      wait_source();
      push_frame(random_frame(512), 0, 0, 0);
    end
    wait_quiet();
    if (start_edges.size() < 20) begin
      fail($sformatf("workload: only %0d blocks left lane 0", start_edges.size()));
    end else begin
      first = 3;
      last = start_edges.size() - 2;
      bin_rate = 8.0 * real'(start_counts[last] - start_counts[first]) / real'(start_edges[last] - start_edges[first]);
      note($sformatf("workload: %0d words over %0d cycles from block %0d to %0d",
                     start_counts[last] - start_counts[first], start_edges[last] - start_edges[first], first, last));
      $display("FIGURE bins_per_cycle %0.2f", bin_rate);
      if (bin_rate < 32.0) begin
        fail($sformatf("workload: %0.2f bins per cycle, expected 32", bin_rate));
      end
    end

    // Gap sweep for the loop latency
    note("workload: loop latency sweep");
    for (int lane = 0; lane < 4; lane++) begin
      polarity[lane] = (lane % 2 == 0) ? 1 : -1;
      start[lane] = 0;
      gap[lane] = 56;
    end
    g_min = -1;
    for (int g = 0; g <= 20; g++) begin
      wait_quiet();
      next_timing(0, timing);
      push_frame(traffic.quadrature_frame(timing, polarity, 500, start, gap), 0, 0, 0);
      push_frame(random_frame(400), 0, g, 1);
      sweep_done = 0;
      wait_quiet();
      if (sweep_done != 1) begin
        fail($sformatf("workload: sweep block at G = %0d was not seen", g));
        continue;
      end
      includes = sweep_rule_includes;
      uses = (sweep_choice == 0) ? includes : !includes;
      verdict = uses ? "uses" : "does not use";
      note($sformatf("workload: G = %0d, second block %s the update", g, verdict));
      if (uses != (g >= 14)) begin
        fail($sformatf("workload: at G = %0d the second block %s the update, against the timing word rule", g, verdict));
      end
      if (uses && (g_min < 0)) begin
        g_min = g;
      end
    end
    if (g_min < 0) begin
      fail("workload: no gap up to 20 let the second block use the update");
    end else begin
      $display("FIGURE loop_latency_cycles %0d", g_min - 2);
    end
  endtask

  // Run loop
  task automatic test_loop();
    Config map;
    real tau [4];
    int start [4];
    int gap [4];
    int offsets [4];
    int timing [4];
    int early;
    int late;
    logic [31:0] data;
    int timing_start [4];
    int after;
    int lag;
    bit crossed;

    note("loop: closed loop from a timing offset");
    map = new(reach);
    for (int lane = 0; lane < 4; lane++) begin
      map.start[lane] = 10;
      map.gap[lane] = 8;
      start[lane] = 10;
      gap[lane] = 8;
    end
    write_config(map, 1);
    set_loops(1, 64, 4);
    offsets[0] = 150;
    offsets[1] = -170;
    offsets[2] = 90;
    offsets[3] = -60;
    for (int lane = 0; lane < 4; lane++) begin
      tau[lane] = real'(offsets[lane]) / 65536.0;
    end
    clear_traces();
    for (int n = 0; n < 36; n++) begin
      wait_source();
      push_frame(traffic.slope_frame(tau, 300, start, gap), 0, 0, 0);
      if (n == 20) begin
        fork
          check_register(8'h08);
        join_none
      end
    end
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      early = mean_magnitude(lane, 0, 3);
      late = mean_magnitude(lane, error_trace[lane].size() - 8, 8);
      note($sformatf("loop: lane %0d mean |e| %0d over the first blocks, %0d over the last 8, timing word %0d for an offset of %0d",
                     lane, early, late, timing_trace[lane][timing_trace[lane].size() - 1], offsets[lane]));
      if (late * 4 > early) begin
        fail($sformatf("loop: lane %0d error did not fall (%0d to %0d)", lane, early, late));
      end
      for (int i = error_trace[lane].size() - 8; i < error_trace[lane].size(); i++) begin
        if ((error_trace[lane][i] > lock_threshold) || (error_trace[lane][i] < -lock_threshold)) begin
          fail($sformatf("loop: lane %0d error %0d at block %0d is above the lock threshold", lane, error_trace[lane][i], i));
        end
      end
    end
    read_register(8'h08, data);
    if (data[3:0] != 4'hf) begin
      fail($sformatf("loop: STATUS 0x%08h, expected every lane locked", data));
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h70 + 4 * lane);
      check_register(8'h80 + 4 * lane);
    end

    // Timing word across the wrap at half a turn per bin
    note("loop: tracking across the wrap at +0.5 turn per bin");
    set_loops(1, 64, 64);
    for (int lane = 0; lane < 4; lane++) begin
      timing[lane] = (lane < 2) ? 32704 : -32704;
      timing_start[lane] = timing[lane];
    end
    set_timing(timing);
    clear_traces();
    for (int lane = 0; lane < 4; lane++) begin
      accumulator_wraps[lane] = 0;
    end
    for (int n = 0; n < 48; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offsets[lane] = (lane < 2) ? (32704 + 24 + 6 * n) : (-32704 - 24 - 6 * n);
        tau[lane] = real'(offsets[lane]) / 65536.0;
      end
      wait_source();
      push_frame(traffic.slope_frame(tau, 350, start, gap), 0, 0, 0);
    end
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      after = timing_trace[lane][timing_trace[lane].size() - 1];
      crossed = (lane < 2) ? (after < 0) : (after > 0);
      lag = signed16(offsets[lane] - after);
      note($sformatf("loop: lane %0d timing word from %0d to %0d, input slope %0d, lag %0d", lane, timing_start[lane], after, signed16(offsets[lane]), lag));
      if (!crossed) begin
        fail($sformatf("loop: lane %0d timing word did not follow the slope across the wrap", lane));
      end
      if ((lag > 64) || (lag < -64)) begin
        fail($sformatf("loop: lane %0d lags the slope by %0d", lane, lag));
      end
      for (int i = 0; i < error_trace[lane].size(); i++) begin
        if ((error_trace[lane][i] >= 16384) || (error_trace[lane][i] <= -16384)) begin
          fail($sformatf("loop: lane %0d error %0d at block %0d while tracking", lane, error_trace[lane][i], i));
        end
      end
      if ((integrator_saturations[lane] != 0) || (output_saturations[lane] != 0)) begin
        fail($sformatf("loop: lane %0d saturated while tracking", lane));
      end
      if (accumulator_wraps[lane] == 0) begin
        fail($sformatf("loop: lane %0d accumulator never wrapped", lane));
      end
      check_register(8'h70 + 4 * lane);
    end
    test_lock_detector();
  endtask

  // One block, then STATUS against the expected lock bits
  task automatic lock_step(logic [3:0] expected, string label);
    logic [31:0] data;
    push_frame(random_frame(300), 0, 0, 0);
    wait_quiet();
    read_register(8'h08, data);
    if (data[3:0] != expected) begin
      fail($sformatf("loop: STATUS 0x%0h %s, expected 0x%0h", data[3:0], label, expected));
    end
  endtask

  // Lock count with every error inside or outside the threshold
  task automatic test_lock_detector();
    note("loop: lock detector count, saturation, threshold and disable");
    set_loops(1, 0, 0);
    write_register(8'h60, 32'h0000_ffff);
    for (int n = 1; n <= 18; n++) begin
      lock_step((n >= 8) ? 4'hf : 4'h0, $sformatf("after %0d errors within the threshold", n));
    end
    write_register(8'h60, 32'h0);
    lock_step(4'h0, "after an error above a zero threshold");
    write_register(8'h60, 32'h0000_ffff);
    for (int n = 1; n <= 8; n++) begin
      lock_step((n >= 8) ? 4'hf : 4'h0, $sformatf("after %0d errors within the threshold again", n));
    end
    write_register(8'h40, 32'h0);
    write_register(8'h44, 32'h0);
    check_register(8'h08);
    lock_step(4'hc, "with lanes 0 and 1 disabled");
    write_register(8'h40, 32'h1);
    write_register(8'h44, 32'h1);
    for (int n = 1; n <= 8; n++) begin
      lock_step((n >= 8) ? 4'hf : 4'hc, $sformatf("after %0d errors once lanes 0 and 1 are enabled again", n));
    end
    write_register(8'h60, 32'h0000_0100);
  endtask

  // Run timing
  task automatic test_timing();
    int timing [4];
    real tau [4];
    int start [4];
    int gap [4];
    longint previous_end;

    note("timing: a zero timing word passes every bin unchanged");
    traffic.idle_noise = 1;
    unchanged_blocks = 0;
    for (int n = 0; n < 3; n++) begin
      wait_source();
      push_frame(random_frame(512), 10, rand_range(0, 20), 0);
    end
    wait_source();
    push_frame(traffic.corner_frame(), 0, 0, 0);
    wait_quiet();
    note($sformatf("timing: %0d lane blocks passed unchanged", unchanged_blocks));
    if (unchanged_blocks != 16) begin
      fail($sformatf("timing: %0d of 16 lane blocks had a zero timing word", unchanged_blocks));
    end

    note("timing: fixed timing words written by software");
    timing[0] = 16'h1234;
    timing[1] = -8192;
    timing[2] = 32767;
    timing[3] = -32768;
    set_timing(timing);
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h70 + 4 * lane);
    end
    for (int n = 0; n < 3; n++) begin
      wait_source();
      push_frame(random_frame(512), 5, 0, 0);
    end
    wait_quiet();

    note("timing: gapped traffic with the loops running");
    for (int lane = 0; lane < 4; lane++) begin
      timing[lane] = 0;
      start[lane] = 0;
      gap[lane] = 56;
      tau[lane] = real'(rand_range(-30, 30)) / 65536.0;
    end
    set_timing(timing);
    set_loops(1, 1024, 64);
    rule_near[0] = 0;
    rule_near[1] = 0;
    for (int n = 0; n < 36; n++) begin
      wait_source();
      if (n % 3 == 0) begin
        push_idle(rand_range(0, 24));
      end

      // Aim three frames at each side of the timing word rule, draw the rest
      if (n % 12 == 7) begin
        push_aimed_frame(traffic.slope_frame(tau, 250, start, gap), 0, previous_end, rand_range(76, 77));
      end else if (n % 12 == 11) begin
        push_aimed_frame(traffic.slope_frame(tau, 250, start, gap), 0, previous_end, rand_range(78, 80));
      end else begin
        push_frame(traffic.slope_frame(tau, 250, start, gap), (n % 4 == 1) ? 3 : 0, (n % 2 == 1) ? rand_range(10, 17) : 0, 0);
      end
      previous_end = edge_count + traffic.queue.size();
    end
    wait_quiet();
    note($sformatf("timing: %0d blocks started 76 or 77 cycles after the previous, %0d started 78 to 80 after",
                   rule_near[0], rule_near[1]));
    if ((rule_near[0] == 0) || (rule_near[1] == 0)) begin
      fail("timing: gaps did not reach both sides of the timing word rule");
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h70 + 4 * lane);
      check_register(8'h80 + 4 * lane);
    end
    check_register(8'h08);
    traffic.idle_noise = 0;
  endtask

  // Run grid
  task automatic check_register_map();
    logic [7:0] unmapped [6];

    note("grid: register reset values and map");
    check_all_registers();
    unmapped[0] = 8'h64;
    unmapped[1] = 8'h68;
    unmapped[2] = 8'h6c;
    unmapped[3] = 8'h90;
    unmapped[4] = 8'hc4;
    unmapped[5] = 8'hfc;
    for (int i = 0; i < 6; i++) begin
      check_register(unmapped[i]);
      write_register(unmapped[i], 32'hffff_ffff);
    end

    // Read-only registers ignore writes
    write_register(8'h00, 32'h0);
    write_register(8'h08, 32'hffff_ffff);
    write_register(8'h80, 32'h1234_5678);
    check_register(8'h00);
    check_register(8'h08);
    check_register(8'h80);

    // Unlisted bits read 0
    write_register(8'h10, 32'hffff_ffff);
    write_register(8'h34, 32'hffff_c105);
    write_register(8'h44, 32'hffff_ffff);
    write_register(8'h54, 32'hffff_ffff);
    write_register(8'h60, 32'hffff_ffff);
    write_register(8'h74, 32'hffff_8001);
    check_register(8'h10);
    check_register(8'h34);
    check_register(8'h44);
    check_register(8'h54);
    check_register(8'h60);
    check_register(8'h74);

    // Address bits 1 and 0 are ignored
    write_register(8'h63, 32'h0000_0155);
    check_register(8'h61);
    check_register(8'h36);

    // Restore defaults of the loop registers
    write_register(8'h44, 32'h0);
    write_register(8'h54, 32'h0004_0040);
    write_register(8'h60, 32'h0000_0100);
    write_register(8'h74, 32'h0);
    write_register(8'h10, 32'h0);
  endtask

  task automatic run_map(Config map, string label, int frames);
    note($sformatf("grid: %s", label));
    write_config(map, 1);
    for (int n = 0; n < frames; n++) begin
      wait_source();
      push_frame(random_frame(450), 0, 0, 0);
    end
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h80 + 4 * lane);
    end
  endtask

  // One frame for each code, every output on the same code
  task automatic sweep_codes();
    Config map;

    map = new(reach);
    for (int code = 0; code < 32; code++) begin
      if (code < reach) begin
        note($sformatf("grid: sweep, every output on code %0d", code));
      end else begin
        note($sformatf("grid: sweep, every output on code %0d, beyond reach", code));
      end
      for (int o = 0; o < 32; o++) begin
        map.codes[o] = code;
      end
      for (int lane = 0; lane < 4; lane++) begin
        write_register(8'h10 + 8 * lane, grid_value(map, lane, 0));
        write_register(8'h14 + 8 * lane, grid_value(map, lane, 1));
      end

      // Commit once the previous frame has left the bus
      wait_source();
      write_register(8'h04, 32'h1);
      push_frame(traffic.toggle_frame(), 0, 0, 0);
    end
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h80 + 4 * lane);
    end
  endtask

  task automatic test_grid();
    Config map;
    int windows [6][2];

    check_register_map();

    // Select codes at the ends of the reach and beyond it
    map = new(reach);
    for (int o = 0; o < 32; o++) begin
      map.codes[o] = 0;
    end
    run_map(map, "every code 0", 2);
    for (int o = 0; o < 32; o++) begin
      map.codes[o] = reach - 1;
    end
    run_map(map, $sformatf("every code %0d, the last within reach", reach - 1), 2);
    if (reach == 32) begin
      note("grid: SELECT_REACH is 32, so no code is beyond reach; code 31 is tested as the highest");
    end else begin
      for (int o = 0; o < 32; o++) begin
        map.codes[o] = (o % 2 == 0) ? reach + (o / 2) % (32 - reach) : reach / 2;
      end
      run_map(map, $sformatf("codes %0d to 31 beyond reach give zero bins", reach), 2);
      for (int o = 0; o < 32; o++) begin
        map.codes[o] = 31;
      end
      run_map(map, "every code 31", 1);
    end
    for (int o = 0; o < 32; o++) begin
      map.codes[o] = (reach / 2 + 8 * ((o / 8 + 1) % 4) + 32) % 32;
      if (map.codes[o] >= reach) begin
        map.codes[o] = reach / 2;
      end
    end
    run_map(map, "lanes rotated by one", 2);
    for (int o = 0; o < 32; o++) begin
      map.codes[o] = rand_range(0, 31);
    end
    run_map(map, "random codes", 2);
    sweep_codes();

    // Band-edge windows at their limits
    windows[0][0] = 0;
    windows[0][1] = 56;
    windows[1][0] = 55;
    windows[1][1] = 1;
    windows[2][0] = 0;
    windows[2][1] = 1;
    windows[3][0] = 28;
    windows[3][1] = 28;
    windows[4][0] = 1;
    windows[4][1] = 55;
    windows[5][0] = 40;
    windows[5][1] = 16;
    map = new(reach);
    for (int i = 0; i < 6; i += 4) begin
      for (int lane = 0; lane < 4; lane++) begin
        map.start[lane] = windows[(i + lane) % 6][0];
        map.gap[lane] = windows[(i + lane) % 6][1];
      end
      run_map(map, $sformatf("band-edge windows %0d to %0d", i, i + 3), 2);
    end
    note("grid: invalid windows are refused");
    write_register(8'h30, {18'b0, 6'd0, 2'b0, 6'd10});
    write_register(8'h34, {18'b0, 6'd56, 2'b0, 6'd1});
    write_register(8'h38, {18'b0, 6'd1, 2'b0, 6'd56});
    write_register(8'h3c, {18'b0, 6'd63, 2'b0, 6'd63});
    write_register(8'h30, {18'b0, 6'd57, 2'b0, 6'd0});
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h30 + 4 * lane);
    end
    write_register(8'h04, 32'h1);
    for (int n = 0; n < 2; n++) begin
      wait_source();
      push_frame(random_frame(450), 0, 0, 0);
    end
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h80 + 4 * lane);
    end
  endtask

  // Run frames
  task automatic test_frames();
    Config map;
    logic [31:0] data;
    int outcome [2];

    note("frames: beats before the first start");
    push_random_frame(10, 0);
    wait_quiet();
    check_register(8'h0c);
    write_register(8'h0c, 32'h4444);
    check_register(8'h0c);

    note("frames: a complete frame, then beats past its end");
    push_frame(random_frame(400), 0, 0, 0);
    push_random_frame(5, 0);
    wait_quiet();
    check_register(8'h0c);
    write_register(8'h0c, 32'h0);
    check_register(8'h0c);
    write_register(8'h0c, 32'h0002);
    check_register(8'h0c);
    write_register(8'h0c, 32'hffff_dddd);
    check_register(8'h0c);

    note("frames: a frame cut short by a new start");
    push_random_frame(30, 1);
    push_idle(7);
    push_frame(random_frame(400), 0, 0, 0);
    wait_quiet();
    check_register(8'h0c);
    write_register(8'h0c, 32'h1111);

    note("frames: a cutting frame keeps the map of the frame it cut");
    map = new(reach);
    for (int o = 0; o < 32; o++) begin
      map.codes[o] = rand_range(0, reach - 1);
    end
    write_config(map, 0);
    push_random_frame(12, 1);
    push_idle(400);
    write_register(8'h04, 32'h1);
    traffic.queue.delete();
    push_random_frame(64, 1);
    push_idle(3);
    push_random_frame(64, 1);
    wait_quiet();
    check_register(8'h0c);
    write_register(8'h0c, 32'h1111);
    check_register(8'h0c);

    note("frames: early, long and cut flags together, cleared one at a time");
    pulse_core_reset(20, 0, 0);
    wait_edges(8);
    push_random_frame(3, 0);
    push_random_frame(20, 1);
    push_random_frame(64, 1);
    push_random_frame(2, 0);
    wait_quiet();
    check_register(8'h0c);
    write_register(8'h0c, 32'h0004);
    check_register(8'h0c);
    write_register(8'h0c, 32'h0100);
    check_register(8'h0c);
    write_register(8'h0c, 32'h7777);
    check_register(8'h0c);

    // A long beat swept across the clearing write
    note("frames: a flag set during its clearing write");
    outcome[0] = 0;
    outcome[1] = 0;
    push_random_frame(1, 0);
    wait_quiet();
    for (int d = -12; d <= 96; d += 4) begin
      if (d < 0) begin
        push_random_frame(1, 0);
        wait_edges(-d);
      end
      fork
        write_register(8'h0c, 32'h2222);
        begin
          @(negedge pclk);
          if (d >= 0) begin
            wait_edges(d + 1);
            push_random_frame(1, 0);
          end
        end
      join
      wait_edges(12);
      read_register(8'h0c, data);
      outcome[data[1]]++;
      if (!data[1]) begin
        push_random_frame(1, 0);
        wait_edges(12);
      end
    end
    note($sformatf("frames: the flag was cleared %0d times and stayed set %0d times", outcome[0], outcome[1]));
    if ((outcome[0] == 0) || (outcome[1] == 0)) begin
      fail("frames: the sweep did not reach both outcomes");
    end
  endtask

  // Run saturation
  task automatic test_saturation();
    FrameData frame;
    int timing [4];
    int polarity [4];
    int start [4];
    int gap [4];
    int blocks;

    note("saturation: rotator");
    rotator_saturations = 0;
    for (int lane = 0; lane < 4; lane++) begin
      timing[lane] = 16'h2000 * (lane + 1);
    end
    set_timing(timing);
    for (int n = 0; n < 2; n++) begin
      wait_source();
      push_frame(traffic.corner_frame(), 0, 0, 0);
    end
    wait_quiet();
    note($sformatf("saturation: %0d rotated bins saturated", rotator_saturations));
    if (rotator_saturations == 0) begin
      fail("saturation: no rotator output saturated");
    end

    note("saturation: band-edge error at both limits");
    band_edge_saturations = 0;
    for (int lane = 0; lane < 4; lane++) begin
      timing[lane] = 0;
      polarity[lane] = (lane % 2 == 0) ? 1 : -1;
      start[lane] = 0;
      gap[lane] = 56;
    end
    set_timing(timing);
    frame = random_frame(200);
    for (int lane = 0; lane < 4; lane++) begin
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < 8; s++) begin
          frame.words[lane][w][20*s +: 20] = make_bin(-512, 511);
          frame.words[lane][w + 56][20*s +: 20] = (polarity[lane] > 0) ? make_bin(511, 511) : make_bin(-512, -512);
        end
      end
    end
    push_frame(frame, 0, 0, 0);
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h80 + 4 * lane);
    end
    note($sformatf("saturation: %0d band-edge errors saturated", band_edge_saturations));
    if (band_edge_saturations < 4) begin
      fail("saturation: the band-edge error did not saturate in every lane");
    end

    note("saturation: integrator, filter output and accumulator wrap");
    set_loops(1, 4095, 4095);
    for (int lane = 0; lane < 4; lane++) begin
      integrator_saturations[lane] = 0;
      output_saturations[lane] = 0;
      accumulator_wraps[lane] = 0;
      polarity[lane] = (lane < 2) ? 1 : -1;
      start[lane] = 0;
      gap[lane] = 56;
    end
    blocks = 0;
    while (blocks < 300) begin
      wait_source();
      next_timing(0, timing);
      push_frame(traffic.quadrature_frame(timing, polarity, 511, start, gap), 0, 0, 0);
      blocks++;
      if ((blocks > 270) && (integrator_saturations[0] > 4) && (integrator_saturations[3] > 4)) begin
        break;
      end
    end
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("saturation: lane %0d integrator saturated %0d times, filter output %0d times, accumulator wrapped %0d times",
                     lane, integrator_saturations[lane], output_saturations[lane], accumulator_wraps[lane]));
      if ((integrator_saturations[lane] == 0) || (output_saturations[lane] == 0) || (accumulator_wraps[lane] == 0)) begin
        fail($sformatf("saturation: lane %0d loop filter did not saturate and wrap", lane));
      end
      check_register(8'h70 + 4 * lane);
      check_register(8'h80 + 4 * lane);
    end
    check_register(8'h08);
  endtask

  // Run commit

  task automatic test_commit();
    Config map;
    bit stop;

    note("commit: staging writes and commits during back-to-back frames");
    set_loops(1, 256, 16);
    stop = 0;
    transition_old = 0;
    transition_new = 0;
    fork
      begin
        while (!stop) begin
          wait_source();
          push_random_frame(64, 1);
        end
      end
      begin
        for (int round = 0; round < 8; round++) begin
          map = new(reach);
          for (int o = 0; o < 32; o++) begin
            map.codes[o] = rand_range(0, 31);
          end
          for (int lane = 0; lane < 4; lane++) begin
            map.gap[lane] = rand_range(1, 56);
            map.start[lane] = rand_range(0, 56 - map.gap[lane]);
          end
          if (round == 3) begin
            map = staging.copy();
          end
          wait_edges(rand_range(20, 200));
          write_config(map, 0);
          wait_edges(rand_range(0, 120));
          write_register(8'h04, 32'h1);
          note($sformatf("commit: round %0d committed", round));
        end
        wait_edges(300);
        stop = 1;
      end
    join
    wait_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      check_register(8'h70 + 4 * lane);
      check_register(8'h80 + 4 * lane);
    end
    note($sformatf("commit: %0d frames started during a commit, %0d took the old state and %0d the new",
                   transition_old + transition_new, transition_old, transition_new));
  endtask

  // Run reset_traffic
  task automatic background_frames();
    while (!background_stop) begin
      wait_source();
      if (background_stop) begin
        break;
      end
      push_frame(random_frame(400), 2, rand_range(0, 4), 0);
    end
  endtask

  task automatic test_reset_traffic();
    logic [31:0] rdata;
    bit error;
    int status;
    Config map;

    note("reset_traffic: core reset in mid-frame, then a frame and an access in the first cycle after it");
    set_loops(1, 128, 8);
    background_stop = 0;
    fork
      background_frames();
    join_none
    wait_edges(200);
    while (!frame_open || (frame_beats < 20)) begin
      @(model_done);
    end
    background_stop = 1;
    pulse_core_reset(rand_range(16, 40), 1, 1);
    wait_quiet();
    check_register(8'h0c);
    write_register(8'h0c, 32'h7777);
    check_all_registers();

    note("reset_traffic: core reset during block output");
    set_loops(1, 128, 8);
    push_frame(random_frame(400), 0, 0, 0);
    push_frame(random_frame(400), 0, 0, 0);
    wait_source();
    wait_edges(30);
    pulse_core_reset(16, 0, 0);
    wait_edges(20);
    push_frame(random_frame(400), 0, 0, 0);
    wait_quiet();
    check_all_registers();

    note("reset_traffic: APB accesses while the core is in reset");
    fork
      begin
        @(negedge clk);
        #(clk_period * 0.3);
        rst_n = 0;
        wait_edges(400);
        @(negedge clk);
        #(clk_period * 0.3);
        rst_n = 1;
      end
      begin
        wait_edges(20);
        apb_transfer(1, 8'h60, 32'h1234, rdata, error, status, 0);
        if (!error || (status != 0)) begin
          fail($sformatf("reset_traffic: write during core reset: status %0d pslverr %0b", status, error));
        end
        apb_transfer(0, 8'h60, 32'h0, rdata, error, status, 0);
        if (!error || (status != 0) || (rdata != 0)) begin
          fail($sformatf("reset_traffic: read during core reset: status %0d pslverr %0b data 0x%08h", status, error, rdata));
        end
        apb_transfer(0, 8'h00, 32'h0, rdata, error, status, 0);
        if (!error || (rdata != 0)) begin
          fail($sformatf("reset_traffic: ID read during core reset: pslverr %0b data 0x%08h", error, rdata));
        end
      end
    join
    wait_edges(8);
    check_register(8'h60);

    note("reset_traffic: APB reset alone during traffic");
    map = new(reach);
    for (int o = 0; o < 32; o++) begin
      map.codes[o] = rand_range(0, reach - 1);
    end
    write_config(map, 1);
    set_loops(1, 512, 32);
    write_register(8'h60, 32'h0000_0321);
    background_stop = 0;
    fork
      background_frames();
    join_none
    wait_edges(150);
    fork
      begin
        apb_transfer(1, 8'h3c, 32'h0000_0a05, rdata, error, status, 0);
        if (status != 1) begin
          fail($sformatf("reset_traffic: write across the APB reset ended with status %0d", status));
        end
      end
      begin
        repeat (3) begin
          @(posedge pclk);
        end
        pulse_apb_reset(rand_range(4, 8), 1);
      end
    join
    background_stop = 1;
    wait_quiet();
    resolve_window_write(3, 5, 10);
    check_all_registers();
    note("reset_traffic: APB reset alone at its minimum length, then a frame and an access in the first cycle after it");
    pulse_apb_reset(4, 1, 1);
    wait_quiet();
    check_all_registers();
  endtask

  // Accept a write cut by the APB reset as done or not done
  task automatic resolve_window_write(int lane, int start, int gap);
    logic [31:0] data;
    bit error;
    int status;
    apb_transfer(0, 8'h30 + 4 * lane, 32'h0, data, error, status, 0);
    if (error || (status != 0)) begin
      fail("reset_traffic: read after the cut write failed");
      return;
    end
    if ((data[5:0] == 6'(start)) && (data[13:8] == 6'(gap))) begin
      staging.start[lane] = start;
      staging.gap[lane] = gap;
      note("reset_traffic: the cut write took effect");
    end else begin
      note("reset_traffic: the cut write had no effect");
    end
  endtask

  // Run reset_min
  task automatic chaos(int cycles);
    logic [31:0] rdata;
    bit error;
    int status;
    bit stop;
    logic [7:0] address;
    note("reset_min: random traffic and register writes, outputs not judged");
    judge = 0;
    stop = 0;
    fork
      begin
        while (!stop) begin
          wait_source();
          case (rand_range(0, 5))
            0: push_random_frame(rand_range(1, 70), rand_range(0, 1));
            1: push_idle(rand_range(1, 30));
            default: push_frame(random_frame(512), rand_range(0, 20), rand_range(0, 20), 0);
          endcase
        end
      end
      begin
        while (!stop) begin
          address = 8'(4 * rand_range(0, 35));
          apb_transfer(rand_range(0, 3) != 0, address, (address == 8'h04) ? 32'h1 : $urandom, rdata, error, status, 0);
        end
      end
      begin
        wait_edges(cycles);
        stop = 1;
      end
    join
  endtask

  task automatic check_reset_state();
    wait_edges(40);
    judge = 1;
    check_all_registers();
  endtask

  task automatic check_traffic();
    for (int n = 0; n < 3; n++) begin
      wait_source();
      push_frame(random_frame(512), 0, 0, 0);
    end
    wait_quiet();
  endtask

  task automatic snapshot(output logic [31:0] values [36]);
    bit error;
    int status;
    for (int i = 0; i < 36; i++) begin
      apb_transfer(0, 8'(4 * i), 32'h0, values[i], error, status, 0);
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] values_before [36];
    logic [31:0] values_after [36];

    note("reset_min: both resets at their minimum length from the start state");
    check_reset_state();
    check_traffic();

    chaos(1500);
    note("reset_min: core reset alone at 16 cycles with the bus idle and no APB traffic");
    traffic.queue.delete();
    wait_edges(2);
    pulse_core_reset(16, 0, 0);
    check_reset_state();
    check_traffic();

    chaos(1500);
    note("reset_min: APB reset alone at 4 cycles");
    traffic.queue.delete();
    wait_edges(200);
    snapshot(values_before);
    pulse_apb_reset(4, 0);
    repeat (3) begin
      @(posedge pclk);
    end
    snapshot(values_after);
    for (int i = 0; i < 36; i++) begin
      if (values_before[i] != values_after[i]) begin
        fail($sformatf("reset_min: register 0x%02h changed from 0x%08h to 0x%08h across the APB reset", 4 * i, values_before[i], values_after[i]));
      end
    end

    chaos(1500);
    note("reset_min: both resets together, core first");
    traffic.queue.delete();
    fork
      pulse_core_reset(16, 0, 0);
      begin
        wait_edges(3);
        pulse_apb_reset(4, 0);
      end
    join
    repeat (3) begin
      @(posedge pclk);
    end
    check_reset_state();
    check_traffic();

    chaos(1500);
    note("reset_min: both resets together, APB first, then a frame and an access in the first cycle");
    traffic.queue.delete();
    fork
      pulse_core_reset(16, 1, 0);
      pulse_apb_reset(4, 0);
    join
    first_access_after_reset();
    wait_quiet();
    check_register(8'h0c);
    write_register(8'h0c, 32'h7777);
    check_traffic();
  endtask

  // Run reset_apb
  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [31:0] data;
    bit error;
    int status;
    int length;
    int ok_count;
    int error_count_apb;
    bit cut;
    logic [31:0] expected;

    // Length of a transfer in clk cycles
    write_register(8'h60, 32'h0000_5a5a);
    read_register(8'h60, data);
    length = int'(apb_end_edge - apb_start_edge) + 2;
    note($sformatf("reset_apb: a transfer lasts about %0d clk cycles", length));

    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("reset_apb: core reset swept over every clk cycle of a %s", kind ? "write" : "read"));
      ok_count = 0;
      error_count_apb = 0;
      for (int d = 0; d <= length; d++) begin
        write_register(8'h60, 32'h0000_5a5a);
        fork
          begin
            apb_transfer(kind, 8'h60, 32'h0000_1234, rdata, error, status, 0);
          end
          begin
            @(negedge pclk);
            repeat (d) begin
              @(negedge clk);
            end
            #(clk_period * 0.3);
            rst_n = 0;
            repeat (16) begin
              @(posedge clk);
            end
            @(negedge clk);
            #(clk_period * 0.3);
            rst_n = 1;
            core_release_time = $realtime;
          end
        join
        // A reset that ends before the access phase does not cut the transfer, which then runs after it
        cut = core_release_time > apb_access_time;
        if (status != 0) begin
          fail($sformatf("reset_apb: transfer with the reset at cycle %0d did not complete", d));
        end else if (error) begin
          error_count_apb++;
          if ((kind == 0) && (rdata != 0)) begin
            fail($sformatf("reset_apb: read with the reset at cycle %0d: pslverr with data 0x%08h", d, rdata));
          end
        end else begin
          ok_count++;
          expected = cut ? 32'h0000_5a5a : 32'h0000_0100;
          if ((kind == 0) && (rdata != expected)) begin
            fail($sformatf("reset_apb: read with the reset at cycle %0d (%s) ended OKAY with 0x%08h, expected 0x%08h", d, cut ? "cut" : "before the access", rdata, expected));
          end
          if ((kind == 1) && !cut) begin
            lock_threshold = 32'h1234;
          end
        end
        wait_edges(12);
        check_register(8'h60);
      end
      note($sformatf("reset_apb: %0d transfers ended OKAY and %0d with pslverr", ok_count, error_count_apb));
      if (error_count_apb == 0) begin
        fail("reset_apb: no transfer met the core reset");
      end
    end

    // Setup phase just after the core reset ends, at every pclk phase
    note("reset_apb: an access whose setup begins just after rst_n rises, over the pclk phase");
    for (int step = 0; step < 20; step++) begin
      access_after_core_reset(0.1 + 0.15 * real'(step));
    end
    for (int step = 0; step < 6; step++) begin
      access_after_core_reset(3.5 + 1.25 * real'(step));
    end

    note("reset_apb: APB reset in each pclk cycle of a write and a read");
    for (int kind = 0; kind < 2; kind++) begin
      for (int cycle = 0; cycle < 7; cycle++) begin
        write_register(8'h60, 32'h0000_0777);
        fork
          begin
            apb_transfer(!kind, 8'h60, 32'h0000_0999, rdata, error, status, 0);
          end
          begin
            repeat (cycle) begin
              @(posedge pclk);
            end
            pulse_apb_reset(4, 0);
          end
        join
        repeat (4) begin
          @(posedge pclk);
        end
        apb_transfer(0, 8'h60, 32'h0, data, error, status, 0);
        if (error || (status != 0)) begin
          fail($sformatf("reset_apb: access after the APB reset at cycle %0d failed", cycle));
        end else if ((data != 32'h0777) && ((kind == 1) || (data != 32'h0999))) begin
          fail($sformatf("reset_apb: LOCK_THRESH 0x%08h after the APB reset at cycle %0d", data, cycle));
        end else begin
          lock_threshold = int'(data[15:0]);
        end
      end
    end
    check_all_registers();
  endtask

  // Release rst_n a given time before a pclk edge and start an access at once
  task automatic access_after_core_reset(real lead);
    real now;
    real release_time;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    int status;
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    repeat (16) begin
      @(posedge clk);
    end
    now = $realtime;
    release_time = last_pclk_rise + PCLK_PERIOD - lead;
    while (release_time <= now + 0.01) begin
      release_time += PCLK_PERIOD;
    end
    #(release_time - now);
    rst_n = 1;
    value = $urandom & 32'h1f1f_1f1f;
    apb_transfer(1, 8'h10, value, rdata, error, status, 1);
    if ((status != 0) || error) begin
      fail($sformatf("reset_apb: rst_n rose at %0.3f ns, setup driven then and sampled by the pclk edge at %0.3f ns, write ended with status %0d pslverr %0b, expected OKAY",
                     release_time, release_time + lead, status, error));
    end else begin
      apply_write(8'h10, value);
    end
    wait_edges(8);
    check_register(8'h10);
  endtask

  // Run random
  task automatic test_random();
    Config map;
    real tau [4];
    int start [4];
    int gap [4];
    int timing [4];

    for (int episode = 0; episode < 6; episode++) begin
      note($sformatf("random: episode %0d", episode));
      wait_quiet();
      map = new(reach);
      for (int o = 0; o < 32; o++) begin
        map.codes[o] = (rand_range(0, 3) == 0) ? rand_range(0, 31) : reach / 2;
      end
      for (int lane = 0; lane < 4; lane++) begin
        map.gap[lane] = rand_range(1, 56);
        map.start[lane] = rand_range(0, 56 - map.gap[lane]);
        start[lane] = map.start[lane];
        gap[lane] = map.gap[lane];
        tau[lane] = real'(rand_range(-20, 20)) / 65536.0;
        timing[lane] = rand_range(-40, 40);
      end
      write_config(map, 1);
      set_timing(timing);
      for (int lane = 0; lane < 4; lane++) begin
        write_register(8'h50 + 4 * lane, {4'b0, 12'(rand_range(0, 4095)), 4'b0, 12'(rand_range(0, 4095))});
        write_register(8'h40 + 4 * lane, {31'b0, 1'(rand_range(0, 3) != 0)});
      end
      write_register(8'h60, 32'(rand_range(0, 3000)));
      for (int n = 0; n < 8; n++) begin
        wait_source();
        case (rand_range(0, 7))
          0: push_random_frame(rand_range(1, 63), 1);
          1: push_random_frame(rand_range(1, 3), 0);
          default: ;
        endcase
        push_frame(traffic.slope_frame(tau, rand_range(100, 500), start, gap), rand_range(0, 8), rand_range(0, 20), 0);
      end
      wait_quiet();
      check_register(8'h08);
      check_register(8'h0c);
      write_register(8'h0c, 32'h7777);
      for (int lane = 0; lane < 4; lane++) begin
        check_register(8'h70 + 4 * lane);
        check_register(8'h80 + 4 * lane);
      end
    end
  endtask

  // Run lost
  int lost_read_outcome [8];
  int lost_read_meets;
  int lost_write_meets;

  // Zero bins, with a large band-edge error in the lanes set in losing
  function automatic FrameData loss_frame(logic [3:0] losing, int idle_before);
    FrameData frame;
    FrameData edges;
    int timing [4];
    int polarity [4];
    int start [4];
    int gap [4];
    next_timing(idle_before, timing);
    for (int lane = 0; lane < 4; lane++) begin
      polarity[lane] = 1;
      start[lane] = 0;
      gap[lane] = 56;
    end
    edges = traffic.quadrature_frame(timing, polarity, 500, start, gap);
    frame = new();
    for (int lane = 0; lane < 4; lane++) begin
      if (losing[lane]) begin
        frame.words[lane] = edges.words[lane];
      end
    end
    return frame;
  endfunction

  function automatic void push_zero_frames(int count);
    FrameData frame;
    frame = new();
    for (int n = 0; n < count; n++) begin
      push_frame(frame, 0, 0, 0);
    end
  endfunction

  // Keep sending zero frames until every lane is locked
  task automatic relock();
    int needed;
    forever begin
      wait_quiet();
      needed = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if ((loop_enable[lane]) && (8 - loop_state[lane].count > needed)) begin
          needed = 8 - loop_state[lane].count;
        end
      end
      if (needed <= 0) begin
        break;
      end
      push_zero_frames(needed);
    end
  endtask

  // Queue a loss whose LOST edge falls offset edges after the first clk edge past the access-phase pclk edge of a
  // transfer that starts at the pclk falling edge start_time
  task automatic plan_loss(input logic [3:0] losing, input int offset, output real start_time, output longint access_edge,
                           output longint loss_edge);
    real access_time;
    real phase;
    real margin;
    longint last_beat;
    int idle;
    FrameData frame;
    wait_source();
    @(model_done);
    start_time = last_pclk_rise + PCLK_PERIOD / 2.0;
    forever begin
      access_time = start_time + 1.5 * PCLK_PERIOD;
      phase = (access_time - clk_rise_time) / clk_rise_period;
      margin = (phase - $floor(phase)) * clk_rise_period;
      if (clk_rise_period - margin < margin) begin
        margin = clk_rise_period - margin;
      end
      access_edge = edge_count + longint'($floor(phase)) + 1;
      last_beat = access_edge + offset - LOST_DELAY;
      idle = int'(last_beat - 63 - edge_count - 1);

      // Keep clear of a pclk edge that meets a clk edge, where the synchronizer's first sample is a race
      if ((start_time > $realtime) && (idle >= 4) && (margin > 0.03)) begin
        break;
      end
      start_time += PCLK_PERIOD;
    end
    frame = loss_frame(losing, idle);
    push_idle(idle);
    push_frame(frame, 0, 0, 0);
    loss_edge = last_beat + LOST_DELAY;
  endtask

  // STATUS access that starts at a planned pclk falling edge
  task automatic aligned_status(input bit write, input logic [31:0] value, input real start_time, input longint planned,
                                output logic [31:0] data);
    while ($realtime < start_time - 0.001) begin
      @(negedge pclk);
    end
    if (write) begin
      write_register(8'h08, value, 1);
      data = '0;
    end else begin
      read_register(8'h08, data, 1);
    end
    if ((apb_access_edge != planned) || (apb_access_margin < 0.02)) begin
      fail($sformatf("bench sequencing: access phase crossed at clk edge %0d, %0.3f ns from a clk edge, planned edge %0d",
                     apb_access_edge, apb_access_margin, planned));
    end
  endtask

  // Loop register write that starts at a planned pclk falling edge, outside the model's write path
  task automatic aligned_loop_write(input logic [7:0] address, input logic [31:0] value, input real start_time,
                                    input longint planned);
    logic [31:0] rdata;
    bit error;
    int status;
    while ($realtime < start_time - 0.001) begin
      @(negedge pclk);
    end
    apb_transfer(1, address, value, rdata, error, status, 1);
    if ((status != 0) || error) begin
      fail($sformatf("lost: write of 0x%08h to 0x%02h ended with status %0d pslverr %0b", value, address, status, error));
    end
    if ((apb_access_edge != planned) || (apb_access_margin < 0.02)) begin
      fail($sformatf("bench sequencing: access phase crossed at clk edge %0d, %0.3f ns from a clk edge, planned edge %0d",
                     apb_access_edge, apb_access_margin, planned));
    end
  endtask

  // Disable the loop (kind 0) or raise LOCK_THRESH to 0xffff (kind 1) offset edges before LOST would set. The loss
  // stands when the write takes effect at the edge that clears the lock count or later.
  task automatic lost_meet_trial(int lane, int offset, int kind);
    real start_time;
    longint access_edge;
    longint loss_edge;
    longint write_edge;
    logic [31:0] data;
    logic [31:0] value;
    int count;
    bit expected;
    string label;
    label = kind ? "LOCK_THRESH raise" : "disable";
    relock();
    count = loop_state[lane].count;
    plan_loss(4'(1 << lane), offset, start_time, access_edge, loss_edge);
    if (kind == 0) begin
      aligned_loop_write(8'h40 + 4 * lane, 32'h0, start_time, access_edge);
    end else begin
      aligned_loop_write(8'h60, 32'h0000_ffff, start_time, access_edge);
    end
    check_loss_edge(lane, loss_edge);
    write_edge = apb_access_edge + status_access_offset;
    expected = (write_edge >= loss_edge - 1);

    // Follow the write in the model, undoing the loss that it prevented
    value = status_history.last_value();
    if (kind == 0) begin
      loop_enable[lane] = 0;
      loop_state[lane].count = 0;
      value[lane] = 1'b0;
    end else begin
      lock_threshold = 32'hffff;
      if (!expected) begin
        loop_state[lane].count = (count < 15) ? count + 1 : 15;
        value[lane] = 1'b1;
      end
    end
    if (!expected) begin
      value[4 + lane] = 1'b0;
      lost_set_edge[lane] = -1000;
    end
    status_history.add(edge_count, value, status_history.last_unknown());

    read_register(8'h08, data);
    note($sformatf("lost: lane %0d, %s at core edge %0d, LOST due at %0d: LOST %0b", lane, label, write_edge, loss_edge, data[4 + lane]));
    if (data[4 + lane] != expected) begin
      fail($sformatf("lost: %s of lane %0d at core edge %0d with LOST due at %0d left LOST %0b, expected %0b",
                     label, lane, write_edge, loss_edge, data[4 + lane], expected));
    end
    wait_quiet();
    if (kind == 0) begin
      write_register(8'h40 + 4 * lane, 32'h1);
    end else begin
      write_register(8'h60, 32'h0000_0100);
    end
    write_register(8'h08, 32'h0000_00f0);
    push_zero_frames(2);
  endtask

  task automatic check_loss_edge(int lane, longint planned);
    if (lost_set_edge[lane] != planned) begin
      fail($sformatf("bench sequencing: lane %0d lost lock at edge %0d in the model, planned %0d", lane, lost_set_edge[lane], planned));
    end
  endtask

  // Read STATUS offset edges from the loss, then read it again. The outcome is 2 with LOCKED n still set, 1 with
  // LOCKED n clear and LOST n not yet set, and 0 with LOST n set.
  task automatic lost_read_trial(int lane, int offset);
    real start_time;
    longint access_edge;
    longint loss_edge;
    logic [31:0] data;
    int outcome;
    relock();
    plan_loss(4'(1 << lane), offset, start_time, access_edge, loss_edge);
    aligned_status(0, 32'h0, start_time, access_edge, data);
    check_loss_edge(lane, loss_edge);
    outcome = data[lane] ? 2 : !data[4 + lane];
    note($sformatf("lost: lane %0d, read crossing %0d edges before LOST sets: LOCKED %0b LOST %0b", lane, offset, data[lane], data[4 + lane]));
    if (data[lane] && data[4 + lane]) begin
      fail($sformatf("lost: read %0d edges from the loss of lane %0d gave LOCKED 1 with LOST 1", offset, lane));
    end
    lost_read_outcome[offset] = outcome;
    if ((status_access_offset >= 0) && (access_edge + status_access_offset == loss_edge)) begin
      if (outcome == 1) begin
        lost_read_meets++;
      end else begin
        fail($sformatf("lost: read at the core edge that sets LOST %0d returned 0x%02h, expected LOCKED %0d and LOST %0d both clear",
                       lane, data[7:0], lane, lane));
      end
    end
    read_register(8'h08, data);
    if (data[lane] || !data[4 + lane]) begin
      fail($sformatf("lost: the read after the loss of lane %0d gave STATUS 0x%02h, expected LOCKED %0d clear and LOST %0d set", lane, data[7:0], lane, lane));
    end
    write_register(8'h08, 32'(1 << (4 + lane)));
    push_zero_frames(2);
  endtask

  // Clear LOST offset edges from the loss, then read it
  task automatic lost_write_trial(int lane, int offset);
    real start_time;
    longint access_edge;
    longint loss_edge;
    longint write_edge;
    logic [31:0] data;
    bit expected;
    relock();
    plan_loss(4'(1 << lane), offset, start_time, access_edge, loss_edge);
    aligned_status(1, 32'(1 << (4 + lane)) | 32'h0000_000f, start_time, access_edge, data);
    check_loss_edge(lane, loss_edge);
    write_edge = apb_access_edge + status_access_offset;
    expected = (loss_edge >= write_edge);
    read_register(8'h08, data);
    note($sformatf("lost: lane %0d, clear at core edge %0d, loss at %0d: LOST %0b", lane, write_edge, loss_edge, data[4 + lane]));
    if (data[4 + lane] != expected) begin
      fail($sformatf("lost: clear of lane %0d at core edge %0d with the loss at %0d left LOST %0b, expected %0b",
                     lane, write_edge, loss_edge, data[4 + lane], expected));
    end
    if ((write_edge == loss_edge) && data[4 + lane]) begin
      lost_write_meets++;
    end
    if (data[4 + lane]) begin
      write_register(8'h08, 32'(1 << (4 + lane)));
    end
    push_zero_frames(2);
  endtask

  // STATUS read against the value the run expects, beside the model's own check
  task automatic expect_status(logic [7:0] expected, string label);
    logic [31:0] data;
    read_register(8'h08, data);
    if (data != 32'(expected)) begin
      fail($sformatf("lost: STATUS 0x%08h %s, expected 0x%08h", data, label, 32'(expected)));
    end
  endtask

  task automatic enable_loops();
    for (int lane = 0; lane < 4; lane++) begin
      write_register(8'h40 + 4 * lane, 32'h1);
    end
  endtask

  task automatic test_lost();
    logic [31:0] data;
    int boundary;
    bit consistent;
    real start_time;
    longint access_edge;
    longint loss_edge;
    bit loss_in_reset;

    // Run each part in a fork of its own, which the simulator builds as a
    // routine apart; as one routine its C++ took 20 minutes to compile
    fork
      begin
        note("lost: register map version");
        read_register(8'h00, data);
        if (data[15:8] != 8'h02) begin
          fail($sformatf("lost: ID bits 15:8 read 0x%02h, expected 0x02", data[15:8]));
        end
      end
    join

    fork
      begin
        note("lost: a loss sets LOST, which stays set across a relock");
        set_loops(1, 0, 0);
        relock();
        expect_status(8'h0f, "with every lane locked");
        push_frame(loss_frame(4'hf, 0), 0, 0, 0);
        wait_quiet();
        expect_status(8'hf0, "after a loss in every lane");
        relock();
        expect_status(8'hff, "after the relock");
      end
    join

    fork
      begin
        note("lost: a clear takes only the bits written 1");
        write_register(8'h08, 32'hffff_ff5f);
        expect_status(8'haf, "after a clear of lanes 0 and 2");
        write_register(8'h08, 32'h0000_000f);
        expect_status(8'haf, "after a write of 0 to bits 7:4");
        write_register(8'h08, 32'h0000_00a0);
        expect_status(8'h0f, "after a clear of lanes 1 and 3");
      end
    join

    fork
      begin
        note("lost: disabling a locked loop sets nothing");
        write_register(8'h48, 32'h0);
        expect_status(8'h0b, "after lane 2 was disabled");
        write_register(8'h48, 32'h1);
        push_zero_frames(3);
        push_frame(loss_frame(4'h4, 0), 0, 0, 0);
        wait_quiet();
      end
    join

    fork
      begin
        note("lost: an error above the threshold at a lock count of 3 sets nothing");
        expect_status(8'h0b, "after a large error in lane 2 before it locked again");
      end
    join

    fork
      begin
        FrameData frame;
        word_t rotated [64];
        int timing [4];
        int magnitude;
        note("lost: an error equal to LOCK_THRESH keeps the lock, one above it ends it");
        relock();
        frame = loss_frame(4'h2, 0);
        next_timing(0, timing);
        traffic.rotate_block(frame.words[1], timing[1], rotated);
        magnitude = band_edge(rotated, 0, 56);
        magnitude = (magnitude < 0) ? -magnitude : magnitude;
        write_register(8'h60, 32'(magnitude));
        push_frame(frame, 0, 0, 0);
        wait_quiet();
        expect_status(8'h0f, $sformatf("after an error of magnitude %0d against a threshold of %0d", magnitude, magnitude));
        write_register(8'h60, 32'(magnitude - 1));
        push_frame(frame, 0, 0, 0);
        wait_quiet();
        expect_status(8'h2d, $sformatf("after an error of magnitude %0d against a threshold of %0d", magnitude, magnitude - 1));
        write_register(8'h60, 32'h0000_0100);
        write_register(8'h08, 32'h0000_0020);
      end
    join

    fork
      begin
        // Find the core edge of an access from reads that cross the loss
        note("lost: STATUS reads swept across the loss");
        lost_read_meets = 0;
        lost_write_meets = 0;
        for (int offset = 0; offset < 6; offset++) begin
          lost_read_trial(offset % 4, offset);
        end
        boundary = -1;
        consistent = 1;
        for (int offset = 0; offset < 6; offset++) begin
          if (lost_read_outcome[offset] == 1) begin
            consistent = consistent && (boundary < 0);
            boundary = offset;
          end
        end
        for (int offset = 0; offset < 6; offset++) begin
          if (lost_read_outcome[offset] != ((offset < boundary) ? 0 : (offset == boundary) ? 1 : 2)) begin
            consistent = 0;
          end
        end
        if (!consistent || (boundary <= 0) || (boundary >= 5)) begin
          fail("lost: the reads across the loss did not show LOCKED falling one edge before LOST sets");
        end else begin
          status_access_offset = boundary;
          note($sformatf("lost: an access takes effect %0d clk edges after the first one past its access-phase pclk edge", boundary));
          for (int lane = 0; lane < 4; lane++) begin
            lost_read_trial(lane, boundary);
          end

          note("lost: STATUS clears swept across the loss edge");
          for (int offset = 0; offset < 6; offset++) begin
            lost_write_trial((offset + 1) % 4, offset);
          end
          for (int lane = 0; lane < 4; lane++) begin
            lost_write_trial(lane, boundary);
          end

          note("lost: loop disables and LOCK_THRESH raises swept across the edge that clears the lock count");
          for (int kind = 0; kind < 2; kind++) begin
            for (int offset = boundary; offset <= boundary + 3; offset++) begin
              lost_meet_trial((offset + kind) % 4, offset, kind);
            end
          end
        end
        note($sformatf("lost: %0d reads and %0d clears met the loss edge exactly", lost_read_meets, lost_write_meets));
        if ((lost_read_meets == 0) || (lost_write_meets == 0)) begin
          fail("lost: no read or no clear met the core edge that sets LOST");
        end
      end
    join

    fork
      begin
        note("lost: APB reset alone during traffic, with a loss while it is low");
        relock();
        push_frame(loss_frame(4'ha, 0), 0, 0, 0);
        relock();
        @(model_done);
        push_zero_frames(2);
        push_frame(loss_frame(4'h1, 0), 0, 0, 0);
        loss_edge = edge_count + traffic.queue.size() + LOST_DELAY;
        push_zero_frames(3);
        loss_in_reset = 0;
        fork
          begin
            while (edge_count < loss_edge) begin
              @(model_done);
            end
            loss_in_reset = !presetn;
          end
        join_none
        while (edge_count < loss_edge - 40) begin
          @(model_done);
        end
        pulse_apb_reset(8, 1);
        wait_quiet();
        if (!loss_in_reset) begin
          fail("bench sequencing: the loss of lane 0 did not fall inside the APB reset");
        end
        check_loss_edge(0, loss_edge);
        expect_status(8'hbe, "after the APB reset");
        check_all_registers();
      end
    join

    fork
      begin
        note("lost: core reset alone in mid-frame, then a frame and an access in the first cycle after it");
        push_zero_frames(4);
        while (!frame_open || (frame_beats < 20)) begin
          @(model_done);
        end
        pulse_core_reset(rand_range(16, 40), 1, 1);
        wait_quiet();
        expect_status(8'h00, "after the core reset");
        check_all_registers();
      end
    join

    fork
      begin
        note("lost: core reset asserted around the loss edge");
        for (int offset = -3; offset <= 1; offset++) begin
          enable_loops();
          relock();
          plan_loss(4'h8, 0, start_time, access_edge, loss_edge);
          while (edge_count < loss_edge + offset - 1) begin
            @(model_done);
          end
          pulse_core_reset(16, 0, 1);
          wait_edges(8);
          note($sformatf("lost: rst_n low from clk edge %0d, LOST would set at %0d", loss_edge + offset, loss_edge));
          expect_status(8'h00, $sformatf("after a core reset low from %0d edges past the loss edge", offset));
        end
      end
    join
  endtask

  // Reference vectors of the model
  logic [21:0] phasor_vectors [0:1023];
  logic [159:0] block_vectors [0:33280];
  logic [159:0] loop_vectors [0:8192];

  task automatic check_vectors();
    int cosine;
    int sine;
    int blocks;
    int steps;
    int line;
    int timing;
    int start;
    int gap;
    int expected_error;
    int mismatches;
    int failures;
    word_t input_words [64];
    word_t block [64];
    loop_state_t state;
    logic [159:0] step;

    // Unread lines keep all ones, which no vector holds
    mismatches = 0;
    failures = error_count;
    for (int i = 0; i < 1024; i++) begin
      phasor_vectors[i] = '1;
    end
    block_vectors[0] = '1;
    loop_vectors[0] = '1;
    $readmemh("tb/vectors/phasor.mem", phasor_vectors);
    $readmemh("tb/vectors/blocks.mem", block_vectors);
    $readmemh("tb/vectors/loop.mem", loop_vectors);
    if (phasor_vectors[1023] == '1) begin
      fail("model: tb/vectors/phasor.mem is missing or short");
    end else begin
      for (int i = 0; i < 1024; i++) begin
        phasor(i, cosine, sine);
        if (phasor_vectors[i] != {11'(cosine), 11'(sine)}) begin
          mismatches++;
          if (mismatches < 5) begin
            fail($sformatf("model: phasor %0d is (%0d, %0d), the vectors give 0x%06h", i, cosine, sine, phasor_vectors[i]));
          end
        end
      end
    end

    blocks = int'(block_vectors[0]);
    if ((block_vectors[0] == '1) || (blocks < 1) || (1 + 130 * blocks > 33281)) begin
      fail("model: tb/vectors/blocks.mem is missing or gives no blocks");
      blocks = 0;
    end
    for (int b = 0; b < blocks; b++) begin
      line = 1 + 130 * b;
      timing = int'(block_vectors[line][27:12]);
      gap = int'(block_vectors[line][11:6]);
      start = int'(block_vectors[line][5:0]);
      for (int m = 0; m < traffic.words; m++) begin
        input_words[m] = block_vectors[line + 1 + m];
      end
      traffic.rotate_block(input_words, timing, block);
      for (int m = 0; m < traffic.words; m++) begin
        if (block[m] != block_vectors[line + 65 + m]) begin
          mismatches++;
          if (mismatches < 5) begin
            fail($sformatf("model: block %0d word %0d with timing word %0d, %s", b, m, signed16(timing),
                           describe_word(block_vectors[line + 65 + m], block[m])));
          end
        end
      end
      expected_error = signed16(int'(block_vectors[line + 129][15:0]));
      if (band_edge(block, start, gap) != expected_error) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("model: block %0d error %0d, the vectors give %0d", b, band_edge(block, start, gap), expected_error));
        end
      end
    end

    steps = int'(loop_vectors[0]);
    if ((loop_vectors[0] == '1) || (steps < 1) || (steps > 8192)) begin
      fail("model: tb/vectors/loop.mem is missing or gives no steps");
      steps = 0;
    end
    state.integrator = 0;
    state.accumulator = 0;
    state.count = 0;
    state.lost = 0;
    for (int i = 1; i <= steps; i++) begin
      step = loop_vectors[i];
      state = loop_step(state, signed16(int'(step[15:0])), int'(step[27:16]), int'(step[39:28]), step[40], step[41],
                        int'(step[57:42]), int'(step[73:58]));
      if ((state.accumulator != int'(step[97:74])) || ((state.integrator & 24'hffffff) != int'(step[121:98])) ||
          ((state.count >= 8) != step[122]) || (state.count != int'(step[126:123])) || (state.lost != step[127])) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("model: loop step %0d gives A 0x%06h I 0x%06h count %0d lost %0b, the vectors give A 0x%06h I 0x%06h locked %0b count %0d lost %0b",
                         i, state.accumulator, state.integrator & 24'hffffff, state.count, state.lost,
                         step[97:74], step[121:98], step[122], step[126:123], step[127]));
        end
        state.accumulator = int'(step[97:74]);
        state.integrator = int'(signed'(24'(step[121:98])));
        state.count = int'(step[126:123]);
      end
    end
    if (mismatches >= 5) begin
      fail($sformatf("model: %0d differences from the reference vectors in all", mismatches));
    end
    if (error_count == failures) begin
      note($sformatf("model: agrees with the reference vectors, 1024 phasors, %0d blocks, %0d loop steps", blocks, steps));
    end
  endtask

  // Test sequence
  bit known_test;
  bit bench_ready = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // Default seed from the run's name, so every run has its own clock phase
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) begin
        seed = (seed * 31 + int'(test_name[i])) % 100003;
      end
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.8888;
    end
    void'($urandom(seed));
    traffic = new(32);
    pclk_phase = PCLK_PERIOD * (real'(seed) * 0.6180339887 - $floor(real'(seed) * 0.6180339887)) + 0.137 * clk_period;
    error_count = 0;
    finished = 0;
    stop_now = 0;
    edge_count = 0;
    core_in_reset = 0;
    edges_since_rise = 0;
    quiet_until = 0;
    judge = 1;
    traffic.idle_noise = 0;
    driven_mark = 0;
    reach = 32;
    loop_write_active = 0;
    blocks_completed = 0;
    last_complete_edge = 0;
    previous_complete_edge = 0;
    frame_mark = 0;
    frame_candidates = 1;
    valid_words = 0;
    sweep_choice = 0;
    sweep_rule_includes = 0;
    sweep_done = 0;
    unchanged_blocks = 0;
    apb_start_edge = 0;
    apb_end_edge = 0;
    apb_access_cycles = 0;
    rule_near[0] = 0;
    rule_near[1] = 0;
    transition_old = 0;
    transition_new = 0;
    background_stop = 1;
    apb_reset_edges = 0;
    last_pclk_rise = 0.0;
    for (int b = 0; b < 16; b++) begin
      flag_set_edge[b] = 0;
    end
    status_access_offset = -1;
    apb_access_time = 0.0;
    apb_access_edge = 0;
    apb_access_margin = 0.0;
    clk_rise_time = 0.0;
    clk_rise_period = 0.0;
    status_history = new(0);
    frame_error_history = new(0);
    for (int lane = 0; lane < 4; lane++) begin
      timing_history[lane] = new(0);
      error_history[lane] = new(0);
      pending_timing[lane] = new(0);
      integrator_saturations[lane] = 0;
      output_saturations[lane] = 0;
      accumulator_wraps[lane] = 0;
    end
    model_reset();

    // Inputs at time zero, both resets asserted
    rst_n = 0;
    presetn = 0;
    fft_valid = 0;
    fft_start = 0;
    fft_data = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    watchdog_us = 80.0;
    note($sformatf("run %s, seed %0d, clk period %0.4f ns, pclk phase %0.3f ns", test_name, seed, clk_period, pclk_phase));
    fork
      run_core_clock();
      run_apb_clock();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
      begin
        wait (stop_now);
        note("stopping after 200 failed checks");
        finish_run();
      end
    join_none

    check_vectors();
    if (test_name == "reset_min") begin
      initial_reset(16, 4);
    end else begin
      initial_reset(24, 6);
    end
    read_reach();

    known_test = 0;
    known_test |= test_name == "workload";
    known_test |= test_name == "loop";
    known_test |= test_name == "timing";
    known_test |= test_name == "grid";
    known_test |= test_name == "frames";
    known_test |= test_name == "saturation";
    known_test |= test_name == "commit";
    known_test |= test_name == "reset_traffic";
    known_test |= test_name == "reset_min";
    known_test |= test_name == "reset_apb";
    known_test |= test_name == "random";
    known_test |= test_name == "lost";
    if (!known_test) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    bench_ready = 1;
  end

  // Start each test from an initial block of its own. The simulator then
  // builds each as a routine apart, and with all of them in one block the
  // C++ of that block took over 20 minutes to compile.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "loop") begin
      test_loop();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "timing") begin
      test_timing();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "grid") begin
      test_grid();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "frames") begin
      test_frames();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "saturation") begin
      test_saturation();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "commit") begin
      test_commit();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_traffic") begin
      test_reset_traffic();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_min") begin
      test_reset_min();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "lost") begin
      test_lost();
      end_run();
    end
  end

  // Let the design settle after a test, then end the run
  task automatic end_run();
    wait_quiet();
    wait_edges(20);
    finish_run();
  endtask

  // Monitor the APB reset
  always @(posedge pclk) begin
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    last_pclk_rise = $realtime;
  end

  always @(negedge pclk) begin
    if ((apb_reset_edges >= 2) && apb_pready) begin
      fail("apb_pready high while presetn is low");
    end
  end

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    note($sformatf("run %s: %0d blocks checked", test_name, blocks_completed));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
      $error("run %s failed", test_name);
      $finish;
    end
  endtask

endmodule
