// Partition output hold check
module trb_output_hold_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid,
  input  logic [WIDTH-1:0] data
);

  // Hold the gated output register between valid words outside reset
  // The partition registers rst_n at its pin and its gate opens on that local reset, so a load is
  // allowed at the edge after every edge that samples rst_n low. Only ports are named, so that the
  // check also runs where a flat netlist stands in for the partition.
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0) (valid === 1'b0 && $past(rst_n, 2) === 1'b1) |-> data === $past(data))
    else $error("%m: output register changed with valid low and the partition out of reset");

endmodule
