// Reset synchronizer

module rmu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_one;
  logic stage_two;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  // Hand the reset to the pin in test mode so that scan controls it
  assign reset_out_n = test_mode ? reset_in_n : stage_two;

endmodule
