// Lane output staging register
module trb_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [159:0] in_data,
  input  logic         in_valid,
  input  logic         in_start,
  output logic [159:0] out_data,
  output logic         out_valid,
  output logic         out_start
);

  logic gated_clk;

  trb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // S1 data, loaded with valid words only
  always_ff @(posedge gated_clk) begin
    out_data <= in_data;
  end

  // S1 flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_start;
    end
  end

endmodule
