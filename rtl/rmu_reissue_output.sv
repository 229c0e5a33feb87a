// Reissue bus, skid buffer and output register

module rmu_reissue_output #(
  // Stall rises at two entries and four more beats are already read by then
  parameter int SKID_DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       bank_valid,
  input  logic [7:0][2:0]  bank_slot,
  input  logic [7:0][1:0]  bank_reg,
  input  logic [7:0][1:0]  bank_group,
  input  logic [7:0][7:0]  bank_lane_mask,
  input  logic [7:0][255:0] bank_data,
  input  logic [7:0]       bank_last,

  input  logic             reissue_ready,
  output logic             reissue_valid,
  output logic [5:0]       reissue_warp,
  output logic [1:0]       reissue_reg,
  output logic [1:0]       reissue_group,
  output logic [7:0]       reissue_lane_mask,
  output logic [255:0]     reissue_data,
  output logic             reissue_warp_ready,

  output logic             stall,
  output logic             clear_valid,
  output logic [5:0]       clear_warp,
  output logic             empty
);

  localparam int READS_IN_FLIGHT = 4;
  localparam int STALL_LEVEL     = SKID_DEPTH - READS_IN_FLIGHT;
  localparam int POINTER_WIDTH   = $clog2(SKID_DEPTH);

  typedef struct packed {
    logic [5:0]   warp;
    logic [1:0]   reg_index;
    logic [1:0]   group;
    logic [7:0]   lane_mask;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic         valid;
    logic         last;
    logic [2:0]   slot;
    logic [1:0]   reg_index;
    logic [1:0]   group;
    logic [7:0]   lane_mask;
    logic [255:0] data;
  } term_t;

  term_t [7:0]                    term;
  term_t                          row_east;
  term_t                          row_middle;
  term_t                          row_west;
  term_t                          leg_west;
  term_t                          leg_east;
  term_t                          leg;
  term_t                          bus_term;
  logic [2:0]                     bus_bank;

  beat_t                          bus_beat;
  logic                           bus_valid;
  logic                           bus_last;

  beat_t [SKID_DEPTH-1:0]         skid_beat;
  logic  [SKID_DEPTH-1:0]         skid_last;
  logic  [POINTER_WIDTH-1:0]      write_pointer;
  logic  [POINTER_WIDTH-1:0]      read_pointer;
  logic  [SKID_DEPTH-1:0]         level;
  logic  [SKID_DEPTH-1:0]         level_next;
  logic                           skid_empty;
  logic                           push;
  logic                           pop;

  beat_t                          out_beat;
  logic                           out_valid;
  logic                           out_last;
  logic                           out_load;
  logic                           out_clk;

  // Gather each bank's term, which is zero while its valid is low
  for (genvar b = 0; b < 8; b++) begin : g_term
    assign term[b] = '{
      valid:     bank_valid[b],
      last:      bank_last[b],
      slot:      bank_slot[b],
      reg_index: bank_reg[b],
      group:     bank_group[b],
      lane_mask: bank_lane_mask[b],
      data:      bank_data[b]
    };
  end

  // OR the terms in the order in which the hub passes the banks, so that one
  // bus crosses each channel. Each join is a module of its own, because
  // synthesis would otherwise merge them into wide gates that pull every bus
  // to one place.
  rmu_bus_join u_row_east   (.near_term(term[2]),    .far_term(term[3]),    .joined(row_east));
  rmu_bus_join u_row_middle (.near_term(term[1]),    .far_term(row_east),   .joined(row_middle));
  rmu_bus_join u_row_west   (.near_term(term[0]),    .far_term(row_middle), .joined(row_west));
  rmu_bus_join u_leg_west   (.near_term(term[4]),    .far_term(term[6]),    .joined(leg_west));
  rmu_bus_join u_leg_east   (.near_term(term[5]),    .far_term(term[7]),    .joined(leg_east));
  rmu_bus_join u_leg        (.near_term(leg_west),   .far_term(leg_east),   .joined(leg));
  rmu_bus_join u_bus        (.near_term(row_west),   .far_term(leg),        .joined(bus_term));

  // Encode the bank number from the one-hot valids
  always_comb begin
    bus_bank = '0;
    for (int b = 0; b < 8; b++) begin
      bus_bank = bus_bank | (bank_valid[b] ? 3'(b) : 3'd0);
    end
  end

  // Register the bus at the west end, because a far bank's beat takes most
  // of a cycle to get there. The register is one more beat in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= bus_term.valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_last           <= bus_term.last;
    bus_beat.warp      <= {bus_term.slot, bus_bank};
    bus_beat.reg_index <= bus_term.reg_index;
    bus_beat.group     <= bus_term.group;
    bus_beat.lane_mask <= bus_term.lane_mask;
    bus_beat.data      <= bus_term.data;
  end

  // Write every beat into the skid, with no bypass to the output register,
  // so that the entries' clock-gate enables come from flops alone and never
  // wait for reissue_ready
  assign out_load   = !out_valid || reissue_ready;
  assign skid_empty = !level[0];
  assign pop        = !skid_empty && out_load;
  assign push       = bus_valid;

  // Keep the occupancy as a thermometer so that the stall compare is one bit
  always_comb begin
    level_next = level;
    if (push && !pop) begin
      level_next = {level[SKID_DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      level_next = {1'b0, level[SKID_DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      level <= level_next;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SKID_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(SKID_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Write one entry a beat through its own clock gate
  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry_beat;
    logic  entry_last;

    rmu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_WIDTH'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= bus_beat;
      entry_last <= bus_last;
    end

    assign skid_beat[e] = entry_beat;
    assign skid_last[e] = entry_last;
  end

  // Stop the bank reads while the skid fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= level_next[STALL_LEVEL-1];
    end
  end

  // Hold the output register while reissue_ready is low
  rmu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_beat[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_load) begin
      out_valid <= !skid_empty;
      out_last  <= !skid_empty && skid_last[read_pointer];
    end
  end

  // The synchronized reset falls with the pin, so no beat leaves at the edge
  // after a core reset starts
  assign reissue_valid      = out_valid && rst_n;
  assign reissue_warp       = out_beat.warp;
  assign reissue_reg        = out_beat.reg_index;
  assign reissue_group      = out_beat.group;
  assign reissue_lane_mask  = out_beat.lane_mask;
  assign reissue_data       = out_beat.data;
  assign reissue_warp_ready = out_last && rst_n;

  // Free the outstanding bit of a warp whose last beat left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= out_valid && out_last && reissue_ready;
    end
  end

  always_ff @(posedge clk) begin
    clear_warp <= out_beat.warp;
  end

  assign empty = !bus_valid && skid_empty && !out_valid;

endmodule
