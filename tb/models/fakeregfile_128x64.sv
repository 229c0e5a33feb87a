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

  function automatic bit path_ends_with(input string suffix);
    int length;
    int suffix_length;
    length = path.len();
    suffix_length = suffix.len();
    if (suffix_length == 0 || suffix_length > length) begin
      return 1'b0;
    end
    return path.substr(length - suffix_length, length - 1) == suffix;
  endfunction

  function automatic bit stuck_cell(input logic [6:0] address);
    if (!rmu_macro_fault_pkg::fault_enable) begin
      return 1'b0;
    end
    if (32'(address) != rmu_macro_fault_pkg::fault_address) begin
      return 1'b0;
    end
    return path_ends_with(rmu_macro_fault_pkg::fault_suffix);
  endfunction

  // Apply a stuck write-mask line
  function automatic logic [63:0] write_mask(input logic [63:0] mask);
    logic [63:0] line;
    if (!rmu_macro_fault_pkg::mask_fault_enable || !path_ends_with(rmu_macro_fault_pkg::mask_fault_suffix)) begin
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
