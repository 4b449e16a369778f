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

  localparam int HALF_REACH = SELECT_REACH / 2;

  // Stop elaboration on a reach the code map cannot express
  if (SELECT_REACH % 2 != 0) begin : odd_reach
    $error("SELECT_REACH = %0d is odd, so no code is the identity", SELECT_REACH);
  end
  if (SELECT_REACH < 24 || SELECT_REACH > 32) begin : reach_range
    $error("SELECT_REACH = %0d is outside 24 to 32", SELECT_REACH);
  end

  logic [31:0][4:0]  active_codes;
  logic [31:0][31:0] position_select;

  // Load the active codes
  always_ff @(posedge clk) begin
    if (load) begin
      active_codes <= codes;
    end
  end

  // Decode each code to the position it selects, a code of SELECT_REACH or more selects none
  always_comb begin
    position_select = '0;
    for (int o = 0; o < 32; o++) begin
      for (int c = 0; c < SELECT_REACH; c++) begin
        if (active_codes[o] == 5'(c)) begin
          position_select[o][(o + c + 32 - HALF_REACH) % 32] = 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 20; b++) begin : plane
    logic [31:0] pin_bits;
    logic [31:0] input_bits;
    logic [31:0] selected;
    logic [31:0] output_bits;
    logic        gated_clk;

    // Gather bit b of every position
    for (genvar p = 0; p < 32; p++) begin : position
      assign pin_bits[p] = in_data[20 * p + b];
    end

    // Register D1, never gated
    always_ff @(posedge clk) begin
      input_bits <= pin_bits;
    end

    // Select one position for each output
    for (genvar o = 0; o < 32; o++) begin : output_bit
      assign selected[o] = |(input_bits & position_select[o]);
    end

    trb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Register D2
    always_ff @(posedge gated_clk) begin
      output_bits <= selected;
    end

    for (genvar o = 0; o < 32; o++) begin : output_pin
      assign out_data[20 * o + b] = output_bits[o];
    end
  end

endmodule
