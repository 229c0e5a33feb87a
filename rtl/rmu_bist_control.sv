// Memory BIST sequencing on the core clock

module rmu_bist_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start_level,
  input  logic       outstanding_any,
  input  logic [7:0] bank_idle,
  input  logic       reissue_empty,
  input  logic [7:0] bank_done,

  output logic       bist_start,
  output logic       pending,
  output logic       active,
  output logic       done_all,
  output logic       idle,
  output logic       hold
);

  logic       start_synced;
  logic       start_previous;
  logic       start_rising;
  logic [1:0] pending_cycles;
  logic       armed;
  logic       launch;
  logic       launched;

  rmu_sync u_start_sync (
    .clk      (clk),
    .data_in  (start_level),
    .data_out (start_synced)
  );

  // Detect a rising start. A start still high after reset needs a new 0 then 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_synced;
    end
  end

  assign start_rising = start_synced && !start_previous;

  // Register idle: no warp outstanding, banks idle, reissue path empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !outstanding_any && (&bank_idle) && reissue_empty;
    end
  end

  // Keep a launched request pending until the run is active and the previous
  // run's done flags have cleared, or cancel it with start low. The status
  // bits then change one at a time: active rises, done_all falls and only
  // then pending falls, so no status read shows a finished run while a run
  // starts. A new rising start is a new request, which waits for the run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start_rising) begin
      pending <= 1'b1;
    end else if (!start_synced || (launched && !done_all)) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_rising || !pending) begin
      launched <= 1'b0;
    end else if (launch) begin
      launched <= 1'b1;
    end
  end

  // Wait three cycles so that an issue taken before issue_ready fell shows in idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_cycles <= '0;
    end else if (!pending) begin
      pending_cycles <= '0;
    end else if (pending_cycles != 2'd3) begin
      pending_cycles <= pending_cycles + 2'd1;
    end
  end

  assign launch = pending && start_synced && pending_cycles == 2'd3 && idle && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= launch;
    end
  end

  // Collect the banks' done flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_all <= 1'b0;
    end else begin
      done_all <= &bank_done;
    end
  end

  // Stay active until every bank has dropped done and raised it again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!active) begin
      armed <= 1'b0;
    end else if (!done_all) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
    end else if (armed && done_all) begin
      active <= 1'b0;
    end
  end

  assign hold = pending || active;

  // pending falls only while active is already high, or when start falls
  assert property (@(posedge clk) disable iff (!rst_n)
    $fell(pending) |-> $past(active) || !$past(start_synced));

endmodule
