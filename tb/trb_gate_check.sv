// Clock gate check
module trb_gate_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] state
);

  int unsigned pulses = 0;

  // Count gated clock edges
  always @(posedge gated_clk) begin
    pulses <= pulses + 1;
  end

  // Keep the gate shut and the registers unchanged over every edge with the enable low
  // The enable is sampled just before the edge, as the gate's latch takes it. The pulse count
  // also catches a gate that opens and reloads the value that its registers already hold.
  assert property (@(posedge clk) disable iff (test_enable !== 1'b0) enable === 1'b0 |=> pulses == $past(pulses))
    else $error("%m: gated clock pulsed at a clk edge with its gate's enable low");

  assert property (@(posedge clk) disable iff (test_enable !== 1'b0) enable === 1'b0 |=> state === $past(state))
    else $error("%m: gated registers changed at a clk edge with their gate's enable low");

  // Pass every edge with the enable high
  assert property (@(posedge clk) disable iff (test_enable !== 1'b0) enable === 1'b1 |=> pulses == $past(pulses) + 1)
    else $error("%m: gated clock missed a clk edge with its gate's enable high");

endmodule
