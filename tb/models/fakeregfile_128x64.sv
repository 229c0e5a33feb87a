// Register file macro model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // Find the first place of part in text, or -1
  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Match a target such as g_bank[5].u_bank.u_store.u_macro1 to this
  // instance. A flattened netlist renames the store's instances, so only the
  // bank's part and the macro's own name are compared.
  function automatic bit path_matches(input string target);
    int store;
    int macro;
    string bank_part;
    string macro_part;
    macro = find(target, "u_macro");
    if (target.len() == 0 || macro < 0) begin
      return 1'b0;
    end
    macro_part = target.substr(macro, target.len() - 1);
    if (macro_part.len() > path.len() ||
        path.substr(path.len() - macro_part.len(), path.len() - 1) != macro_part) begin
      return 1'b0;
    end
    store = find(target, "u_store");
    bank_part = "";
    if (store > 0) begin
      bank_part = target.substr(0, store - 1);
    end
    return bank_part.len() == 0 || find(path, bank_part) >= 0;
  endfunction

  function automatic bit stuck_cell(input logic [6:0] address);
    if (!rmu_macro_fault_pkg::fault_enable) begin
      return 1'b0;
    end
    if (32'(address) != rmu_macro_fault_pkg::fault_address) begin
      return 1'b0;
    end
    return path_matches(rmu_macro_fault_pkg::fault_suffix);
  endfunction

  // Apply a stuck write-mask line
  function automatic logic [63:0] write_mask(input logic [63:0] mask);
    logic [63:0] line;
    if (!rmu_macro_fault_pkg::mask_fault_enable || !path_matches(rmu_macro_fault_pkg::mask_fault_suffix)) begin
      return mask;
    end
    line = 64'd1 << rmu_macro_fault_pkg::mask_fault_bit;
    return rmu_macro_fault_pkg::mask_fault_value ? (mask | line) : (mask & ~line);
  endfunction

  // Write masked bits
  always @(posedge wclk) begin
    logic [63:0] mask;
    if (wen_in) begin
      mask = write_mask(wmask_in);
      memory[waddr_in] <= (memory[waddr_in] & ~mask) | (wdata_in & mask);
    end
  end

  // Read before the write of the same edge lands
  always @(posedge rclk) begin
    logic [63:0] word;
    if (ren_in) begin
      word = memory[raddr_in];
      if (stuck_cell(raddr_in)) begin
        word = (word & ~(64'd1 << rmu_macro_fault_pkg::fault_bit))
             | (64'(rmu_macro_fault_pkg::fault_value) << rmu_macro_fault_pkg::fault_bit);
      end
      rdata_out <= word;
    end
  end

endmodule
