// Memory fault for BIST tests

package sf_fault_pkg;

  // stuck-at bit applied by the SRAM models of one macro type
  bit          stuck_enable  = 1'b0;
  string       stuck_macro   = "";
  int unsigned stuck_address = 0;
  int unsigned stuck_bit     = 0;
  bit          stuck_value   = 1'b0;

endpackage
