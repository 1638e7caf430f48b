// Memory fault for BIST tests

package sf_fault_pkg;

  // stuck-at bit applied by the SRAM models of one macro type
  bit          stuck_enable  = 1'b0;
  string       stuck_macro   = "";
  int unsigned stuck_address = 0;
  int unsigned stuck_bit     = 0;
  bit          stuck_value   = 1'b0;

  // instance filter by the slice, way and tracker bank in the model's path; -1 matches any
  int          stuck_slice   = -1;
  int          stuck_way     = -1;
  int          stuck_bank    = -1;

  // reads of the faulty word in a matching instance, so that a test can tell the fault was reached
  longint unsigned stuck_reads = 0;

  // the number that follows the last occurrence of key in an instance path, or -1
  function automatic int index_after(string path, string key);
    int start = -1;
    int value = -1;
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        start = i + key.len();
    if (start < 0)
      return -1;

    // skip separators such as "[", "_" or an escape before the digits
    while (start < path.len() && (path.getc(start) < "0" || path.getc(start) > "9"))
      start++;
    while (start < path.len() && path.getc(start) >= "0" && path.getc(start) <= "9") begin
      value = (value < 0 ? 0 : value * 10) + (path.getc(start) - "0");
      start++;
    end
    return value;
  endfunction

  // the fault applies to this macro type and instance
  function automatic bit stuck_here(string macro, string path, int unsigned address);
    if (!stuck_enable || stuck_macro != macro || stuck_address != address)
      return 0;
    if (stuck_slice >= 0 && index_after(path, "u_slice") != stuck_slice)
      return 0;
    if (stuck_way >= 0 && index_after(path, "g_way") != stuck_way)
      return 0;
    if (stuck_bank >= 0 && index_after(path, "g_bank") != stuck_bank)
      return 0;
    stuck_reads++;
    return 1;
  endfunction

endpackage
