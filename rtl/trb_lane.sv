// Subcarrier lane partition

module trb_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] in_data,
  input  logic         in_valid,
  input  logic         in_start,
  output logic [159:0] out_data,
  output logic         out_valid,
  output logic         out_start,
  output logic [15:0]  ted_value,
  output logic         ted_valid,
  input  logic [15:0]  timing_word,
  input  logic [11:0]  cfg_window,
  output logic         flag_cut,
  output logic         flag_long,
  output logic         flag_early,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic             reset_n;
  logic             reset;
  logic [159:0]     beat_data;
  logic             beat_valid;
  logic             beat_start;
  logic [11:0]      window_port;
  logic [11:0]      write_window;
  logic [11:0]      read_window;
  logic             block_done;
  logic             tracker_idle_next;
  logic [5:0]       word_index;
  logic [3:1]       stage_valid;
  logic             phasor_start;
  logic [7:0][10:0] cosine;
  logic [7:0][10:0] sine;
  logic [159:0]     read_data;
  logic [159:0]     rotated;
  logic             product_valid;
  logic             product_start;
  logic             sum_valid;
  logic             sum_start;
  logic             result_valid;
  logic             result_start;
  logic             write_window_clk;
  logic             read_window_clk;
  logic             output_clk;

  // register reset and input pins (L1)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    beat_valid <= reset_n & in_valid;
    beat_start <= in_start;
    beat_data <= in_data;
    window_port <= cfg_window;
  end

  assign reset = ~reset_n;

  // take the window while no frame is open
  trb_clock_gate u_write_window_gate (
    .clk         (clk),
    .enable      (tracker_idle_next),
    .test_enable (scan_en),
    .gated_clk   (write_window_clk)
  );

  always_ff @(posedge write_window_clk) begin
    write_window <= window_port;
  end

  // pass the window to the block read
  trb_clock_gate u_read_window_gate (
    .clk         (clk),
    .enable      (block_done | reset),
    .test_enable (scan_en),
    .gated_clk   (read_window_clk)
  );

  always_ff @(posedge read_window_clk) begin
    read_window <= write_window;
  end

  trb_block_buffer u_block_buffer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_start        (beat_start),
    .beat_data         (beat_data),
    .block_done        (block_done),
    .tracker_idle_next (tracker_idle_next),
    .flag_cut          (flag_cut),
    .flag_long         (flag_long),
    .flag_early        (flag_early),
    .word_index        (word_index),
    .read_enable       (stage_valid[1]),
    .read_valid        (stage_valid[2]),
    .read_data         (read_data)
  );

  trb_ramp_gen u_ramp_gen (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .timing_word  (timing_word),
    .block_start  (block_done),
    .word_index   (word_index),
    .stage_valid  (stage_valid),
    .phasor_start (phasor_start),
    .cosine       (cosine),
    .sine         (sine)
  );

  // rotate each bin
  for (genvar bin = 0; bin < 8; bin++) begin : g_rotator
    trb_rotator u_rotator (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .input_valid   (stage_valid[3]),
      .product_valid (product_valid),
      .sum_valid     (sum_valid),
      .bin           (read_data[20 * bin +: 20]),
      .cosine        (cosine[bin]),
      .sine          (sine[bin]),
      .rotated       (rotated[20 * bin +: 20])
    );
  end

  // follow the words through the rotators
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      sum_valid <= 1'b0;
      sum_start <= 1'b0;
      result_valid <= 1'b0;
      result_start <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      product_valid <= stage_valid[3];
      product_start <= phasor_start;
      sum_valid <= product_valid;
      sum_start <= product_start;
      result_valid <= sum_valid;
      result_start <= sum_start;
      out_valid <= result_valid;
      out_start <= result_start;
    end
  end

  trb_band_edge u_band_edge (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .window      (read_window),
    .window_load (product_start),
    .next_valid  (sum_valid),
    .next_start  (sum_start),
    .rotated     (rotated),
    .ted_value   (ted_value),
    .ted_valid   (ted_valid)
  );

  // register the output word (O1)
  trb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= rotated;
  end

  assign scan_out = 4'b0000;

endmodule
