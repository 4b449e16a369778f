// Select network bit plane
(* keep_hierarchy *)
module trb_select_plane
  import trb_pkg::*;
(
  input  logic            clk,
  input  logic            gated_clk,
  input  logic [31:0]     pin_bits,
  input  logic [31:0][4:0] codes,
  output logic [31:0]     output_bits
);

  localparam int HALF_REACH = SELECT_REACH / 2;

  logic [31:0] input_bits;
  logic [31:0][4:0] position;
  logic [31:0] selected;

  // Register D1, never gated
  always_ff @(posedge clk) begin
    input_bits <= pin_bits;
  end

  // Select one position for each output, a code of SELECT_REACH or more selects none
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      position[o] = 5'(o + 32 - HALF_REACH) + codes[o];
      if (int'(codes[o]) < SELECT_REACH) begin
        selected[o] = input_bits[position[o]];
      end
      else begin
        selected[o] = 1'b0;
      end
    end
  end

  // Register D2
  always_ff @(posedge gated_clk) begin
    output_bits <= selected;
  end

endmodule
