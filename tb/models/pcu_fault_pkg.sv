// =============================================================================
// pcu_fault_pkg.sv : stuck-bit injection for the macro models
// =============================================================================
package pcu_fault_pkg;

  // A model whose instance path ends with fault_path reads fault_bit as
  // fault_value. An empty path leaves every model fault free.
  string fault_path  = "";
  int    fault_bit   = 0;
  bit    fault_value = 1'b0;

  // Benches call these after importing the package, because Icarus does not
  // take a scoped name on the left of an assignment.
  function automatic void set_stuck_bit(string path, int bit_number, bit value);
    fault_path  = path;
    fault_bit   = bit_number;
    fault_value = value;
  endfunction

  function automatic void clear_stuck_bit();
    fault_path = "";
  endfunction

  function automatic bit path_matches(string instance_path);
    int offset;
    if (fault_path.len() == 0 || fault_path.len() > instance_path.len()) begin
      return 1'b0;
    end
    offset = instance_path.len() - fault_path.len();
    return instance_path.substr(offset, instance_path.len() - 1) == fault_path;
  endfunction

endpackage
