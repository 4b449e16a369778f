// Core register file
module trb_regs
  import trb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the bridge
  input  logic             access,
  input  logic             write,
  input  logic [5:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  output logic             error,

  // Committed grid map and windows
  output logic [159:0]     sel,
  output logic [3:0][11:0] cfg_window,

  // Loop filters
  output logic [3:0]       loop_enable,
  output logic [3:0][11:0] kp,
  output logic [3:0][11:0] ki,
  output logic [15:0]      lock_threshold,
  output logic [3:0]       timing_write,
  input  logic [3:0][15:0] timing_word,
  input  logic [3:0][15:0] captured_error,
  input  logic [3:0]       locked,
  input  logic [3:0]       lock_lost,

  // Frame error strobes
  input  logic [3:0]       flag_cut,
  input  logic [3:0]       flag_long,
  input  logic [3:0]       flag_early
);

  // Word addresses
  localparam logic [5:0] ID_ADDRESS = 6'h00;
  localparam logic [5:0] CTRL_ADDRESS = 6'h01;
  localparam logic [5:0] STATUS_ADDRESS = 6'h02;
  localparam logic [5:0] FRAME_ERR_ADDRESS = 6'h03;
  localparam logic [5:0] GRID_ADDRESS = 6'h04;
  localparam logic [5:0] WINDOW_ADDRESS = 6'h0c;
  localparam logic [5:0] LOOP_ADDRESS = 6'h10;
  localparam logic [5:0] GAIN_ADDRESS = 6'h14;
  localparam logic [5:0] LOCK_THRESH_ADDRESS = 6'h18;
  localparam logic [5:0] TIMING_ADDRESS = 6'h1c;
  localparam logic [5:0] ERROR_ADDRESS = 6'h20;

  // Reset values
  localparam logic [4:0]  IDENTITY_CODE = 5'(SELECT_REACH / 2);
  localparam logic [11:0] WINDOW_DEFAULT = {6'd56, 6'd0};
  localparam logic [11:0] KP_DEFAULT = 12'd64;
  localparam logic [11:0] KI_DEFAULT = 12'd4;
  localparam logic [15:0] LOCK_THRESH_DEFAULT = 16'd256;
  localparam logic [31:0] ID_VALUE = {16'h5452, 8'h02, 8'(SELECT_REACH)};

  logic                write_strobe;
  logic [5:0]          new_start;
  logic [5:0]          new_gap;
  logic                window_valid;
  logic                commit;
  logic                frame_error_write;
  logic [3:0][2:0]     frame_error;
  logic [3:0][2:0]     frame_error_set;
  logic                status_write;
  logic [3:0]          lost;
  logic                frame_error_clk;
  logic [7:0][19:0]    grid;
  logic [3:0][11:0]    window;
  logic                lock_threshold_clk;
  logic                committed_clk;
  logic [3:0][11:0]    committed_window;
  logic [3:0][11:0]    window_delay;
  logic                mapped;
  logic [2:0]          grid_index;

  assign write_strobe = access && write;
  assign grid_index = 3'(address - GRID_ADDRESS);

  // Accept a window whose gap is 1 or more and whose last upper word is 59 at most
  assign new_start = write_data[5:0];
  assign new_gap = write_data[13:8];
  assign window_valid = new_gap != 6'd0 && 7'(new_start) + 7'(new_gap) <= 7'd56;

  // Staging grid map, four codes a register
  for (genvar g = 0; g < 8; g++) begin : grid_register
    logic        gated_clk;
    logic [19:0] codes;

    trb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write_strobe && address == GRID_ADDRESS + 6'(g)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int j = 0; j < 4; j++) begin
        if (!rst_n) begin
          codes[5 * j +: 5] <= IDENTITY_CODE;
        end else begin
          codes[5 * j +: 5] <= write_data[8 * j +: 5];
        end
      end
    end

    assign grid[g] = codes;
  end

  // Per-lane registers
  for (genvar n = 0; n < 4; n++) begin : lane_register
    logic        window_clk;
    logic        loop_clk;
    logic        gain_clk;
    logic [11:0] window_value;
    logic        enable_value;
    logic [11:0] kp_value;
    logic [11:0] ki_value;

    // Staging window, an invalid write is refused
    trb_clock_gate u_window_gate (
      .clk         (clk),
      .enable      ((write_strobe && address == WINDOW_ADDRESS + 6'(n) && window_valid) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (!rst_n) begin
        window_value <= WINDOW_DEFAULT;
      end else begin
        window_value <= {new_gap, new_start};
      end
    end

    // Loop enable
    trb_clock_gate u_loop_gate (
      .clk         (clk),
      .enable      ((write_strobe && address == LOOP_ADDRESS + 6'(n)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (loop_clk)
    );

    always_ff @(posedge loop_clk) begin
      if (!rst_n) begin
        enable_value <= 1'b0;
      end else begin
        enable_value <= write_data[0];
      end
    end

    // Loop gains
    trb_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      ((write_strobe && address == GAIN_ADDRESS + 6'(n)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (!rst_n) begin
        kp_value <= KP_DEFAULT;
        ki_value <= KI_DEFAULT;
      end else begin
        kp_value <= write_data[11:0];
        ki_value <= write_data[27:16];
      end
    end

    assign window[n] = window_value;
    assign loop_enable[n] = enable_value;
    assign kp[n] = kp_value;
    assign ki[n] = ki_value;
    assign timing_write[n] = write_strobe && address == TIMING_ADDRESS + 6'(n);
    assign frame_error_set[n] = {flag_early[n], flag_long[n], flag_cut[n]};
  end

  // Lock threshold
  trb_clock_gate u_lock_threshold_gate (
    .clk         (clk),
    .enable      ((write_strobe && address == LOCK_THRESH_ADDRESS) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lock_threshold_clk)
  );

  always_ff @(posedge lock_threshold_clk) begin
    if (!rst_n) begin
      lock_threshold <= LOCK_THRESH_DEFAULT;
    end else begin
      lock_threshold <= write_data[15:0];
    end
  end

  // Sticky frame errors, a set beats a clear in the same cycle
  assign frame_error_write = write_strobe && address == FRAME_ERR_ADDRESS;

  trb_clock_gate u_frame_error_gate (
    .clk         (clk),
    .enable      (frame_error_write || (|frame_error_set) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_error_clk)
  );

  always_ff @(posedge frame_error_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        frame_error[n] <= '0;
      end else if (frame_error_write) begin
        frame_error[n] <= frame_error_set[n] | (frame_error[n] & ~write_data[4 * n +: 3]);
      end else begin
        frame_error[n] <= frame_error_set[n] | frame_error[n];
      end
    end
  end

  // Sticky loss of lock, a set beats a clear in the same cycle. These are
  // plain registers on the free clock with a synchronous clear, because the
  // change is made in metal from spare flops, which have no reset and no
  // clock gate.
  assign status_write = write_strobe && address == STATUS_ADDRESS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= '0;
    end else if (status_write) begin
      lost <= lock_lost | (lost & ~write_data[7:4]);
    end else begin
      lost <= lock_lost | lost;
    end
  end

  // Commit the staging registers in one cycle
  assign commit = write_strobe && address == CTRL_ADDRESS && write_data[0];

  trb_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      sel <= {32{IDENTITY_CODE}};
      committed_window <= {4{WINDOW_DEFAULT}};
    end else begin
      sel <= grid;
      committed_window <= window;
    end
  end

  // Delay the windows by two cycles, the lanes see a beat two cycles after the distributor
  always_ff @(posedge clk) begin
    window_delay <= committed_window;
    cfg_window <= window_delay;
  end

  // Read data
  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (address)
      ID_ADDRESS: begin
        read_data = ID_VALUE;
      end
      CTRL_ADDRESS: begin
        read_data = '0;
      end
      STATUS_ADDRESS: begin
        read_data = 32'({lost, locked});
      end
      FRAME_ERR_ADDRESS: begin
        for (int n = 0; n < 4; n++) begin
          read_data[4 * n +: 3] = frame_error[n];
        end
      end
      GRID_ADDRESS, GRID_ADDRESS + 6'd1, GRID_ADDRESS + 6'd2, GRID_ADDRESS + 6'd3,
      GRID_ADDRESS + 6'd4, GRID_ADDRESS + 6'd5, GRID_ADDRESS + 6'd6, GRID_ADDRESS + 6'd7: begin
        for (int j = 0; j < 4; j++) begin
          read_data[8 * j +: 5] = grid[grid_index][5 * j +: 5];
        end
      end
      WINDOW_ADDRESS, WINDOW_ADDRESS + 6'd1, WINDOW_ADDRESS + 6'd2, WINDOW_ADDRESS + 6'd3: begin
        read_data[5:0] = window[address[1:0]][5:0];
        read_data[13:8] = window[address[1:0]][11:6];
      end
      LOOP_ADDRESS, LOOP_ADDRESS + 6'd1, LOOP_ADDRESS + 6'd2, LOOP_ADDRESS + 6'd3: begin
        read_data[0] = loop_enable[address[1:0]];
      end
      GAIN_ADDRESS, GAIN_ADDRESS + 6'd1, GAIN_ADDRESS + 6'd2, GAIN_ADDRESS + 6'd3: begin
        read_data[11:0] = kp[address[1:0]];
        read_data[27:16] = ki[address[1:0]];
      end
      LOCK_THRESH_ADDRESS: begin
        read_data[15:0] = lock_threshold;
      end
      TIMING_ADDRESS, TIMING_ADDRESS + 6'd1, TIMING_ADDRESS + 6'd2, TIMING_ADDRESS + 6'd3: begin
        read_data[15:0] = timing_word[address[1:0]];
      end
      ERROR_ADDRESS, ERROR_ADDRESS + 6'd1, ERROR_ADDRESS + 6'd2, ERROR_ADDRESS + 6'd3: begin
        read_data = 32'(signed'(captured_error[address[1:0]]));
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Unmapped address or refused window write
  assign error = !mapped || (write && address[5:2] == WINDOW_ADDRESS[5:2] && !window_valid);

endmodule
