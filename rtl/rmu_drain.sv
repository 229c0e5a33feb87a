// Drain queue, read sequencer and bank output register

module rmu_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         complete,
  input  logic [2:0]   complete_slot,
  input  logic [3:0]   complete_dest,

  output logic [2:0]   lane_query_slot,
  output logic [1:0]   lane_query_reg,
  output logic [1:0]   lane_query_group,
  input  logic [7:0]   lane_query,

  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [255:0] read_data,

  output logic         reissue_request,
  output logic [1:0]   reissue_length,
  input  logic         reissue_grant,
  input  logic         reissue_stall,
  output logic         reissue_valid,
  output logic [2:0]   reissue_slot,
  output logic [1:0]   reissue_reg,
  output logic [1:0]   reissue_group,
  output logic [7:0]   reissue_lane_mask,
  output logic [255:0] reissue_data,
  output logic         reissue_last,
  output logic         idle
);

  logic [2:0]   queue_slot [8];
  logic [3:0]   queue_dest [8];
  logic [1:0]   queue_length [8];
  logic [3:0]   count;
  logic [3:0]   count_held;
  logic [3:0]   count_shifted;
  logic         request_held;
  logic         request_shifted;
  logic [1:0]   complete_length;

  logic         sequence_active;
  logic [2:0]   sequence_slot;
  logic [1:0]   sequence_reg;
  logic [1:0]   sequence_group;
  logic [3:0]   sequence_left;

  logic [1:0]   head_reg;
  logic [1:0]   next_reg;
  logic         current_active;
  logic         read;
  logic         group_end;
  logic         warp_end;

  logic         read_last;
  logic [7:0]   read_lanes;
  logic         fetch_valid;
  logic [6:0]   fetch_address;
  logic [7:0]   fetch_lanes;
  logic         fetch_last;
  logic         output_valid;
  logic [6:0]   output_address;
  logic [7:0]   output_lanes;
  logic         output_last;
  logic [255:0] output_data;
  logic         output_clk;

  function automatic logic [1:0] lowest_reg(input logic [3:0] set);
    if (set[0]) begin
      return 2'd0;
    end
    if (set[1]) begin
      return 2'd1;
    end
    if (set[2]) begin
      return 2'd2;
    end
    if (set[3]) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

  // Length from the destination set
  // A warp whose beats wrote no lane has an empty set. It is read as
  // register 0, so that the warp still returns with its warp-ready beat.
  function automatic logic [1:0] length_of(input logic [3:0] set);
    logic [2:0] total;
    total = 3'(set[0]) + 3'(set[1]) + 3'(set[2]) + 3'(set[3]);
    return (total == 3'd0) ? 2'd0 : 2'(total - 3'd1);
  endfunction

  // Completion queue
  // Entry 0 is the head offered to the arbiter, and its length field drives
  // reissue_length. The next value of every entry, of the count and of the
  // request is formed for a held and for a shifted queue, and the late grant
  // selects one of the two at the flop. Completion also arrives late, so the
  // slot and destination are written at the tail in every cycle (that entry
  // is empty) and only the count and the length wait for it.
  assign complete_length = length_of(complete_dest);

  for (genvar i = 0; i < 8; i++) begin : g_queue
    localparam int Behind = (i < 7) ? i + 1 : i;

    logic       tail_held;
    logic       tail_shifted;
    logic [2:0] slot_held;
    logic [2:0] slot_shifted;
    logic [3:0] dest_held;
    logic [3:0] dest_shifted;
    logic [1:0] length_held;
    logic [1:0] length_shifted;

    assign tail_held = count == 4'(i);
    assign tail_shifted = count == 4'(i + 1);

    assign slot_held = tail_held ? complete_slot : queue_slot[i];
    assign slot_shifted = tail_shifted ? complete_slot : queue_slot[Behind];
    assign dest_held = tail_held ? complete_dest : queue_dest[i];
    assign dest_shifted = tail_shifted ? complete_dest : queue_dest[Behind];
    assign length_held = (complete && tail_held) ? complete_length : queue_length[i];
    assign length_shifted = (complete && tail_shifted) ? complete_length : queue_length[Behind];

    always_ff @(posedge clk) begin
      queue_slot[i] <= reissue_grant ? slot_shifted : slot_held;
      queue_dest[i] <= reissue_grant ? dest_shifted : dest_held;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_length[i] <= '0;
      end else begin
        queue_length[i] <= reissue_grant ? length_shifted : length_held;
      end
    end
  end

  assign reissue_length = queue_length[0];

  assign count_held = complete ? count + 4'd1 : count;
  assign count_shifted = complete ? count : count - 4'd1;
  assign request_held = complete || count != '0;
  assign request_shifted = complete || count != 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      reissue_request <= 1'b0;
    end else begin
      count <= reissue_grant ? count_shifted : count_held;
      reissue_request <= reissue_grant ? request_shifted : request_held;
    end
  end

  // Read sequencer
  // The sequencer registers always hold the position of the next read. An
  // idle sequencer reloads the head's first read every cycle, and the grant
  // comes only while it is idle, so the late grant enables the first read
  // without steering the address or the lane mask lookup.
  assign head_reg = lowest_reg(queue_dest[0]);
  assign next_reg = lowest_reg(sequence_left);
  assign current_active = reissue_grant || sequence_active;
  assign read = current_active && !reissue_stall;
  assign group_end = sequence_group == 2'd3;
  assign warp_end = group_end && sequence_left == '0;

  assign lane_query_slot = sequence_slot;
  assign lane_query_reg = sequence_reg;
  assign lane_query_group = sequence_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
    end else begin
      sequence_active <= current_active && !(read && warp_end);
    end
  end

  always_ff @(posedge clk) begin
    if (read && !warp_end) begin
      sequence_group <= sequence_group + 2'd1;
      if (group_end) begin
        sequence_reg <= next_reg;
        sequence_left <= sequence_left & ~(4'(1) << next_reg);
      end
    end else if (!current_active || read) begin
      sequence_slot <= queue_slot[0];
      sequence_reg <= head_reg;
      sequence_group <= 2'd0;
      sequence_left <= queue_dest[0] & ~(4'(1) << head_reg);
    end
  end

  // Read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {sequence_slot, sequence_group, sequence_reg};
    read_lanes <= lane_query;
    read_last <= warp_end;
  end

  // Sideband while the macros read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= read_address;
    fetch_lanes <= read_lanes;
    fetch_last <= read_last;
  end

  // Bank output register
  rmu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_address <= fetch_address;
    output_lanes <= fetch_lanes;
    output_last <= fetch_last;
    output_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= fetch_valid;
    end
  end

  // Bus terms are zero while not valid
  assign reissue_valid = output_valid;
  assign reissue_slot = output_address[6:4] & {3{output_valid}};
  assign reissue_group = output_address[3:2] & {2{output_valid}};
  assign reissue_reg = output_address[1:0] & {2{output_valid}};
  assign reissue_lane_mask = output_lanes & {8{output_valid}};
  assign reissue_last = output_last && output_valid;
  assign reissue_data = output_data & {256{output_valid}};

  // Idle flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !complete && count == '0 && !current_active && !read_enable && !fetch_valid;
    end
  end

endmodule
