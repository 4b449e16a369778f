// Lane netlist with three buffer macros, for the lane power check's bad input
module trb_lane ();
  fakeregfile_128x64 macro0 ();
  fakeregfile_128x64 macro1 ();
  fakeregfile_128x64 macro2 ();
endmodule
