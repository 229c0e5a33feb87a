// Return port input register

module rmu_return_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic [5:0]   ret_warp,
  input  logic [31:0]  ret_mask,
  input  logic [1:0]   ret_group,
  input  logic [1:0]   ret_reg,
  input  logic         ret_last,
  input  logic [255:0] ret_data,

  output logic [7:0]   bank_valid,
  output logic [2:0]   trunk_slot,
  output logic [31:0]  trunk_mask,
  output logic [1:0]   trunk_group,
  output logic [1:0]   trunk_reg,
  output logic         trunk_last,
  output logic [255:0] trunk_data
);

  logic payload_clk;

  // Decode the bank before the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_valid[b] <= ret_valid && (ret_warp[2:0] == 3'(b));
      end
    end
  end

  // Load the payload only with a beat
  rmu_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (ret_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    trunk_slot  <= ret_warp[5:3];
    trunk_mask  <= ret_mask;
    trunk_group <= ret_group;
    trunk_reg   <= ret_reg;
    trunk_last  <= ret_last;
    trunk_data  <= ret_data;
  end

endmodule
