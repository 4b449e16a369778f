// Band-edge correlator

module trb_band_edge (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [11:0]  window,
  input  logic         window_load,
  input  logic         next_valid,
  input  logic         next_start,
  input  logic [159:0] rotated,
  output logic [15:0]  ted_value,
  output logic         ted_valid
);

  logic [5:0]             window_start;
  logic [5:0]             window_gap;
  logic [5:0]             word_count;
  logic [5:0]             next_word;
  logic [6:0]             lower_offset;
  logic [7:0]             upper_offset;
  logic [3:0]             store_enable;
  logic                   upper_valid;
  logic                   upper_first;
  logic [1:0]             partner_slot;
  logic                   last_word;
  logic [159:0]           lower_word [4];
  logic [159:0]           partner;
  logic [7:0][19:0]       quadrature_product;
  logic [7:0][19:0]       in_phase_product;
  logic                   product_valid;
  logic                   product_first;
  logic [3:0][21:0]       pair_sum;
  logic                   pair_valid;
  logic                   pair_first;
  logic signed [23:0]     word_sum;
  logic                   word_valid;
  logic                   word_first;
  logic signed [25:0]     error_sum;
  logic signed [17:0]     error_scaled;
  logic                   window_clk;
  logic [3:0]             store_clk;
  logic                   product_clk;
  logic                   pair_clk;
  logic                   word_clk;
  logic                   sum_clk;
  logic                   ted_clk;

  // hold the window of the block
  // The read-side window is copied here because the next block can replace it
  // while this block's last words are still in the rotators.
  trb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_start <= window[5:0];
    window_gap <= window[11:6];
  end

  // number the word in X2
  assign next_word = next_start ? 6'd0 : word_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 6'd0;
    end else if (next_valid) begin
      word_count <= next_word + 6'd1;
    end
  end

  // decode the window for the next word
  assign lower_offset = {1'b0, next_word} - {1'b0, window_start};
  assign upper_offset = {2'b00, next_word} - {2'b00, window_start} - {2'b00, window_gap};

  always_ff @(posedge clk) begin
    if (reset) begin
      store_enable <= 4'b0000;
      upper_valid <= 1'b0;
      upper_first <= 1'b0;
      last_word <= 1'b0;
    end else begin
      store_enable <= (next_valid && lower_offset[6:2] == 5'd0) ? 4'b0001 << lower_offset[1:0] : 4'b0000;
      upper_valid <= next_valid && upper_offset[7:2] == 6'd0;
      upper_first <= next_valid && upper_offset == 8'd0;
      last_word <= next_valid && next_word == 6'd63;
    end
    partner_slot <= upper_offset[1:0];
  end

  // store the four lower-edge words
  for (genvar slot = 0; slot < 4; slot++) begin : g_store
    logic [159:0] stored;

    trb_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_enable[slot] | reset),
      .test_enable (scan_en),
      .gated_clk   (store_clk[slot])
    );

    always_ff @(posedge store_clk[slot]) begin
      stored <= rotated;
    end

    assign lower_word[slot] = stored;
  end

  assign partner = lower_word[partner_slot];

  // multiply across each pair
  trb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (upper_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar bin = 0; bin < 8; bin++) begin : g_product
    logic signed [9:0] lower_in_phase;
    logic signed [9:0] lower_quadrature;
    logic signed [9:0] upper_in_phase;
    logic signed [9:0] upper_quadrature;

    assign lower_in_phase = partner[20 * bin +: 10];
    assign lower_quadrature = partner[20 * bin + 10 +: 10];
    assign upper_in_phase = rotated[20 * bin +: 10];
    assign upper_quadrature = rotated[20 * bin + 10 +: 10];

    always_ff @(posedge product_clk) begin
      quadrature_product[bin] <= 20'(lower_quadrature * upper_in_phase);
      in_phase_product[bin] <= 20'(lower_in_phase * upper_quadrature);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      word_valid <= 1'b0;
      ted_valid <= 1'b0;
    end else begin
      product_valid <= upper_valid;
      pair_valid <= product_valid;
      word_valid <= pair_valid;
      ted_valid <= last_word;
    end
    product_first <= upper_first;
    pair_first <= product_first;
    word_first <= pair_first;
  end

  // add two bins at a time
  trb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always_ff @(posedge pair_clk) begin
      pair_sum[pair] <= 22'(signed'(quadrature_product[2 * pair])) - 22'(signed'(in_phase_product[2 * pair]))
                      + 22'(signed'(quadrature_product[2 * pair + 1])) - 22'(signed'(in_phase_product[2 * pair + 1]));
    end
  end

  // add the word
  trb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pair_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_sum <= 24'(signed'(pair_sum[0])) + 24'(signed'(pair_sum[1])) + 24'(signed'(pair_sum[2])) + 24'(signed'(pair_sum[3]));
  end

  // accumulate the block
  trb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (word_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    error_sum <= (word_first ? 26'sd0 : error_sum) + 26'(word_sum);
  end

  // scale, saturate and send the error
  assign error_scaled = error_sum[25:8];

  trb_clock_gate u_ted_gate (
    .clk         (clk),
    .enable      (last_word | reset),
    .test_enable (scan_en),
    .gated_clk   (ted_clk)
  );

  always_ff @(posedge ted_clk) begin
    if (error_scaled > 18'sd32767) begin
      ted_value <= 16'h7fff;
    end else if (error_scaled < -18'sd32768) begin
      ted_value <= 16'h8000;
    end else begin
      ted_value <= error_scaled[15:0];
    end
  end

endmodule
