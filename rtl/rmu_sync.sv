// Two-flop synchronizer

module rmu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  always_ff @(posedge clk) begin
    stage_one <= data_in;
    stage_two <= stage_one;
  end

  assign data_out = stage_two;

endmodule
