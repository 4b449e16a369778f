// Clock gate test enable check
module trb_test_enable_check (
  input  logic clk,
  input  logic test_enable,
  input  logic scan_en
);

  // Compare every gate's test enable with scan_en
  assert property (@(posedge clk) test_enable === scan_en)
    else $error("%m: clock gate test enable %b with scan_en %b", test_enable, scan_en);

endmodule
