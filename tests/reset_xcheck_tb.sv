// Control outputs after reset, in four states

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int APB_CHECK_CYCLES = 40;

  // Data that nothing may use while its valid or select is low stays
  // unknown. fft_start stays low, since the distributor passes it on to the
  // lanes unqualified, as the interface states.
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [639:0] fft_data = 'x;
  logic         fft_valid = 1'b0;
  logic         fft_start = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [7:0]   apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = 'x;

  logic [3:0][159:0] lane_data;
  logic [3:0]        lane_valid;
  logic [3:0]        lane_start;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic [20:0]       scan_out;

  int unknown = 0;
  int samples = 0;
  bit controls [string];
  bit reported [string];

  trb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fft_data    (fft_data),
    .fft_valid   (fft_valid),
    .fft_start   (fft_start),
    .lane0_data  (lane_data[0]),
    .lane0_valid (lane_valid[0]),
    .lane0_start (lane_start[0]),
    .lane1_data  (lane_data[1]),
    .lane1_valid (lane_valid[1]),
    .lane1_start (lane_start[1]),
    .lane2_data  (lane_data[2]),
    .lane2_valid (lane_valid[2]),
    .lane2_start (lane_start[2]),
    .lane3_data  (lane_data[3]),
    .lane3_valid (lane_valid[3]),
    .lane3_start (lane_start[3]),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  // Start pclk a third of its period late, so that its edges fall apart from clk's
  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  task automatic check(input string name, input logic value);
    samples++;
    controls[name] = 1'b1;
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("reset xcheck: %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  // Core clock controls: the top pins and the partitions' ports as the top sees them
  task automatic check_core();
    for (int n = 0; n < 4; n++) begin
      check($sformatf("lane%0d_valid", n), lane_valid[n]);
      check($sformatf("lane%0d_start", n), lane_start[n]);
      check($sformatf("u_distributor.out_valid[%0d]", n), dut.u_distributor.out_valid[n]);
      check($sformatf("u_distributor.out_start[%0d]", n), dut.u_distributor.out_start[n]);
    end
    check("u_lane0.out_valid", dut.u_lane0.out_valid);
    check("u_lane0.out_start", dut.u_lane0.out_start);
    check("u_lane0.ted_valid", dut.u_lane0.ted_valid);
    check("u_lane0.flag_cut", dut.u_lane0.flag_cut);
    check("u_lane0.flag_long", dut.u_lane0.flag_long);
    check("u_lane0.flag_early", dut.u_lane0.flag_early);
    check("u_lane1.out_valid", dut.u_lane1.out_valid);
    check("u_lane1.out_start", dut.u_lane1.out_start);
    check("u_lane1.ted_valid", dut.u_lane1.ted_valid);
    check("u_lane1.flag_cut", dut.u_lane1.flag_cut);
    check("u_lane1.flag_long", dut.u_lane1.flag_long);
    check("u_lane1.flag_early", dut.u_lane1.flag_early);
    check("u_lane2.out_valid", dut.u_lane2.out_valid);
    check("u_lane2.out_start", dut.u_lane2.out_start);
    check("u_lane2.ted_valid", dut.u_lane2.ted_valid);
    check("u_lane2.flag_cut", dut.u_lane2.flag_cut);
    check("u_lane2.flag_long", dut.u_lane2.flag_long);
    check("u_lane2.flag_early", dut.u_lane2.flag_early);
    check("u_lane3.out_valid", dut.u_lane3.out_valid);
    check("u_lane3.out_start", dut.u_lane3.out_start);
    check("u_lane3.ted_valid", dut.u_lane3.ted_valid);
    check("u_lane3.flag_cut", dut.u_lane3.flag_cut);
    check("u_lane3.flag_long", dut.u_lane3.flag_long);
    check("u_lane3.flag_early", dut.u_lane3.flag_early);
  endtask

  // APB controls
  task automatic check_apb();
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
  endtask

  // Read STATUS once after reset. Its LOST bits are plain registers that
  // only the core reset's synchronous clear sets, so they must read 0.
  task automatic read_status();
    logic [31:0] data;
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = 8'h08;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 20);
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    samples++;
    if (waited < 20 && !$isunknown(data[7:0]) && data[7:4] == 4'b0) begin
      $display("reset xcheck: STATUS read 0x%02h after reset, LOST clear", data[7:0]);
    end else begin
      unknown++;
      $display("reset xcheck: STATUS read 0x%02h after reset in %0d pclk cycles, LOST must be 0", data[7:0], waited);
    end
  endtask

  // Assert both resets together from an unknown state, each for its
  // minimum length, then sample every control at each falling edge of its
  // clock from the end of its reset on
  initial begin
    $display("reset xcheck: starting from an unknown state");
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset xcheck: rst_n and presetn asserted at %0.3f ns", $realtime);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n = 1'b1;
        $display("reset xcheck: rst_n released after %0d clk cycles, at %0.3f ns", CORE_RESET_CYCLES, $realtime);
        repeat (CORE_CHECK_CYCLES) begin
          @(negedge clk);
          check_core();
        end
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(PCLK_PERIOD / 4);
        presetn = 1'b1;
        $display("reset xcheck: presetn released after %0d pclk cycles, at %0.3f ns", APB_RESET_CYCLES, $realtime);
        repeat (APB_CHECK_CYCLES) begin
          @(negedge pclk);
          check_apb();
        end
      end
    join
    read_status();
    $display("reset xcheck: %0d samples of %0d controls over %0d clk and %0d pclk cycles, %0d unknown",
             samples, controls.num(), CORE_CHECK_CYCLES, APB_CHECK_CYCLES, unknown);
    if (unknown > 0) begin
      $display("RESET XCHECK FAIL");
      $error("%0d control samples were unknown after reset", unknown);
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000.0);
    $display("RESET XCHECK FAIL");
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
