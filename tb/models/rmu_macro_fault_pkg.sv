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

  // Stuck write-mask line
  // The macro whose instance path ends with mask_fault_suffix sees wmask_in
  // bit mask_fault_bit as mask_fault_value on every write while
  // mask_fault_enable is set. A value of 0 leaves that column unwritten at
  // every address, a value of 1 writes it through a cleared mask bit.
  bit          mask_fault_enable = 1'b0;
  string       mask_fault_suffix = "";
  int unsigned mask_fault_bit    = 0;
  bit          mask_fault_value  = 1'b0;

endpackage
