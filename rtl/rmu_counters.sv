// Core-side registers and conflict counters

module rmu_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  conflict_overlap,
  input  logic [7:0]  conflict_outside,
  input  logic [7:0]  conflict_free,
  input  logic        issue_error,

  input  logic        status_idle,
  input  logic        status_pending,
  input  logic        status_active,
  input  logic        status_done,

  input  logic        request,
  input  logic [5:0]  request_index,
  input  logic        request_write,
  input  logic        request_data,
  output logic        acknowledge,
  output logic [15:0] read_data
);

  localparam logic [2:0] INDEX_CONTROL       = 3'd1;
  localparam logic [2:0] INDEX_COUNTER_CLEAR = 3'd2;
  localparam logic [2:0] INDEX_STATUS        = 3'd3;
  localparam logic [2:0] INDEX_ISSUE_ERRORS  = 3'd4;

  logic                  request_synced;
  logic                  access;
  logic                  count_enable;
  logic                  counter_clear;
  logic [2:0][7:0]       bank_event;
  logic [23:0][15:0]     bank_count;
  logic [15:0]           issue_errors;
  logic [15:0]           selected;

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // Register the bank pulses near the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_event <= '0;
    end else begin
      bank_event <= {conflict_free, conflict_outside, conflict_overlap};
    end
  end

  // Take one access per rising edge of the request
  rmu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign access = request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Decode only the low index bits, because the APB side forwards writes to CONTROL and COUNTER_CLEAR alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (access && request_write && request_index[2:0] == INDEX_CONTROL) begin
      count_enable <= request_data;
    end
  end

  assign counter_clear = access && request_write && request_index[2:0] == INDEX_COUNTER_CLEAR && request_data;

  // Count with saturation, clear first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_errors <= '0;
    end else if (counter_clear) begin
      issue_errors <= '0;
    end else if (count_enable && issue_error) begin
      issue_errors <= saturating_increment(issue_errors);
    end
  end

  // Bank counters in the order overlap, outside, free slot, eight banks each
  for (genvar c = 0; c < 24; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_count[c] <= '0;
      end else if (counter_clear) begin
        bank_count[c] <= '0;
      end else if (count_enable && bank_event[c / 8][c % 8]) begin
        bank_count[c] <= saturating_increment(bank_count[c]);
      end
    end
  end

  // Select the read value from the mapped word addresses that the APB side sends
  always_comb begin
    selected = '0;
    if (request_index[5]) begin
      if (request_index[1:0] != 2'd3) begin
        selected = bank_count[{request_index[1:0], request_index[4:2]}];
      end
    end else begin
      case (request_index[2:0])
        INDEX_CONTROL:      selected = {15'd0, count_enable};
        INDEX_STATUS:       selected = {12'd0, status_done, status_active, status_pending, status_idle};
        INDEX_ISSUE_ERRORS: selected = issue_errors;
        default:            selected = '0;
      endcase
    end
  end

  // Hold the read value while the acknowledge is high, and through a core
  // reset, so that the APB side's last completion before it sees the reset
  // returns the value read before the reset
  always_ff @(posedge clk) begin
    if (access && rst_n) begin
      read_data <= selected;
    end
  end

endmodule
