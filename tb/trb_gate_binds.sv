// Clock gate checks

// Each group of gated registers is checked against the enable that the specification gives
// its gate, written out here, so a gate that opens on a wrong term trips the check.

// Test enable of every gate
bind ICGx1_ASAP7_75t_L trb_test_enable_check u_test_enable_check (
  .clk         (CLK),
  .test_enable (SE),
  .scan_en     (trb_top.scan_en)
);

// Partition outputs, by their ports alone, because some runs replace a partition by a flat netlist
bind trb_distributor trb_output_hold_check #(.WIDTH(640)) u_output_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .valid   (out_valid[0]),
  .data    (out_data)
);

bind trb_lane trb_output_hold_check #(.WIDTH(160)) u_output_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .valid   (out_valid),
  .data    (out_data)
);

bind trb_lane trb_output_hold_check #(.WIDTH(16)) u_ted_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .valid   (ted_valid),
  .data    (ted_value)
);

// Distributor D2 planes, whose enable is formed in the distributor
bind trb_select_plane trb_gate_check #(.WIDTH(32)) u_gate_check (
  .clk         (clk),
  .gated_clk   (gated_clk),
  .test_enable (trb_distributor.scan_en),
  .enable      (trb_distributor.valid || !trb_distributor.local_rst_n),
  .state       (output_bits)
);

// Lane windows and output register, named from the block buffer, so that a netlist of the lane leaves
// them out
bind trb_block_buffer trb_gate_check #(.WIDTH(12)) u_write_window_check (
  .clk         (clk),
  .gated_clk   (trb_lane.write_window_clk),
  .test_enable (scan_en),
  .enable      (tracker_idle_next),
  .state       (trb_lane.write_window)
);

bind trb_block_buffer trb_gate_check #(.WIDTH(12)) u_read_window_check (
  .clk         (clk),
  .gated_clk   (trb_lane.read_window_clk),
  .test_enable (scan_en),
  .enable      (block_done | reset),
  .state       (trb_lane.read_window)
);

bind trb_block_buffer trb_gate_check #(.WIDTH(160)) u_output_check (
  .clk         (clk),
  .gated_clk   (trb_lane.output_clk),
  .test_enable (scan_en),
  .enable      (trb_lane.result_valid | reset),
  .state       (trb_lane.out_data)
);

bind trb_block_buffer trb_gate_check #(.WIDTH(160)) u_data_check (
  .clk         (clk),
  .gated_clk   (data_clk),
  .test_enable (scan_en),
  .enable      (read_valid | reset),
  .state       (read_data)
);

// Ramp generator
bind trb_ramp_gen trb_gate_check #(.WIDTH(16)) u_active_check (
  .clk         (clk),
  .gated_clk   (active_clk),
  .test_enable (scan_en),
  .enable      (block_start | reset),
  .state       (active_word)
);

bind trb_ramp_gen trb_gate_check #(.WIDTH(72)) u_base_check (
  .clk         (clk),
  .gated_clk   (base_clk),
  .test_enable (scan_en),
  .enable      (word_valid | reset),
  .state       ({base_phase, word_copy, word_triple, word_quintuple, word_septuple})
);

bind trb_ramp_gen trb_gate_check #(.WIDTH(80)) u_address_check (
  .clk         (clk),
  .gated_clk   (address_clk),
  .test_enable (scan_en),
  .enable      (stage_valid[1] | reset),
  .state       (table_address)
);

bind trb_ramp_gen trb_gate_check #(.WIDTH(176)) u_phasor_check (
  .clk         (clk),
  .gated_clk   (phasor_clk),
  .test_enable (scan_en),
  .enable      (stage_valid[2] | reset),
  .state       ({cosine, sine})
);

// Rotators
bind trb_rotator trb_gate_check #(.WIDTH(80)) u_product_check (
  .clk         (clk),
  .gated_clk   (product_clk),
  .test_enable (scan_en),
  .enable      (input_valid | reset),
  .state       ({in_phase_cosine, quadrature_sine, in_phase_sine, quadrature_cosine})
);

bind trb_rotator trb_gate_check #(.WIDTH(26)) u_sum_check (
  .clk         (clk),
  .gated_clk   (sum_clk),
  .test_enable (scan_en),
  .enable      (product_valid | reset),
  .state       ({real_sum, imaginary_sum})
);

bind trb_rotator trb_gate_check #(.WIDTH(20)) u_result_check (
  .clk         (clk),
  .gated_clk   (result_clk),
  .test_enable (scan_en),
  .enable      (sum_valid | reset),
  .state       (rotated)
);

// Band-edge correlator
bind trb_band_edge trb_gate_check #(.WIDTH(12)) u_window_check (
  .clk         (clk),
  .gated_clk   (window_clk),
  .test_enable (scan_en),
  .enable      (window_load | reset),
  .state       ({window_start, window_gap})
);

bind trb_band_edge trb_gate_check #(.WIDTH(160)) u_store0_check (
  .clk         (clk),
  .gated_clk   (store_clk[0]),
  .test_enable (scan_en),
  .enable      (store_enable[0] | reset),
  .state       (lower_word[0])
);

bind trb_band_edge trb_gate_check #(.WIDTH(160)) u_store1_check (
  .clk         (clk),
  .gated_clk   (store_clk[1]),
  .test_enable (scan_en),
  .enable      (store_enable[1] | reset),
  .state       (lower_word[1])
);

bind trb_band_edge trb_gate_check #(.WIDTH(160)) u_store2_check (
  .clk         (clk),
  .gated_clk   (store_clk[2]),
  .test_enable (scan_en),
  .enable      (store_enable[2] | reset),
  .state       (lower_word[2])
);

bind trb_band_edge trb_gate_check #(.WIDTH(160)) u_store3_check (
  .clk         (clk),
  .gated_clk   (store_clk[3]),
  .test_enable (scan_en),
  .enable      (store_enable[3] | reset),
  .state       (lower_word[3])
);

bind trb_band_edge trb_gate_check #(.WIDTH(320)) u_product_check (
  .clk         (clk),
  .gated_clk   (product_clk),
  .test_enable (scan_en),
  .enable      (upper_valid | reset),
  .state       ({quadrature_product, in_phase_product})
);

bind trb_band_edge trb_gate_check #(.WIDTH(88)) u_pair_check (
  .clk         (clk),
  .gated_clk   (pair_clk),
  .test_enable (scan_en),
  .enable      (product_valid | reset),
  .state       (pair_sum)
);

bind trb_band_edge trb_gate_check #(.WIDTH(24)) u_word_check (
  .clk         (clk),
  .gated_clk   (word_clk),
  .test_enable (scan_en),
  .enable      (pair_valid | reset),
  .state       (word_sum)
);

bind trb_band_edge trb_gate_check #(.WIDTH(26)) u_sum_check (
  .clk         (clk),
  .gated_clk   (sum_clk),
  .test_enable (scan_en),
  .enable      (word_valid | reset),
  .state       (error_sum)
);

bind trb_band_edge trb_gate_check #(.WIDTH(16)) u_ted_check (
  .clk         (clk),
  .gated_clk   (ted_clk),
  .test_enable (scan_en),
  .enable      (last_word | reset),
  .state       (ted_value)
);

// Loop filters
bind trb_loop_filter trb_gate_check #(.WIDTH(40)) u_capture_check (
  .clk         (clk),
  .gated_clk   (capture_clk),
  .test_enable (scan_en),
  .enable      (ted_valid || !rst_n),
  .state       ({error_value, kp_captured, ki_captured})
);

bind trb_loop_filter trb_gate_check #(.WIDTH(88)) u_product_check (
  .clk         (clk),
  .gated_clk   (product_clk),
  .test_enable (scan_en),
  .enable      (valid2 || !rst_n),
  .state       ({kp_product[0], kp_product[1], ki_product[0], ki_product[1]})
);

bind trb_loop_filter trb_gate_check #(.WIDTH(38)) u_sum_check (
  .clk         (clk),
  .gated_clk   (sum_clk),
  .test_enable (scan_en),
  .enable      (valid3 || !rst_n),
  .state       ({proportional, integral_step})
);

bind trb_loop_filter trb_gate_check #(.WIDTH(48)) u_integral_check (
  .clk         (clk),
  .gated_clk   (integral_clk),
  .test_enable (scan_en),
  .enable      (valid4 || timing_write || !rst_n),
  .state       ({integral, filter_output})
);

bind trb_loop_filter trb_gate_check #(.WIDTH(24)) u_accumulator_check (
  .clk         (clk),
  .gated_clk   (accumulator_clk),
  .test_enable (scan_en),
  .enable      (valid5 || timing_write || !rst_n),
  .state       (accumulator)
);

// Output staging and register file
bind trb_output_stage trb_gate_check #(.WIDTH(160)) u_data_check (
  .clk         (clk),
  .gated_clk   (gated_clk),
  .test_enable (scan_en),
  .enable      (in_valid || !rst_n),
  .state       (out_data)
);

bind trb_regs trb_regs_gate_check u_gate_check (
  .clk                (clk),
  .grid_clk           ({grid_register[7].gated_clk, grid_register[6].gated_clk, grid_register[5].gated_clk, grid_register[4].gated_clk,
                        grid_register[3].gated_clk, grid_register[2].gated_clk, grid_register[1].gated_clk, grid_register[0].gated_clk}),
  .window_clk         ({lane_register[3].window_clk, lane_register[2].window_clk, lane_register[1].window_clk, lane_register[0].window_clk}),
  .loop_clk           ({lane_register[3].loop_clk, lane_register[2].loop_clk, lane_register[1].loop_clk, lane_register[0].loop_clk}),
  .gain_clk           ({lane_register[3].gain_clk, lane_register[2].gain_clk, lane_register[1].gain_clk, lane_register[0].gain_clk}),
  .lock_threshold_clk (lock_threshold_clk),
  .frame_error_clk    (frame_error_clk),
  .committed_clk      (committed_clk),
  .rst_n              (rst_n),
  .scan_en            (scan_en),
  .access             (access),
  .write              (write),
  .address            (address),
  .write_data         (write_data),
  .flag_cut           (flag_cut),
  .flag_long          (flag_long),
  .flag_early         (flag_early),
  .grid               (grid),
  .window             (window),
  .loop_enable        (loop_enable),
  .kp                 (kp),
  .ki                 (ki),
  .lock_threshold     (lock_threshold),
  .frame_error        (frame_error),
  .sel                (sel),
  .committed_window   (committed_window)
);
