// Pilaster-TRB timing recovery bank
module trb_top (
  input  logic         clk,
  input  logic         rst_n,

  // FFT input bus
  input  logic [639:0] fft_data,
  input  logic         fft_valid,
  input  logic         fft_start,

  // Lane outputs
  output logic [159:0] lane0_data,
  output logic         lane0_valid,
  output logic         lane0_start,
  output logic [159:0] lane1_data,
  output logic         lane1_valid,
  output logic         lane1_start,
  output logic [159:0] lane2_data,
  output logic         lane2_valid,
  output logic         lane2_start,
  output logic [159:0] lane3_data,
  output logic         lane3_valid,
  output logic         lane3_start,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic                core_sync_rst_n;
  logic                core_rst_n;
  logic                apb_rst_n;
  logic [3:0][159:0]   distributed_data;
  logic [3:0]          distributed_valid;
  logic [3:0]          distributed_start;
  logic [159:0]        sel;
  logic [3:0][11:0]    cfg_window;
  logic [3:0][159:0]   lane_data;
  logic [3:0]          lane_valid;
  logic [3:0]          lane_start;
  logic [3:0][15:0]    ted_value;
  logic [3:0]          ted_valid;
  logic [3:0][15:0]    timing_word;
  logic [3:0]          flag_cut;
  logic [3:0]          flag_long;
  logic [3:0]          flag_early;
  logic [3:0][159:0]   staged_data;
  logic [3:0]          staged_valid;
  logic [3:0]          staged_start;
  logic                access;
  logic                write;
  logic [5:0]          address;
  logic [31:0]         write_data;
  logic [31:0]         read_data;
  logic                access_error;
  logic [3:0]          loop_enable;
  logic [3:0][11:0]    kp;
  logic [3:0][11:0]    ki;
  logic [15:0]         lock_threshold;
  logic [3:0]          timing_write;
  logic [3:0][15:0]    captured_error;
  logic [3:0]          locked;
  logic [3:0]          lock_lost;

  // Reset synchronizers
  trb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  trb_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // Core reset register for the partitions and the top
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  trb_distributor u_distributor (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (fft_data),
    .in_valid  (fft_valid),
    .in_start  (fft_start),
    .out_data  (distributed_data),
    .out_valid (distributed_valid),
    .out_start (distributed_start),
    .sel       (sel),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:16]),
    .scan_out  (scan_out[17:16])
  );

  trb_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (distributed_data[0]),
    .in_valid    (distributed_valid[0]),
    .in_start    (distributed_start[0]),
    .out_data    (lane_data[0]),
    .out_valid   (lane_valid[0]),
    .out_start   (lane_start[0]),
    .ted_value   (ted_value[0]),
    .ted_valid   (ted_valid[0]),
    .timing_word (timing_word[0]),
    .cfg_window  (cfg_window[0]),
    .flag_cut    (flag_cut[0]),
    .flag_long   (flag_long[0]),
    .flag_early  (flag_early[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  trb_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (distributed_data[1]),
    .in_valid    (distributed_valid[1]),
    .in_start    (distributed_start[1]),
    .out_data    (lane_data[1]),
    .out_valid   (lane_valid[1]),
    .out_start   (lane_start[1]),
    .ted_value   (ted_value[1]),
    .ted_valid   (ted_valid[1]),
    .timing_word (timing_word[1]),
    .cfg_window  (cfg_window[1]),
    .flag_cut    (flag_cut[1]),
    .flag_long   (flag_long[1]),
    .flag_early  (flag_early[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  trb_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (distributed_data[2]),
    .in_valid    (distributed_valid[2]),
    .in_start    (distributed_start[2]),
    .out_data    (lane_data[2]),
    .out_valid   (lane_valid[2]),
    .out_start   (lane_start[2]),
    .ted_value   (ted_value[2]),
    .ted_valid   (ted_valid[2]),
    .timing_word (timing_word[2]),
    .cfg_window  (cfg_window[2]),
    .flag_cut    (flag_cut[2]),
    .flag_long   (flag_long[2]),
    .flag_early  (flag_early[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  trb_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (distributed_data[3]),
    .in_valid    (distributed_valid[3]),
    .in_start    (distributed_start[3]),
    .out_data    (lane_data[3]),
    .out_valid   (lane_valid[3]),
    .out_start   (lane_start[3]),
    .ted_value   (ted_value[3]),
    .ted_valid   (ted_valid[3]),
    .timing_word (timing_word[3]),
    .cfg_window  (cfg_window[3]),
    .flag_cut    (flag_cut[3]),
    .flag_long   (flag_long[3]),
    .flag_early  (flag_early[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Loop filters and output staging, one of each for every lane
  for (genvar n = 0; n < 4; n++) begin : lane_logic
    trb_loop_filter u_loop_filter (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .ted_value      (ted_value[n]),
      .ted_valid      (ted_valid[n]),
      .loop_enable    (loop_enable[n]),
      .kp             (kp[n]),
      .ki             (ki[n]),
      .lock_threshold (lock_threshold),
      .timing_write   (timing_write[n]),
      .timing_value   (write_data[15:0]),
      .timing_word    (timing_word[n]),
      .error          (captured_error[n]),
      .locked         (locked[n]),
      .lock_lost      (lock_lost[n])
    );

    trb_output_stage u_output_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_data   (lane_data[n]),
      .in_valid  (lane_valid[n]),
      .in_start  (lane_start[n]),
      .out_data  (staged_data[n]),
      .out_valid (staged_valid[n]),
      .out_start (staged_start[n])
    );
  end

  trb_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .access      (access),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data),
    .error       (access_error)
  );

  trb_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .write          (write),
    .address        (address),
    .write_data     (write_data),
    .read_data      (read_data),
    .error          (access_error),
    .sel            (sel),
    .cfg_window     (cfg_window),
    .loop_enable    (loop_enable),
    .kp             (kp),
    .ki             (ki),
    .lock_threshold (lock_threshold),
    .timing_write   (timing_write),
    .timing_word    (timing_word),
    .captured_error (captured_error),
    .locked         (locked),
    .lock_lost      (lock_lost),
    .flag_cut       (flag_cut),
    .flag_long      (flag_long),
    .flag_early     (flag_early)
  );

  // Lane output pins
  assign lane0_data = staged_data[0];
  assign lane0_valid = staged_valid[0];
  assign lane0_start = staged_start[0];
  assign lane1_data = staged_data[1];
  assign lane1_valid = staged_valid[1];
  assign lane1_start = staged_start[1];
  assign lane2_data = staged_data[2];
  assign lane2_valid = staged_valid[2];
  assign lane2_start = staged_start[2];
  assign lane3_data = staged_data[3];
  assign lane3_valid = staged_valid[3];
  assign lane3_start = staged_start[3];

  // Top chains are stitched after synthesis
  assign scan_out[20:18] = '0;

endmodule
