// Pilaster-TRB shared parameters
package trb_pkg;

  // Distributor select reach, even, 24 to 32
  localparam int SELECT_REACH = 28;

endpackage
