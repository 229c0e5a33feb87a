// Merge unit reference model

package rmu_model_pkg;

  localparam int WARPS = 64;
  localparam int BANKS = 8;
  localparam int PORTS = 2;
  localparam int REGISTERS = 4;
  localparam int GROUPS = 4;
  localparam int LANES = 32;
  localparam int COUNTER_MAX = 65535;

  typedef enum int {
    CONFLICT_NONE,
    CONFLICT_FREE,
    CONFLICT_OUTSIDE,
    CONFLICT_OVERLAP
  } conflict_t;

  typedef enum int {
    SLOT_FREE,
    SLOT_MERGING,
    SLOT_DRAINING
  } slot_state_t;

  typedef struct packed {
    logic [1:0]   register_index;
    logic [1:0]   group;
    logic [7:0]   lane_mask;
    logic [255:0] data;
    logic         warp_ready;
  } reissue_beat_t;

  // One fragment as a return port sends it
  class rmu_fragment;
    int           warp;
    logic [31:0]  mask;
    logic [1:0]   beat_group[$];
    logic [1:0]   beat_register[$];
    logic [255:0] beat_data[$];
    int           next_beat;
    int           held_warp;
    int           expected_conflict;
    string        label;

    function new(int warp, logic [31:0] mask);
      this.warp = warp;
      this.mask = mask;
      next_beat = 0;
      held_warp = -1;
      expected_conflict = -1;
      label = "";
    endfunction

    function int bank();
      return warp % BANKS;
    endfunction

    function int length();
      return beat_group.size();
    endfunction

    function void add_beat(logic [1:0] register_index, logic [1:0] group, logic [255:0] data);
      beat_register.push_back(register_index);
      beat_group.push_back(group);
      beat_data.push_back(data);
    endfunction
  endclass

  class rmu_model;
    bit           count_enable;
    slot_state_t  state[WARPS];
    bit           outstanding[WARPS];
    logic [31:0]  expected[WARPS];
    logic [31:0]  accumulated[WARPS];
    logic [31:0]  written[WARPS][REGISTERS];
    logic [31:0]  lane_data[WARPS][REGISTERS][LANES];

    bit           inflight_active[BANKS][PORTS];
    int           inflight_warp[BANKS][PORTS];
    logic [31:0]  inflight_mask[BANKS][PORTS];
    bit           inflight_dropped[BANKS][PORTS];

    int           overlap_count[BANKS];
    int           outside_count[BANKS];
    int           free_count[BANKS];
    int           issue_errors;

    int           completions;
    int           reissued_warps;
    int           draining_warp;
    reissue_beat_t drain_beats[$];

    function new();
      reset();
    endfunction

    // Core reset
    function void reset();
      count_enable = 1'b1;
      for (int w = 0; w < WARPS; w++) begin
        state[w] = SLOT_FREE;
        outstanding[w] = 1'b0;
        expected[w] = '0;
        accumulated[w] = '0;
        for (int r = 0; r < REGISTERS; r++) begin
          written[w][r] = '0;
          for (int l = 0; l < LANES; l++) begin
            lane_data[w][r][l] = '0;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          inflight_active[b][p] = 1'b0;
          inflight_warp[b][p] = 0;
          inflight_mask[b][p] = '0;
          inflight_dropped[b][p] = 1'b0;
        end
      end
      clear_counters();
      completions = 0;
      reissued_warps = 0;
      draining_warp = -1;
      drain_beats.delete();
    endfunction

    function void clear_counters();
      for (int b = 0; b < BANKS; b++) begin
        overlap_count[b] = 0;
        outside_count[b] = 0;
        free_count[b] = 0;
      end
      issue_errors = 0;
    endfunction

    local function int saturate(int value);
      return (value >= COUNTER_MAX) ? COUNTER_MAX : value + 1;
    endfunction

    // Issue transferred at an edge; returns 1 when it is dropped as a protocol error
    function bit issue(int warp, logic [31:0] mask);
      if (outstanding[warp] || mask == 0) begin
        if (count_enable) begin
          issue_errors = saturate(issue_errors);
        end
        return 1'b1;
      end
      outstanding[warp] = 1'b1;
      state[warp] = SLOT_MERGING;
      expected[warp] = mask;
      accumulated[warp] = '0;
      for (int r = 0; r < REGISTERS; r++) begin
        written[warp][r] = '0;
      end
      return 1'b0;
    endfunction

    // Return beat transferred on a port; completed is set when it completes its warp
    function conflict_t beat(int port, int warp, logic [31:0] mask, logic [1:0] group,
                             logic [1:0] register_index, logic last, logic [255:0] data,
                             output bit completed);
      int          bank;
      int          other;
      int          target;
      logic [31:0] target_mask;
      bit          dropped;
      conflict_t   result;
      logic [31:0] group_lanes;

      bank = warp % BANKS;
      other = 1 - port;
      result = CONFLICT_NONE;
      completed = 1'b0;

      // Check the first beat of a fragment
      if (!inflight_active[bank][port]) begin
        target = warp;
        target_mask = mask;
        if (state[warp] != SLOT_MERGING) begin
          result = CONFLICT_FREE;
        end else if (mask == 0 || (mask & ~expected[warp]) != 0) begin
          result = CONFLICT_OUTSIDE;
        end else if ((mask & accumulated[warp]) != 0) begin
          result = CONFLICT_OVERLAP;
        end else if (inflight_active[bank][other] && !inflight_dropped[bank][other] &&
                     inflight_warp[bank][other] == warp &&
                     (mask & inflight_mask[bank][other]) != 0) begin
          result = CONFLICT_OVERLAP;
        end
        dropped = (result != CONFLICT_NONE);
        if (count_enable) begin
          case (result)
            CONFLICT_FREE: free_count[bank] = saturate(free_count[bank]);
            CONFLICT_OUTSIDE: outside_count[bank] = saturate(outside_count[bank]);
            CONFLICT_OVERLAP: overlap_count[bank] = saturate(overlap_count[bank]);
            default: ;
          endcase
        end
        if (!last) begin
          inflight_active[bank][port] = 1'b1;
          inflight_warp[bank][port] = warp;
          inflight_mask[bank][port] = mask;
          inflight_dropped[bank][port] = dropped;
        end
      end else begin
        target = inflight_warp[bank][port];
        target_mask = inflight_mask[bank][port];
        dropped = inflight_dropped[bank][port];
        if (last) begin
          inflight_active[bank][port] = 1'b0;
        end
      end

      // Write the lanes of an accepted beat
      if (!dropped) begin
        group_lanes = 32'hFF << (8 * group);
        written[target][register_index] |= target_mask & group_lanes;
        for (int i = 0; i < 8; i++) begin
          if (target_mask[8 * group + i]) begin
            lane_data[target][register_index][8 * group + i] = data[32 * i +: 32];
          end
        end
        if (last) begin
          accumulated[target] |= target_mask;
          if (accumulated[target] == expected[target]) begin
            state[target] = SLOT_DRAINING;
            completions++;
            completed = 1'b1;
          end
        end
      end
      return result;
    endfunction

    // Destination set of a slot
    function logic [3:0] destinations(int warp);
      logic [3:0] set;
      for (int r = 0; r < REGISTERS; r++) begin
        set[r] = (written[warp][r] != 0);
      end
      return set;
    endfunction

    local function void build_drain(int warp);
      reissue_beat_t item;
      drain_beats.delete();
      for (int r = 0; r < REGISTERS; r++) begin
        if (written[warp][r] != 0) begin
          for (int g = 0; g < GROUPS; g++) begin
            item.register_index = 2'(r);
            item.group = 2'(g);
            item.lane_mask = written[warp][r][8 * g +: 8];
            for (int i = 0; i < 8; i++) begin
              item.data[32 * i +: 32] = lane_data[warp][r][8 * g + i];
            end
            item.warp_ready = 1'b0;
            drain_beats.push_back(item);
          end
        end
      end
      if (drain_beats.size() != 0) begin
        drain_beats[drain_beats.size() - 1].warp_ready = 1'b1;
      end
    endfunction

    // Reissue beat transferred; returns an empty string when it is the expected one
    function string reissue(int warp, logic [1:0] register_index, logic [1:0] group,
                            logic [7:0] lane_mask, logic [255:0] data, logic warp_ready);
      reissue_beat_t item;
      string         where;

      if (draining_warp < 0) begin
        if (state[warp] != SLOT_DRAINING) begin
          return $sformatf("warp %0d reissued but it has not completed since its issue", warp);
        end
        build_drain(warp);
        if (drain_beats.size() == 0) begin
          return $sformatf("warp %0d completed with no written lane", warp);
        end
        draining_warp = warp;
      end else if (warp != draining_warp) begin
        return $sformatf("warp %0d beat interleaved with warp %0d (%0d beats left)",
                         warp, draining_warp, drain_beats.size());
      end

      item = drain_beats.pop_front();
      where = $sformatf("warp %0d reg %0d group %0d", warp, register_index, group);
      if (register_index != item.register_index || group != item.group) begin
        return $sformatf("%s: expected reg %0d group %0d", where, item.register_index, item.group);
      end
      if (lane_mask != item.lane_mask) begin
        return $sformatf("%s: lane mask %02h, expected %02h", where, lane_mask, item.lane_mask);
      end
      for (int i = 0; i < 8; i++) begin
        if (item.lane_mask[i] && data[32 * i +: 32] != item.data[32 * i +: 32]) begin
          return $sformatf("%s lane %0d: data %08h, expected %08h", where, 8 * group + i,
                           data[32 * i +: 32], item.data[32 * i +: 32]);
        end
      end
      if (warp_ready != item.warp_ready) begin
        return $sformatf("%s: warp_ready %0d, expected %0d", where, warp_ready, item.warp_ready);
      end

      if (warp_ready) begin
        state[warp] = SLOT_FREE;
        outstanding[warp] = 1'b0;
        draining_warp = -1;
        reissued_warps++;
      end
      return "";
    endfunction

    // Status
    function int outstanding_count();
      int count;
      count = 0;
      for (int w = 0; w < WARPS; w++) begin
        count += outstanding[w];
      end
      return count;
    endfunction

    function int waiting_count();
      int count;
      count = 0;
      for (int w = 0; w < WARPS; w++) begin
        count += (state[w] == SLOT_DRAINING);
      end
      return count;
    endfunction

    function int counter(int index);
      // index 0 is ISSUE_ERRORS, then OVERLAP, OUTSIDE, FREE_SLOT for each bank
      if (index == 0) begin
        return issue_errors;
      end
      case ((index - 1) % 3)
        0: return overlap_count[(index - 1) / 3];
        1: return outside_count[(index - 1) / 3];
        default: return free_count[(index - 1) / 3];
      endcase
    endfunction
  endclass

endpackage
