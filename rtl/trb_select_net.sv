// Bit-plane select network
module trb_select_net
  import trb_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         enable,
  input  logic [639:0] in_data,
  input  logic [159:0] codes,
  output logic [639:0] out_data
);

  // Stop elaboration on a reach the code map cannot express
  if (SELECT_REACH % 2 != 0) begin : odd_reach
    $error("SELECT_REACH = %0d is odd, so no code is the identity", SELECT_REACH);
  end
  if (SELECT_REACH < 24 || SELECT_REACH > 32) begin : reach_range
    $error("SELECT_REACH = %0d is outside 24 to 32", SELECT_REACH);
  end

  logic [31:0][4:0] active_codes;

  // Load the active codes
  always_ff @(posedge clk) begin
    if (load) begin
      active_codes <= codes;
    end
  end

  // Each plane decodes the codes itself, so that only the 160 code bits run
  // along the strip and not 1,024 decoded selects
  for (genvar b = 0; b < 20; b++) begin : plane
    logic [31:0] pin_bits;
    logic [31:0] output_bits;
    logic        gated_clk;

    // Gather bit b of every position
    for (genvar p = 0; p < 32; p++) begin : position
      assign pin_bits[p] = in_data[20 * p + b];
    end

    trb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    trb_select_plane u_plane (
      .clk         (clk),
      .gated_clk   (gated_clk),
      .pin_bits    (pin_bits),
      .codes       (active_codes),
      .output_bits (output_bits)
    );

    for (genvar o = 0; o < 32; o++) begin : output_pin
      assign out_data[20 * o + b] = output_bits[o];
    end
  end

endmodule
