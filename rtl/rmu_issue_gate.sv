// Issue gate and outstanding warps

module rmu_issue_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        hold,

  input  logic        issue_valid,
  input  logic [5:0]  issue_warp,
  input  logic [31:0] issue_mask,
  output logic        issue_ready,

  input  logic        clear_valid,
  input  logic [5:0]  clear_warp,

  output logic [7:0]  bank_issue_valid,
  output logic [2:0]  bank_issue_slot,
  output logic [31:0] bank_issue_mask,

  output logic        issue_error,
  output logic        outstanding_any
);

  logic        gate_valid;
  logic [5:0]  gate_warp;
  logic [31:0] gate_mask;
  logic [63:0] outstanding;
  logic        gate_conflict;
  logic        forward;
  logic        accept;

  // Accept issues once the banks are out of reset and no BIST waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= core_ready && !hold;
    end
  end

  // The synchronized reset falls with the pin, so no issue is taken at the
  // edge after a core reset starts
  assign issue_ready = accept && rst_n;

  // Capture the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
    end else begin
      gate_valid <= issue_valid && issue_ready;
    end
  end

  // Load the fields every cycle. gate_valid qualifies them, and an enable would load the late issue_valid with 38 multiplexers.
  always_ff @(posedge clk) begin
    gate_warp <= issue_warp;
    gate_mask <= issue_mask;
  end

  // Drop an issue for an outstanding warp or with an empty mask
  assign gate_conflict = outstanding[gate_warp] || (gate_mask == '0);
  assign issue_error   = gate_valid && gate_conflict;
  assign forward       = gate_valid && !gate_conflict;

  // Forward to the owning bank in the same cycle
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_issue_valid[b] = forward && (gate_warp[2:0] == 3'(b));
    end
  end

  assign bank_issue_slot = gate_warp[5:3];
  assign bank_issue_mask = gate_mask;

  // Set on forward, clear after the last reissue beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int w = 0; w < 64; w++) begin
        if (forward && gate_warp == 6'(w)) begin
          outstanding[w] <= 1'b1;
        end else if (clear_valid && clear_warp == 6'(w)) begin
          outstanding[w] <= 1'b0;
        end
      end
    end
  end

  assign outstanding_any = |outstanding;

endmodule
