// Bin rotator

module trb_rotator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        input_valid,
  input  logic        product_valid,
  input  logic        sum_valid,
  input  logic [19:0] bin,
  input  logic [10:0] cosine,
  input  logic [10:0] sine,
  output logic [19:0] rotated
);

  logic signed [9:0]  in_phase;
  logic signed [9:0]  quadrature;
  logic signed [19:0] in_phase_cosine;
  logic signed [19:0] quadrature_sine;
  logic signed [19:0] in_phase_sine;
  logic signed [19:0] quadrature_cosine;
  logic signed [12:0] real_sum;
  logic signed [12:0] imaginary_sum;
  logic               product_clk;
  logic               sum_clk;
  logic               result_clk;

  assign in_phase = bin[9:0];
  assign quadrature = bin[19:10];

  // multiply by the phasor (X1)
  trb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (input_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Products are kept to 20 bits because a phasor part never exceeds 512 in magnitude.
  always_ff @(posedge product_clk) begin
    in_phase_cosine <= 20'(in_phase * signed'(cosine));
    quadrature_sine <= 20'(quadrature * signed'(sine));
    in_phase_sine <= 20'(in_phase * signed'(sine));
    quadrature_cosine <= 20'(quadrature * signed'(cosine));
  end

  // add the products (X2)
  trb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Only bits 8 and up can change the rounded result, so the lower bits are not stored.
  always_ff @(posedge sum_clk) begin
    real_sum <= 13'((21'(in_phase_cosine) - 21'(quadrature_sine)) >>> 8);
    imaginary_sum <= 13'((21'(in_phase_sine) + 21'(quadrature_cosine)) >>> 8);
  end

  // round and saturate (X3)
  function automatic logic [9:0] round_saturate(input logic signed [12:0] sum);
    logic signed [11:0] scaled;
    scaled = 12'((sum + 13'sd1) >>> 1);
    if (scaled > 12'sd511) begin
      round_saturate = 10'h1ff;
    end else if (scaled < -12'sd512) begin
      round_saturate = 10'h200;
    end else begin
      round_saturate = scaled[9:0];
    end
  endfunction

  trb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rotated <= {round_saturate(imaginary_sum), round_saturate(real_sum)};
  end

endmodule
