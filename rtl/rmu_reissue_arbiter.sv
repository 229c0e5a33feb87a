// Reissue arbiter

module rmu_reissue_arbiter (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [7:0]     request,
  input  logic [7:0][1:0] length,
  input  logic           stall,
  output logic [7:0]     grant
);

  logic [4:0] reads_left;
  logic [7:0] priority_mask;
  logic [7:0] masked_request;
  logic [7:0] pick;
  logic [1:0] pick_length;
  logic       decide;
  logic       grant_now;

  function automatic logic [7:0] lowest_set(input logic [7:0] value);
    logic [7:0] result;
    logic       found;
    result = '0;
    found  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[i] && !found;
      found     = found || value[i];
    end
    return result;
  endfunction

  // Pick round-robin, starting after the last granted bank
  assign masked_request = request & priority_mask;
  assign pick = (masked_request != '0) ? lowest_set(masked_request) : lowest_set(request);

  always_comb begin
    pick_length = '0;
    for (int b = 0; b < 8; b++) begin
      pick_length = pick_length | (pick[b] ? length[b] : 2'b00);
    end
  end

  // Grant so that the next warp's first read follows the last read of this one
  assign decide    = (reads_left == 5'd0) || (reads_left == 5'd1 && !stall);
  assign grant_now = decide && (request != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= grant_now ? pick : 8'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (grant_now) begin
      for (int b = 0; b < 8; b++) begin
        priority_mask[b] <= (pick & ((8'd1 << b) - 8'd1)) != '0;
      end
    end
  end

  // Count the reads left of the granted warp, four groups a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
    end else if (grant_now) begin
      reads_left <= {3'({1'b0, pick_length} + 3'd1), 2'b00};
    end else if (reads_left != 5'd0 && !stall) begin
      reads_left <= reads_left - 5'd1;
    end
  end

endmodule
