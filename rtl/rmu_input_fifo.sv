// Return port input FIFO

module rmu_input_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 296
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             capture,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] write_data,
  output logic             empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam logic [PointerWidth-1:0] LastEntry = PointerWidth'(DEPTH - 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0]   count;

  // Write every valid beat at the write pointer
  // A bypassed beat is written too, so that the gate enable does not wait
  // for arbitration. Only push advances the pointer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    rmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture && write_pointer == PointerWidth'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LastEntry) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LastEntry) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign read_data = entry[read_pointer];

endmodule
