// Lane block buffer

module trb_block_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_start,
  input  logic [159:0] beat_data,
  output logic         block_done,
  output logic         tracker_idle_next,
  output logic         flag_cut,
  output logic         flag_long,
  output logic         flag_early,
  input  logic [5:0]   word_index,
  input  logic         read_enable,
  input  logic         read_valid,
  output logic [159:0] read_data
);

  localparam logic [63:0] THREE_BIN_MASK = {4'h0, {60{1'b1}}};
  localparam logic [63:0] TWO_BIN_MASK = {24'h0, {40{1'b1}}};

  logic                   frame_open;
  logic [5:0]             beat_count;
  logic                   write_half;
  logic                   read_half;
  logic                   start_seen;
  logic                   write_enable;
  logic [6:0]             write_address;
  logic [6:0]             read_address;
  logic [2:0][63:0]       write_data;
  logic [2:0][63:0]       write_mask;
  logic [2:0][63:0]       macro_data;
  logic                   data_clk;

  // classify the beat in L1
  assign write_enable = beat_valid & (beat_start | frame_open);
  assign block_done = ~reset & beat_valid & ~beat_start & frame_open & (beat_count == 6'd63);
  assign tracker_idle_next = reset | ~((beat_valid & beat_start) | (frame_open & ~block_done));

  // track the open frame
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      beat_count <= 6'd0;
      write_half <= 1'b0;
      read_half <= 1'b0;
      start_seen <= 1'b0;
    end else if (beat_valid & beat_start) begin
      frame_open <= 1'b1;
      beat_count <= 6'd1;
      start_seen <= 1'b1;
    end else if (block_done) begin
      frame_open <= 1'b0;
      beat_count <= 6'd0;
      write_half <= ~write_half;
      read_half <= write_half;
    end else if (beat_valid & frame_open) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  // raise frame error strobes
  always_ff @(posedge clk) begin
    flag_cut <= ~reset & beat_valid & beat_start & frame_open;
    flag_long <= ~reset & beat_valid & ~beat_start & ~frame_open & start_seen;
    flag_early <= ~reset & beat_valid & ~beat_start & ~frame_open & ~start_seen;
  end

  // split the word over the macros
  assign write_address = {write_half, beat_start ? 6'd0 : beat_count};
  assign write_data[0] = {4'h0, beat_data[59:0]};
  assign write_data[1] = {4'h0, beat_data[119:60]};
  assign write_data[2] = {24'h0, beat_data[159:120]};
  assign write_mask[0] = THREE_BIN_MASK;
  assign write_mask[1] = THREE_BIN_MASK;
  assign write_mask[2] = TWO_BIN_MASK;

  // read natural words in order (R1)
  always_ff @(posedge clk) begin
    read_address <= {read_half, word_index[0], word_index[1], word_index[2], word_index[3], word_index[4], word_index[5]};
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    trb_sram_2p u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[macro]),
      .write_mask    (write_mask[macro]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_data[macro])
    );
  end

  // register read data at the macro pins (R2)
  trb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= {macro_data[2][39:0], macro_data[1][59:0], macro_data[0][59:0]};
  end

  // check that halves never meet
  assert property (@(posedge clk) disable iff (reset) write_enable && read_enable |-> write_address != read_address);

endmodule
