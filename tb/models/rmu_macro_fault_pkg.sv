// Macro fault injection

package rmu_macro_fault_pkg;

  // Stuck cell
  // The macro whose instance path ends with fault_suffix (for example
  // "g_bank[3].u_bank.u_store.u_macro2") reads bit fault_bit of word
  // fault_address as fault_value while fault_enable is set.
  bit          fault_enable  = 1'b0;
  string       fault_suffix  = "";
  int unsigned fault_address = 0;
  int unsigned fault_bit     = 0;
  bit          fault_value   = 1'b0;

endpackage
