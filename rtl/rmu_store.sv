// Result store and BIST multiplexers

module rmu_store (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [7:0]   write_lanes,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data,

  input  logic         bist_active,
  input  logic         test_write,
  input  logic         test_read,
  input  logic [6:0]   test_address,
  input  logic [63:0]  test_data,
  input  logic [63:0]  test_mask
);

  logic        macro_write;
  logic        macro_read;
  logic [6:0]  macro_write_address;
  logic [6:0]  macro_read_address;
  logic [63:0] macro_data [4];
  logic [63:0] macro_mask [4];

  // Hand every macro pin to the BIST engine while it runs
  assign macro_write = bist_active ? test_write : write_enable;
  assign macro_read = bist_active ? test_read : read_enable;
  assign macro_write_address = bist_active ? test_address : write_address;
  assign macro_read_address = bist_active ? test_address : read_address;

  // Macro k holds lanes 2k and 2k+1 of the group
  for (genvar k = 0; k < 4; k++) begin : g_lane_pair
    assign macro_data[k] = bist_active ? test_data : write_data[64 * k +: 64];
    assign macro_mask[k] = bist_active ? test_mask : {{32{write_lanes[2 * k + 1]}}, {32{write_lanes[2 * k]}}};
  end

  fakeregfile_128x64 u_macro0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .wen_in    (macro_write),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_data[0]),
    .wmask_in  (macro_mask[0]),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_macro1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .wen_in    (macro_write),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_data[1]),
    .wmask_in  (macro_mask[1]),
    .rdata_out (read_data[127:64])
  );

  fakeregfile_128x64 u_macro2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .wen_in    (macro_write),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_data[2]),
    .wmask_in  (macro_mask[2]),
    .rdata_out (read_data[191:128])
  );

  fakeregfile_128x64 u_macro3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read),
    .wen_in    (macro_write),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_data[3]),
    .wmask_in  (macro_mask[3]),
    .rdata_out (read_data[255:192])
  );

endmodule
