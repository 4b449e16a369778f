// Bin distributor partition
module trb_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [639:0] in_data,
  input  logic         in_valid,
  input  logic         in_start,
  output logic [639:0] out_data,
  output logic [3:0]   out_valid,
  output logic [3:0]   out_start,
  input  logic [159:0] sel,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         local_rst_n;
  logic         valid;
  logic         start;
  logic [159:0] sel_port;
  logic         frame_open;
  logic         frame_open_next;
  logic [5:0]   beat_count;

  // Register the partition reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Hold the D1 flags low in reset
  always_ff @(posedge clk) begin
    valid <= in_valid && local_rst_n;
    start <= in_start && local_rst_n;
  end

  // Register the committed codes at the port
  always_ff @(posedge clk) begin
    sel_port <= sel;
  end

  // Track frames at D1
  always_comb begin
    frame_open_next = frame_open;
    if (!local_rst_n) begin
      frame_open_next = 1'b0;
    end else if (valid && start) begin
      frame_open_next = 1'b1;
    end else if (valid && frame_open && beat_count == 6'd63) begin
      frame_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    frame_open <= frame_open_next;
  end

  // Count beats of the open frame
  always_ff @(posedge clk) begin
    if (valid && start) begin
      beat_count <= 6'd1;
    end else if (valid && frame_open) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  // Load the codes in every cycle that leaves no frame open, so a frame is steered with one map
  trb_select_net u_select_net (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (!frame_open_next),
    .enable   (valid || !local_rst_n),
    .in_data  (in_data),
    .codes    (sel_port),
    .out_data (out_data)
  );

  // Copy the D2 flags once for each lane
  always_ff @(posedge clk) begin
    out_valid <= {4{valid}};
    out_start <= {4{start}};
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
