// Merge stage and merge table

module rmu_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             issue_valid,
  input  logic [2:0]       issue_slot,
  input  logic [31:0]      issue_mask,

  input  logic             stage_valid,
  input  logic             stage_port,
  input  logic             stage_first,
  input  logic [2:0]       stage_slot,
  input  logic [31:0]      stage_mask,
  input  logic [1:0]       stage_group,
  input  logic [1:0]       stage_reg,
  input  logic             stage_last,
  input  logic [255:0]     stage_data,
  input  logic [1:0]       fragment_open,
  input  logic [1:0][2:0]  fragment_slot,
  input  logic [1:0][31:0] fragment_mask,

  output logic             complete,
  output logic [2:0]       complete_slot,
  output logic [3:0]       complete_dest,

  input  logic [2:0]       lane_query_slot,
  input  logic [1:0]       lane_query_reg,
  input  logic [1:0]       lane_query_group,
  output logic [7:0]       lane_query,

  output logic             conflict_overlap,
  output logic             conflict_outside,
  output logic             conflict_free,

  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic [255:0]     write_data,
  output logic [7:0]       write_lanes
);

  // Merge table
  // A slot that is not merging is free or draining, and the two behave alike
  // here, so one flag per slot holds the state. The table keeps the lanes
  // still missing rather than the accumulated mask, so that every check and
  // the completion test is one AND and a reduction.
  logic [7:0]  merging;
  logic [31:0] expected [8];
  logic [31:0] missing [8];
  logic [31:0] written [8][4];
  logic [3:0]  dest [8];
  logic [1:0]  dropped;

  logic        other_port;
  logic [7:0]  slot_outside;
  logic [7:0]  slot_taken;
  logic [7:0]  slot_filled;
  logic [7:0]  beat_lanes;
  logic        miss_free;
  logic        miss_outside;
  logic        miss_overlap;
  logic [1:0]  port_overlap;
  logic        rejected;
  logic        accept;
  logic [7:0]  issue_hit;
  logic [2:0]  write_slot;
  logic [1:0]  write_group;
  logic [1:0]  write_reg;
  logic [3:0]  write_dest;
  logic [31:0] write_word;
  logic [31:0] query_word;
  logic        write_clk;

  // Compare the beat with every slot, then select its slot
  // Each slot is compared in parallel and only the one-bit results are
  // selected by the slot field, to keep the table lookup off the merge path.
  assign other_port = !stage_port;
  assign beat_lanes = stage_mask[8 * stage_group +: 8];

  for (genvar s = 0; s < 8; s++) begin : g_compare
    assign slot_outside[s] = (stage_mask & ~expected[s]) != '0;
    assign slot_taken[s] = (stage_mask & ~missing[s]) != '0;
    assign slot_filled[s] = (missing[s] & ~stage_mask) == '0;
  end

  // Check the first beat of a fragment
  // A lane outside the expected mask is also not missing, and the priority
  // of the outside check keeps it out of the overlap count. The overlap with
  // a fragment in flight is found for both ports and selected last.
  assign miss_free = !merging[stage_slot];
  assign miss_outside = (stage_mask == '0) || slot_outside[stage_slot];

  for (genvar q = 0; q < 2; q++) begin : g_port_overlap
    assign port_overlap[q] = fragment_open[q]
                          && !dropped[q]
                          && fragment_slot[q] == stage_slot
                          && (stage_mask & fragment_mask[q]) != '0;
  end

  assign miss_overlap = slot_taken[stage_slot] || port_overlap[other_port];
  assign rejected = miss_free || miss_outside || miss_overlap;

  assign accept = stage_valid && (stage_first ? !rejected : !dropped[stage_port]);

  // Detect completion on the last beat
  assign complete = accept && stage_last && slot_filled[stage_slot];
  assign complete_slot = stage_slot;
  assign complete_dest = dest[stage_slot]
                       | ((write_slot == stage_slot) ? write_dest : 4'b0000)
                       | ((beat_lanes != '0) ? 4'(1) << stage_reg : 4'b0000);

  // Slot state and masks
  // An issue write takes priority over every merge update of its slot. A
  // beat merged in the same cycle still sees the slot free and is dropped,
  // which only a fragment sent with its issue can meet.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        expected_clk;
    logic [31:0] expected_mask;

    assign issue_hit[s] = issue_valid && issue_slot == 3'(s);

    rmu_clock_gate u_expected_gate (
      .clk       (clk),
      .enable    (issue_hit[s]),
      .scan_en   (scan_en),
      .gated_clk (expected_clk)
    );

    always_ff @(posedge expected_clk) begin
      expected_mask <= issue_mask;
    end

    assign expected[s] = expected_mask;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merging[s] <= 1'b0;
      end else if (issue_hit[s]) begin
        merging[s] <= 1'b1;
      end else if (complete && stage_slot == 3'(s)) begin
        merging[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_hit[s]) begin
        missing[s] <= issue_mask;
      end else if (accept && stage_last && stage_slot == 3'(s)) begin
        missing[s] <= missing[s] & ~stage_mask;
      end
    end

    // Record written lanes from the store write register, one cycle after
    // the merge, to keep the wide update off the merge path.
    for (genvar r = 0; r < 4; r++) begin : g_reg
      always_ff @(posedge clk) begin
        if (issue_hit[s]) begin
          written[s][r] <= '0;
          dest[s][r] <= 1'b0;
        end else if (write_enable && write_slot == 3'(s) && write_reg == 2'(r)) begin
          written[s][r] <= written[s][r] | write_word;
          dest[s][r] <= dest[s][r] || write_lanes != '0;
        end
      end
    end
  end

  // Place the written lanes at their group
  // Yosys mishandles a part-select with a variable offset on the left of an
  // assignment to an array element, so the lanes are shifted into a word.
  assign write_word = 32'(write_lanes) << (8 * write_group);

  // Add the destination still in the store write register
  assign write_dest = (write_enable && write_lanes != '0) ? 4'(1) << write_reg : 4'b0000;
  assign query_word = written[lane_query_slot][lane_query_reg];
  assign lane_query = 8'(query_word >> (8 * lane_query_group));

  // Drop flag of the fragment in flight
  always_ff @(posedge clk) begin
    if (stage_valid && stage_first) begin
      dropped[stage_port] <= rejected;
    end
  end

  // Conflict pulses, one per dropped fragment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_free <= 1'b0;
      conflict_outside <= 1'b0;
      conflict_overlap <= 1'b0;
    end else begin
      conflict_free <= stage_valid && stage_first && miss_free;
      conflict_outside <= stage_valid && stage_first && !miss_free && miss_outside;
      conflict_overlap <= stage_valid && stage_first && !miss_free && !miss_outside && miss_overlap;
    end
  end

  // Store write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= stage_slot;
    write_group <= stage_group;
    write_reg <= stage_reg;
    write_lanes <= beat_lanes;
  end

  rmu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= stage_data;
  end

  assign write_address = {write_slot, write_group, write_reg};

endmodule
