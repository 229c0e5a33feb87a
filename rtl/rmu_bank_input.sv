// Bank input stage and port arbiter

module rmu_bank_input #(
  parameter int INBUF_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret0_valid,
  input  logic [2:0]   ret0_slot,
  input  logic [31:0]  ret0_mask,
  input  logic [1:0]   ret0_group,
  input  logic [1:0]   ret0_reg,
  input  logic         ret0_last,
  input  logic [255:0] ret0_data,
  output logic         ret0_credit,

  input  logic         ret1_valid,
  input  logic [2:0]   ret1_slot,
  input  logic [31:0]  ret1_mask,
  input  logic [1:0]   ret1_group,
  input  logic [1:0]   ret1_reg,
  input  logic         ret1_last,
  input  logic [255:0] ret1_data,
  output logic         ret1_credit,

  output logic         stage_valid,
  output logic         stage_port,
  output logic         stage_first,
  output logic [2:0]   stage_slot,
  output logic [31:0]  stage_mask,
  output logic [1:0]   stage_group,
  output logic [1:0]   stage_reg,
  output logic         stage_last,
  output logic [255:0] stage_data,

  output logic [1:0]       fragment_open,
  output logic [1:0][2:0]  fragment_slot,
  output logic [1:0][31:0] fragment_mask
);

  localparam int FifoDepth = INBUF_DEPTH / 2;
  localparam int BeatWidth = 296;
  localparam int OwedWidth = $clog2(FifoDepth + 1);
  localparam int LastBit = 256;
  localparam int MaskLsb = 261;
  localparam int SlotLsb = 293;

  logic [1:0]           valid;
  logic [BeatWidth-1:0] beat [2];
  logic [BeatWidth-1:0] head [2];
  logic [BeatWidth-1:0] candidate [2];
  logic [BeatWidth-1:0] resolved [2];
  logic [1:0]           empty;
  logic [1:0]           request;
  logic [1:0]           win;
  logic                 favor_port1;
  logic [OwedWidth-1:0] owed [2];
  logic [1:0]           credit;
  logic                 stage_clk;

  assign valid[0] = ret0_valid;
  assign valid[1] = ret1_valid;
  assign beat[0] = {ret0_slot, ret0_mask, ret0_group, ret0_reg, ret0_last, ret0_data};
  assign beat[1] = {ret1_slot, ret1_mask, ret1_group, ret1_reg, ret1_last, ret1_data};

  // Port FIFOs with bypass of an empty FIFO
  for (genvar p = 0; p < 2; p++) begin : g_port
    rmu_input_fifo #(
      .DEPTH (FifoDepth),
      .WIDTH (BeatWidth)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .capture    (valid[p]),
      .push       (valid[p] && !(empty[p] && win[p])),
      .pop        (!empty[p] && win[p]),
      .write_data (beat[p]),
      .empty      (empty[p]),
      .read_data  (head[p])
    );

    assign request[p] = valid[p] || !empty[p];
    assign candidate[p] = empty[p] ? beat[p] : head[p];
  end

  // Fragment context
  // The slot and mask of a fragment's first beat are kept per port and
  // replace those fields of its later beats before the stage register, so
  // that the merge stage reads its table with a registered slot.
  for (genvar p = 0; p < 2; p++) begin : g_fragment
    assign resolved[p] = fragment_open[p]
                       ? {fragment_slot[p], fragment_mask[p], candidate[p][MaskLsb-1:0]}
                       : candidate[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fragment_open[p] <= 1'b0;
      end else if (win[p]) begin
        fragment_open[p] <= !candidate[p][LastBit];
      end
    end

    always_ff @(posedge clk) begin
      if (win[p] && !fragment_open[p]) begin
        fragment_slot[p] <= candidate[p][SlotLsb +: 3];
        fragment_mask[p] <= candidate[p][MaskLsb +: 32];
      end
    end
  end

  // Round-robin between the ports
  assign win[0] = request[0] && (!request[1] || !favor_port1);
  assign win[1] = request[1] && (!request[0] || favor_port1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_port1 <= 1'b0;
    end else if (request != 2'b00) begin
      favor_port1 <= win[0];
    end
  end

  // Stage register
  rmu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (request != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_port <= win[1];
    stage_first <= !fragment_open[win[1]];
    {stage_slot, stage_mask, stage_group, stage_reg, stage_last, stage_data} <= win[1] ? resolved[1] : resolved[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= request != 2'b00;
    end
  end

  // Return credits
  // Reset leaves FifoDepth credits owed to each port, sent one per cycle. A
  // beat that leaves the port during that run is added to it, because the
  // credit flop carries one credit per cycle.
  for (genvar p = 0; p < 2; p++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[p] <= OwedWidth'(FifoDepth);
        credit[p] <= 1'b0;
      end else begin
        credit[p] <= (owed[p] != '0) || win[p];
        if (owed[p] != '0 && !win[p]) begin
          owed[p] <= owed[p] - 1'b1;
        end
      end
    end
  end

  assign ret0_credit = credit[0];
  assign ret1_credit = credit[1];

endmodule
