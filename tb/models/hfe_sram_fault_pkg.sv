// ============================================================================
// hfe_sram_fault_pkg.sv : stuck-at fault controls for the macro model
// ============================================================================

package hfe_sram_fault_pkg;

  // faulty macros, by macro_key
  bit    stuck_macros [string];
  int    stuck_addr  = 0;
  int    stuck_bit   = 0;
  bit    stuck_value = 0;

  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  // A macro is named by its bank and its wrapper (u_bank2.row1_sram, or
  // reorder_sram3 at the top), because a netlist escapes, flattens and
  // prefixes the instance names between the bank and the macro.
  function automatic string macro_key(input string path);
    string roles [9];
    string key;
    int    at;
    roles = '{"row0_sram", "row1_sram", "row2_sram", "row3_sram", "stamp_sram",
              "reorder_sram0", "reorder_sram1", "reorder_sram2", "reorder_sram3"};
    key = "";
    at  = find(path, "u_bank");
    if (at >= 0 && at + 6 < path.len())
      key = {path.substr(at, at + 6), "."};
    foreach (roles[index])
      if (find(path, roles[index]) >= 0)
        return {key, roles[index]};
    return path;
  endfunction

endpackage
