// Proportional-integral loop filter
module trb_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] ted_value,
  input  logic        ted_valid,
  input  logic        loop_enable,
  input  logic [11:0] kp,
  input  logic [11:0] ki,
  input  logic [15:0] lock_threshold,
  input  logic        timing_write,
  input  logic [15:0] timing_value,
  output logic [15:0] timing_word,
  output logic [15:0] error,
  output logic        locked,
  output logic        lock_lost
);

  localparam logic signed [23:0] INTEGRAL_MAX = 24'sh7fffff;
  localparam logic signed [23:0] INTEGRAL_MIN = 24'sh800000;

  // Limit to 24 bits signed
  function automatic logic signed [23:0] saturate(input logic signed [24:0] value);
    if (value > 25'(INTEGRAL_MAX)) begin
      return INTEGRAL_MAX;
    end else if (value < 25'(INTEGRAL_MIN)) begin
      return INTEGRAL_MIN;
    end
    return value[23:0];
  endfunction

  logic               capture_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               integral_clk;
  logic               accumulator_clk;
  logic               valid2;
  logic               valid3;
  logic               valid4;
  logic               valid5;
  logic signed [15:0] error_value;
  logic        [11:0] kp_captured;
  logic        [11:0] ki_captured;
  logic signed [21:0] kp_product [2];
  logic signed [21:0] ki_product [2];
  logic signed [27:0] kp_sum;
  logic signed [27:0] ki_sum;
  logic signed [21:0] proportional;
  logic signed [15:0] integral_step;
  logic signed [24:0] integral_sum;
  logic signed [23:0] integral_next;
  logic signed [24:0] output_sum;
  logic signed [23:0] output_next;
  logic signed [23:0] integral;
  logic signed [23:0] filter_output;
  logic        [23:0] accumulator;
  logic        [16:0] magnitude;
  logic        [3:0]  lock_count;

  // Follow each error while the loop is on, a TIMING write cancels an update that has reached stage 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid2 <= ted_valid && loop_enable;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4 && !timing_write;
    end
  end

  // Stage 2: capture the error
  trb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ted_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      error_value <= '0;
    end else begin
      error_value <= ted_value;
    end
  end

  // Capture the gains beside the error, so the multipliers read no long wire from the register file
  always_ff @(posedge capture_clk) begin
    kp_captured <= kp;
    ki_captured <= ki;
  end

  assign error = error_value;

  // Stage 3: multiply by the six-bit gain halves
  trb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid2 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 2; i++) begin
      kp_product[i] <= signed'({1'b0, kp_captured[6 * i +: 6]}) * error_value;
      ki_product[i] <= signed'({1'b0, ki_captured[6 * i +: 6]}) * error_value;
    end
  end

  // Stage 4: add the halves for (Kp*e) >>> 6 and (Ki*e) >>> 12
  assign kp_sum = 28'(kp_product[0]) + (28'(kp_product[1]) <<< 6);
  assign ki_sum = 28'(ki_product[0]) + (28'(ki_product[1]) <<< 6);

  trb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid3 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    proportional <= 22'(kp_sum >>> 6);
    integral_step <= 16'(ki_sum >>> 12);
  end

  // Stage 5: update the integrator and the filter output
  assign integral_sum = 25'(integral) + 25'(integral_step);
  assign integral_next = saturate(integral_sum);
  assign output_sum = 25'(proportional) + 25'(integral_next);
  assign output_next = saturate(output_sum);

  trb_clock_gate u_integral_gate (
    .clk         (clk),
    .enable      (valid4 || timing_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (integral_clk)
  );

  always_ff @(posedge integral_clk) begin
    if (!rst_n || timing_write) begin
      integral <= '0;
    end else begin
      integral <= integral_next;
    end
  end

  always_ff @(posedge integral_clk) begin
    filter_output <= output_next;
  end

  // Stage 6: update the timing accumulator, a TIMING write wins
  trb_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (valid5 || timing_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (timing_write) begin
      accumulator <= {timing_value, 8'd0};
    end else begin
      accumulator <= accumulator - filter_output;
    end
  end

  // Stage 7: register the timing word for the lane
  always_ff @(posedge clk) begin
    timing_word <= accumulator[23:8];
  end

  // Count errors within the lock threshold
  assign magnitude = error_value[15] ? 17'(-error_value) : 17'(error_value);

  always_ff @(posedge clk) begin
    if (!rst_n || !loop_enable) begin
      lock_count <= '0;
    end else if (valid2) begin
      if (magnitude > {1'b0, lock_threshold}) begin
        lock_count <= '0;
      end else if (lock_count != 4'd15) begin
        lock_count <= lock_count + 4'd1;
      end
    end
  end

  assign locked = lock_count[3];

  // Register an error that ends the lock, a cycle after the count clears.
  // No reset is needed, because the reset term is in the data.
  always_ff @(posedge clk) begin
    lock_lost <= rst_n && loop_enable && valid2 && locked && magnitude > {1'b0, lock_threshold};
  end

endmodule
