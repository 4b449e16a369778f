// Register file clock gate checks
module trb_regs_gate_check (
  input  logic             clk,
  input  logic [7:0]       grid_clk,
  input  logic [3:0]       window_clk,
  input  logic [3:0]       loop_clk,
  input  logic [3:0]       gain_clk,
  input  logic             lock_threshold_clk,
  input  logic             frame_error_clk,
  input  logic             committed_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             access,
  input  logic             write,
  input  logic [5:0]       address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       flag_cut,
  input  logic [3:0]       flag_long,
  input  logic [3:0]       flag_early,
  input  logic [7:0][19:0] grid,
  input  logic [3:0][11:0] window,
  input  logic [3:0]       loop_enable,
  input  logic [3:0][11:0] kp,
  input  logic [3:0][11:0] ki,
  input  logic [15:0]      lock_threshold,
  input  logic [3:0][2:0]  frame_error,
  input  logic [159:0]     sel,
  input  logic [3:0][11:0] committed_window
);

  logic       write_strobe;
  logic [5:0] window_start;
  logic [5:0] window_gap;
  logic       window_accepted;

  // Decode writes by word address
  assign write_strobe = access && write;
  assign window_start = write_data[5:0];
  assign window_gap = write_data[13:8];
  assign window_accepted = window_gap != 6'd0 && 8'(window_start) + 8'(window_gap) + 8'd3 <= 8'd59;

  // Staging grid map, GRID_n_A and GRID_n_B from 0x10
  for (genvar g = 0; g < 8; g++) begin : grid_check
    trb_gate_check #(.WIDTH(20)) u_check (
      .clk         (clk),
      .gated_clk   (grid_clk[g]),
      .test_enable (scan_en),
      .enable      ((write_strobe && address == 6'h04 + 6'(g)) || !rst_n),
      .state       (grid[g])
    );
  end

  // Windows, loop enables and gains of each lane
  for (genvar n = 0; n < 4; n++) begin : lane_check
    trb_gate_check #(.WIDTH(12)) u_window_check (
      .clk         (clk),
      .gated_clk   (window_clk[n]),
      .test_enable (scan_en),
      .enable      ((write_strobe && address == 6'h0c + 6'(n) && window_accepted) || !rst_n),
      .state       (window[n])
    );

    trb_gate_check #(.WIDTH(1)) u_loop_check (
      .clk         (clk),
      .gated_clk   (loop_clk[n]),
      .test_enable (scan_en),
      .enable      ((write_strobe && address == 6'h10 + 6'(n)) || !rst_n),
      .state       (loop_enable[n])
    );

    trb_gate_check #(.WIDTH(24)) u_gain_check (
      .clk         (clk),
      .gated_clk   (gain_clk[n]),
      .test_enable (scan_en),
      .enable      ((write_strobe && address == 6'h14 + 6'(n)) || !rst_n),
      .state       ({kp[n], ki[n]})
    );
  end

  // Lock threshold
  trb_gate_check #(.WIDTH(16)) u_lock_threshold_check (
    .clk         (clk),
    .gated_clk   (lock_threshold_clk),
    .test_enable (scan_en),
    .enable      ((write_strobe && address == 6'h18) || !rst_n),
    .state       (lock_threshold)
  );

  // Sticky frame errors, opened by a clearing write or a lane's strobe
  trb_gate_check #(.WIDTH(12)) u_frame_error_check (
    .clk         (clk),
    .gated_clk   (frame_error_clk),
    .test_enable (scan_en),
    .enable      ((write_strobe && address == 6'h03) || (|flag_cut) || (|flag_long) || (|flag_early) || !rst_n),
    .state       (frame_error)
  );

  // Committed map and windows
  trb_gate_check #(.WIDTH(208)) u_committed_check (
    .clk         (clk),
    .gated_clk   (committed_clk),
    .test_enable (scan_en),
    .enable      ((write_strobe && address == 6'h01 && write_data[0]) || !rst_n),
    .state       ({sel, committed_window})
  );

endmodule
