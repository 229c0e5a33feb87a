// Test sequences

  localparam int RESERVED_WARPS = 56;

  function automatic real run_limit(string name);
    case (name)
      "apb":         return 400000.0;
      "bist":        return 200000.0;
      "reset_tap":   return 200000.0;
      "skid":        return 20000.0;
      default:       return 120000.0;
    endcase
  endfunction

  function automatic real core_reset_ns();
    real length;
    length = 48.0 * clk_period_ns;
    return (length < 40.5) ? 40.5 : length;
  endfunction

  // Common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic rmu_fragment fragment(int warp, logic [31:0] mask, logic [3:0] registers,
                                           bit lane_groups_only, int expected, string label);
    rmu_fragment result;
    result = make_fragment(warp, mask, registers, lane_groups_only);
    result.expected_conflict = expected;
    result.label = label;
    return result;
  endfunction

  task automatic wait_accepted(input int warp, input int previous);
    int unsigned start;
    start = cycle;
    while (issue_accepted[warp] == previous) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("issue of warp %0d was not accepted", warp));
      end
    end
  endtask

  task automatic issue_and_wait(input int warp, input logic [31:0] mask);
    int previous;
    previous = issue_accepted[warp];
    issue(warp, mask);
    wait_accepted(warp, previous);
  endtask

  task automatic expect_issue_error(input int warp, input logic [31:0] mask);
    int          previous;
    int          accepted;
    int unsigned start;
    previous = issue_rejects;
    accepted = issue_accepted[warp];
    start = cycle;
    issue(warp, mask);
    while (issue_rejects == previous) begin
      @(posedge clk);
      if (cycle - start > 2000 || issue_accepted[warp] != accepted) begin
        fail($sformatf("bench: issue of warp %0d with mask %08h was meant to be an error", warp, mask));
      end
    end
  endtask

  task automatic wait_sent();
    int unsigned start;
    start = cycle;
    while (queued_fragments() != 0 || port_in_fragment[0] || port_in_fragment[1]) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("fragments were not sent");
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_completed(input int warp);
    int unsigned start;
    start = cycle;
    while (model.state[warp] != SLOT_DRAINING) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("warp %0d did not complete", warp));
      end
    end
  endtask

  // Wait until all stimulus has gone and every completed warp has come out
  task automatic wait_quiet(input string what, input bit allow_outstanding = 1'b0);
    int unsigned start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (issue_queue.size() == 0 && !issue_busy && queued_fragments() == 0 &&
          !port_in_fragment[0] && !port_in_fragment[1] && model.waiting_count() == 0 &&
          model.draining_warp < 0 && (allow_outstanding || model.outstanding_count() == 0)) begin
        break;
      end
      if (cycle - start > 40000) begin
        fail($sformatf("%s: no quiet point (issues %0d, fragments %0d, outstanding %0d, waiting %0d, draining %0d)",
                       what, issue_queue.size(), queued_fragments(), model.outstanding_count(),
                       model.waiting_count(), model.draining_warp));
      end
    end
    wait_cycles(40);
    if (model.waiting_count() != 0 || model.draining_warp >= 0) begin
      fail($sformatf("%s: a warp completed after the stimulus had ended", what));
    end
  endtask

  task automatic check_credits(input string what);
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (credits[p][b] != credit_full) begin
          fail($sformatf("%s: port %0d holds %0d credits for bank %0d, expected %0d", what, p,
                         credits[p][b], b, credit_full));
        end
      end
    end
  endtask

  task automatic wait_issue_ready(input string what);
    int unsigned start;
    start = cycle;
    while (!issue_ready_seen || !issue_ready) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("%s: issue_ready did not rise", what));
      end
    end
  endtask

  // Let the issue already offered go, and offer no more
  task automatic stop_issues();
    int unsigned start;
    issue_enable = 1'b0;
    start = cycle;
    while (issue_busy) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("issue offered before the reset was not taken");
      end
    end
  endtask

  // Reset every domain at its minimum length from time zero
  task automatic start_up();
    if (test_name == "reset_tap") begin
      tck_running = 1'b0;
    end
    fork
      begin
        #10.0;
        trst_n = 1'b1;
      end
      begin
        #40.0;
        presetn = 1'b1;
      end
      begin
        #(core_reset_ns());
        rst_n = 1'b1;
      end
    join
    wait_issue_ready("start");

    // Learn the credits each bank grants after reset
    wait_cycles(30);
    credit_full = credits[0][0];
    if (credit_full < 4 || credit_full > 6) begin
      fail($sformatf("bank 0 granted %0d credits to port 0 after reset", credit_full));
    end
    check_credits("after reset");
    note($sformatf("%0d credits per port and bank", credit_full));
  endtask

  task automatic finish_run();
    logic [31:0] status;
    bit          error;
    auto_reissue = 1'b0;
    error_percent = 0;
    ready_mode = READY_HIGH;
    wait_quiet("end of run");
    check_credits("end of run");
    check_counters("end of run");
    apb_read(ADDRESS_STATUS, status, error);
    if (error || status[2:0] !== 3'b001) begin
      fail($sformatf("STATUS %08h at the end of the run", status));
    end
    note($sformatf("%0d issues accepted, %0d dropped, %0d return beats, %0d reissue beats, %0d warps",
                   issue_accepts, issue_rejects, port_beats[0] + port_beats[1], reissue_beats,
                   model.reissued_warps));
    note($sformatf("first-beat outcomes: %0d accepted, %0d free slot, %0d outside, %0d overlap",
                   conflicts_seen[0], conflicts_seen[1], conflicts_seen[2], conflicts_seen[3]));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic start_random_traffic(input int errors);
    traffic = TRAFFIC_RANDOM;
    error_percent = errors;
    auto_reissue = 1'b1;
    warp_limit = RESERVED_WARPS;
    distinct_banks = 1'b0;
    issue_enable = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int w = 0; w < RESERVED_WARPS; w++) begin
      if (!model.outstanding[w]) begin
        issue(w, random_mask());
      end
    end
  endtask

  task automatic stop_traffic(input string what);
    auto_reissue = 1'b0;
    error_percent = 0;
    ready_mode = READY_HIGH;
    wait_quiet(what);
    gap_percent = '{default: 0};
  endtask

  // Core reset from the middle of traffic, at a random phase of clk
  task automatic core_reset(input string what);
    stop_issues();
    traffic = TRAFFIC_NONE;
    auto_reissue = 1'b0;
    flush_stimulus();
    #(random_range(999) / 1000.0 * clk_period_ns);
    rst_n = 1'b0;
    #(core_reset_ns());
    rst_n = 1'b1;
    note($sformatf("%s: rst_n held low for %0.3f ns", what, core_reset_ns()));
  endtask

  // Counter read during traffic lies between the model's counts before and after the read
  task automatic check_counter_live(input int index);
    int          previous;
    int          after;
    logic [31:0] data;
    bit          error;
    previous = model.counter(index);
    wait_cycles(40);
    apb_read(counter_address(index), data, error);
    after = model.counter(index);
    if (error || int'(data) < previous || int'(data) > after) begin
      fail($sformatf("%s read %0d during traffic, model counted %0d to %0d", counter_name(index), data,
                     previous, after));
    end
  endtask

  // Send the fragments of every outstanding warp that has none yet
  task automatic complete_outstanding();
    logic [31:0] pieces[$];
    for (int w = 0; w < WARPS; w++) begin
      if (model.outstanding[w] && model.state[w] == SLOT_MERGING && model.accumulated[w] == 0) begin
        split_mask(model.expected[w], 2, pieces);
        foreach (pieces[i]) begin
          send(random_range(1), fragment(w, pieces[i], 4'(random_range(1, 15)), 1'b0, CONFLICT_NONE,
                                           "completes an outstanding warp"));
        end
      end
    end
  endtask

  // Latency of one warp with nothing else in the unit
  task automatic measure_latency(input int warp, input int port, input logic [31:0] mask,
                                 input logic [3:0] registers, input bit lane_groups_only,
                                 inout int worst);
    issue_and_wait(warp, mask);
    send(port, fragment(warp, mask, registers, lane_groups_only, CONFLICT_NONE, "latency"));
    wait_quiet("latency");
    if (latency_warp != warp) begin
      fail($sformatf("latency: no reissue seen for warp %0d", warp));
    end
    note($sformatf("warp %0d (bank %0d) on port %0d: %0d cycles from last beat to first reissue beat",
                   warp, warp % BANKS, port, last_latency));
    if (last_latency > worst) begin
      worst = last_latency;
    end
  endtask

  // Warps that must leave back to back, in any order
  task automatic check_back_to_back(input int warps[$], input string what);
    int order[$];
    order = warps;
    order.sort() with (reissue_first_cycle[item]);
    for (int i = 1; i < order.size(); i++) begin
      if (reissue_first_cycle[order[i]] != reissue_last_cycle[order[i - 1]] + 1) begin
        fail($sformatf("%s: warp %0d started %0d cycles after warp %0d ended", what, order[i],
                       reissue_first_cycle[order[i]] - reissue_last_cycle[order[i - 1]], order[i - 1]));
      end
    end
  endtask

  // Sustained throughput with each port streaming whole fragments into its own bank
  task automatic test_workload();
    real return_rate;
    real reissue_rate;
    int  start;

    traffic = TRAFFIC_WORKLOAD;
    distinct_banks = 1'b1;
    auto_reissue = 1'b1;
    ready_mode = READY_HIGH;
    for (int w = 0; w < WARPS; w++) begin
      issue(w, random_mask());
    end
    start = cycle;
    while (issue_accepts < WARPS) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("workload: the first issues were not accepted");
      end
    end

    wait_cycles(600);
    window_open = 1'b1;
    wait_cycles(4000);
    window_open = 1'b0;
    auto_reissue = 1'b0;

    return_rate = real'(window_return_beats) / real'(window_cycles);
    reissue_rate = real'(window_reissue_beats) / real'(window_cycles);
    note($sformatf("window of %0d cycles: %0d return beats, %0d reissue beats", window_cycles,
                   window_return_beats, window_reissue_beats));
    note($sformatf("reissue port idle for %0d cycles of the window, %0d of them with a completed warp waiting",
                   window_idle_cycles, window_idle_waiting));
    $display("FIGURE return_beats_per_cycle %0.4f", return_rate);
    $display("FIGURE reissue_beats_per_cycle %0.4f", reissue_rate);
    wait_quiet("workload");
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;
    ready_mode = READY_HIGH;
    measure_latency(8, 0, '1, 4'hF, 1'b0, worst);
    measure_latency(63, 1, 32'h00FF_00F0, 4'b0100, 1'b1, worst);
    measure_latency(21, 0, 32'h0000_0300, 4'b1000, 1'b1, worst);
    measure_latency(6, 1, 32'hFFFF_0000, 4'b0011, 1'b1, worst);
    $display("FIGURE idle_reissue_latency_cycles %0d", worst);
  endtask

  task automatic test_errors();
    int target;
    int previous;

    // Overlap with merged lanes on one port
    issue_and_wait(9, '1);
    send(0, fragment(9, 32'h0000_FFFF, 4'b0001, 1'b1, CONFLICT_NONE, "lower half"));
    send(0, fragment(9, 32'h0000_0F00, 4'b1000, 1'b0, CONFLICT_OVERLAP, "overlap on the same port"));
    send(0, fragment(9, 32'hFFFF_0000, 4'b0001, 1'b1, CONFLICT_NONE, "upper half"));
    wait_quiet("overlap on one port");

    // Overlap with the other port's fragment in flight
    issue_and_wait(10, '1);
    target = port_beats[0] + 3;
    send(0, fragment(10, 32'h0000_FFFF, 4'hF, 1'b0, CONFLICT_NONE, "long fragment"));
    wait (port_beats[0] >= target);
    send(1, fragment(10, 32'h0000_00F0, 4'b1100, 1'b0, CONFLICT_OVERLAP, "overlap across ports"));
    send(1, fragment(10, 32'hFFFF_0000, 4'b0011, 1'b0, CONFLICT_NONE, "rest"));
    wait_quiet("overlap across ports");

    // Lane outside the expected mask
    issue_and_wait(11, 32'h0000_FFFF);
    send(0, fragment(11, 32'h000F_F000, 4'b0100, 1'b0, CONFLICT_OUTSIDE, "outside"));
    send(0, fragment(11, 32'h0000_FFFF, 4'b0011, 1'b1, CONFLICT_NONE, "whole warp"));
    wait_quiet("lane outside");

    // Empty fragment masks, for a merging slot and for a free one
    issue_and_wait(12, 32'hF0F0_F0F0);
    send(0, fragment(12, 32'h0, 4'b0110, 1'b0, CONFLICT_OUTSIDE, "empty mask"));
    send(0, fragment(12, 32'hF0F0_F0F0, 4'b0001, 1'b0, CONFLICT_NONE, "whole warp"));
    send(1, fragment(20, 32'h0, 4'b0001, 1'b0, CONFLICT_FREE, "empty mask, free slot"));
    wait_quiet("empty mask");

    // Fragment for a free slot
    send(1, fragment(13, 32'h0000_FFFF, 4'b0001, 1'b0, CONFLICT_FREE, "free slot"));
    wait_quiet("free slot");

    // Fragment for a draining slot
    ready_mode = READY_LOW;
    issue_and_wait(14, 32'h0000_00FF);
    send(0, fragment(14, 32'h0000_00FF, 4'b0010, 1'b1, CONFLICT_NONE, "whole warp"));
    wait_completed(14);
    wait_cycles(30);
    send(1, fragment(14, 32'h0000_000F, 4'b0100, 1'b0, CONFLICT_FREE, "draining slot"));
    wait_sent();
    wait_cycles(30);
    ready_mode = READY_HIGH;
    wait_quiet("draining slot");

    // Zero-mask issue leaves the slot free
    expect_issue_error(15, 32'h0);
    send(0, fragment(15, 32'h0000_0001, 4'b0001, 1'b1, CONFLICT_FREE, "after zero-mask issue"));
    wait_sent();
    wait_cycles(30);
    issue_and_wait(15, 32'h0000_0003);
    send(0, fragment(15, 32'h0000_0003, 4'b0001, 1'b1, CONFLICT_NONE, "whole warp"));
    wait_quiet("zero-mask issue");

    // Issue for an outstanding warp, while merging
    issue_and_wait(16, 32'h0000_FFFF);
    send(0, fragment(16, 32'h0000_00FF, 4'b0001, 1'b1, CONFLICT_NONE, "first part"));
    wait_sent();
    expect_issue_error(16, '1);
    send(0, fragment(16, 32'h0000_FF00, 4'b0011, 1'b1, CONFLICT_NONE, "completes the first issue"));
    wait_quiet("issue while merging");

    // Issue for an outstanding warp, while draining and at the edge of its warp-ready beat
    ready_mode = READY_LOW;
    issue_and_wait(16, 32'h00FF_0000);
    send(0, fragment(16, 32'h00FF_0000, 4'b0101, 1'b1, CONFLICT_NONE, "whole warp"));
    wait_completed(16);
    wait_cycles(20);
    expect_issue_error(16, 32'h0000_0001);
    previous = issue_rejects;
    sync_warp = 16;
    sync_mask = 32'h0000_000F;
    sync_done = 1'b0;
    ready_mode = READY_ISSUE_SYNC;
    wait (sync_done);
    issue(16, 32'h0000_000F);
    wait_cycles(4);
    if (issue_rejects != previous + 1 || !model.outstanding[16]) begin
      fail("issue at the warp-ready edge should be an error and the one after it accepted");
    end
    send(0, fragment(16, 32'h0000_000F, 4'b1000, 1'b1, CONFLICT_NONE, "after warp-ready"));
    wait_quiet("issue at warp-ready");

    // Duplicate on the other port still in flight when the warp completes
    issue_and_wait(17, '1);
    send(0, fragment(17, 32'h0000_FFFF, 4'b0001, 1'b1, CONFLICT_NONE, "lower half"));
    wait_sent();
    target = port_beats[0] + 2;
    send(0, fragment(17, 32'hFFFF_0000, 4'hF, 1'b0, CONFLICT_NONE, "completing fragment"));
    wait (port_beats[0] >= target);
    send(1, fragment(17, 32'hFFFF_0000, 4'hF, 1'b0, CONFLICT_OVERLAP, "duplicate in flight"));
    wait_completed(17);
    if (!port_in_fragment[1]) begin
      fail("bench: the duplicate was not in flight when the warp completed");
    end
    wait_quiet("duplicate in flight");

    // A dropped fragment in flight does not block an overlapping one on the other port
    issue_and_wait(18, 32'h00FF_FFFF);
    target = port_beats[1] + 3;
    send(1, fragment(18, 32'hFF00_00FF, 4'hF, 1'b0, CONFLICT_OUTSIDE, "outside, long"));
    wait (port_beats[1] >= target);
    send(0, fragment(18, 32'h0000_00FF, 4'b0011, 1'b0, CONFLICT_NONE, "overlaps the dropped fragment"));
    send(0, fragment(18, 32'h00FF_FF00, 4'b0001, 1'b0, CONFLICT_NONE, "rest"));
    wait_quiet("dropped fragment in flight");

    check_counters("errors");
  endtask

  function automatic string warp_list(input int warps[$]);
    string text;
    text = "";
    foreach (warps[i]) begin
      text = $sformatf("%s %0d", text, warps[i]);
    end
    return text;
  endfunction

  // Grant order for warps that all wait together, round-robin from the bank granted first
  function automatic void round_robin_order(input int waiting[$], input int first_bank, output int order[$]);
    int queue[BANKS][$];
    int bank;
    foreach (waiting[i]) begin
      queue[waiting[i] % BANKS].push_back(waiting[i]);
    end
    order.delete();
    bank = first_bank;
    for (int left = waiting.size(); left > 0; left--) begin
      do begin
        bank = (bank + 1) % BANKS;
      end while (queue[bank].size() == 0);
      order.push_back(queue[bank].pop_front());
    end
  endfunction

  task automatic test_merge();
    rmu_fragment first;
    rmu_fragment second;
    int          pairs[6][2] = '{'{0, 7}, '{7, 0}, '{1, 6}, '{6, 1}, '{3, 4}, '{2, 5}};
    int          warps[$];
    int          order[$];
    int          seen[$];
    int          previous;

    ready_mode = READY_HIGH;

    // Fragments writing different registers: only written lanes go out
    issue_and_wait(0, '1);
    send(0, fragment(0, 32'h0000_FFFF, 4'b0011, 1'b0, CONFLICT_NONE, "lanes 0-15, registers 0 and 1"));
    send(1, fragment(0, 32'hFFFF_0000, 4'b0001, 1'b0, CONFLICT_NONE, "lanes 16-31, register 0"));
    wait_quiet("written lanes, two registers");

    issue_and_wait(1, '1);
    send(0, fragment(1, 32'h0000_FFFF, 4'b0110, 1'b1, CONFLICT_NONE, "registers 1 and 2"));
    send(0, fragment(1, 32'hFFFF_0000, 4'b1100, 1'b1, CONFLICT_NONE, "registers 2 and 3"));
    wait_quiet("written lanes, three registers");

    // Issue a warp again, which forgets the lanes that its previous instance wrote
    issue_and_wait(8, '1);
    send(0, fragment(8, '1, 4'hF, 1'b0, CONFLICT_NONE, "every lane and register"));
    wait_quiet("written lanes, first instance");
    issue_and_wait(8, 32'h0000_00FF);
    send(1, fragment(8, 32'h0000_00FF, 4'b0001, 1'b1, CONFLICT_NONE, "lane group 0 of register 0"));
    wait_quiet("written lanes, second instance");

    // Beats in any order, a repeated pair, and a group with none of the lanes
    issue_and_wait(3, 32'h00FF_FF00);
    first = new(3, 32'h0000_FF00);
    first.add_beat(2'd2, 2'd1, random_data());
    first.add_beat(2'd0, 2'd1, random_data());
    first.add_beat(2'd2, 2'd1, random_data());
    first.add_beat(2'd1, 2'd3, random_data());
    first.expected_conflict = CONFLICT_NONE;
    second = new(3, 32'h00FF_0000);
    second.add_beat(2'd3, 2'd2, random_data());
    second.add_beat(2'd0, 2'd2, random_data());
    second.expected_conflict = CONFLICT_NONE;
    send(0, first);
    send(1, second);
    wait_quiet("beat order");

    // Both ports' fragments of one warp into one bank
    issue_and_wait(4, '1);
    send(0, fragment(4, 32'hAAAA_AAAA, 4'hF, 1'b0, CONFLICT_NONE, "odd lanes"));
    send(1, fragment(4, 32'h5555_5555, 4'hF, 1'b0, CONFLICT_NONE, "even lanes"));
    wait_quiet("two ports into one bank");
    note($sformatf("two fragments of warp 4 into one bank: %0d cycles from last beat to first reissue beat",
                   last_latency));

    // Two warps of one bank on both ports at once
    issue_and_wait(12, '1);
    issue_and_wait(20, '1);
    send(0, fragment(12, '1, 4'hF, 1'b0, CONFLICT_NONE, "warp 12"));
    send(1, fragment(20, '1, 4'hF, 1'b0, CONFLICT_NONE, "warp 20"));
    wait_quiet("two warps of one bank");

    // Back-to-back warps of a near and a far bank
    for (int i = 0; i < 6; i++) begin
      for (int length = 0; length < 2; length++) begin
        warps.delete();
        warps.push_back(40 + pairs[i][0]);
        warps.push_back(48 + pairs[i][1]);
        issue_and_wait(warps[0], '1);
        issue_and_wait(warps[1], '1);
        send(0, fragment(warps[0], '1, (length != 0) ? 4'hF : 4'b0001, 1'b0, CONFLICT_NONE, "near or far"));
        send(1, fragment(warps[1], '1, (length != 0) ? 4'hF : 4'b0001, 1'b0, CONFLICT_NONE, "near or far"));
        wait_quiet("back to back");
        check_back_to_back(warps, $sformatf("banks %0d and %0d", pairs[i][0], pairs[i][1]));
      end
    end

    // Three short warps from near, far and near banks
    warps.delete();
    warps.push_back(32);
    warps.push_back(39);
    warps.push_back(33);
    foreach (warps[i]) begin
      issue_and_wait(warps[i], '1);
    end
    send(0, fragment(32, '1, 4'b0100, 1'b0, CONFLICT_NONE, "short warp, near"));
    send(1, fragment(39, '1, 4'b0100, 1'b0, CONFLICT_NONE, "short warp, far"));
    send(0, fragment(33, '1, 4'b0100, 1'b0, CONFLICT_NONE, "short warp, near"));
    wait_quiet("three short warps");
    check_back_to_back(warps, "three short warps");

    // Round-robin over banks with waiting warps
    // Warp 13 of bank 5 is granted alone and held in the skid buffer with
    // reissue_ready low, so every later grant chooses among all the others.
    ready_mode = READY_LOW;
    issue_and_wait(13, '1);
    send(0, fragment(13, '1, 4'hF, 1'b0, CONFLICT_NONE, "held warp"));
    wait_completed(13);
    wait_cycles(20);
    warps = '{11, 9, 14, 15, 21, 19, 26};
    foreach (warps[i]) begin
      issue_and_wait(warps[i], '1);
    end
    foreach (warps[i]) begin
      send(0, fragment(warps[i], '1, 4'b0010, 1'b0, CONFLICT_NONE, "waiting warp"));
    end
    wait_completed(warps[warps.size() - 1]);
    wait_cycles(20);
    ready_mode = READY_HIGH;
    wait_quiet("round-robin");
    round_robin_order(warps, 13 % BANKS, order);
    order.push_front(13);
    seen = order;
    seen.sort() with (reissue_first_cycle[item]);
    if (seen != order) begin
      fail($sformatf("round-robin: warps left in the order%s, expected%s", warp_list(seen), warp_list(order)));
    end
    check_back_to_back(order, "round-robin");

    // reissue_ready falls with beats in flight
    issue_and_wait(5, '1);
    send(0, fragment(5, '1, 4'hF, 1'b0, CONFLICT_NONE, "skid"));
    previous = reissue_beats;
    wait (reissue_beats >= previous + 3);
    ready_mode = READY_LOW;
    wait_cycles(20);
    ready_mode = READY_HIGH;
    wait (reissue_beats >= previous + 8);
    ready_mode = READY_LOW;
    wait_cycles(1);
    ready_mode = READY_HIGH;
    wait_cycles(2);
    ready_mode = READY_LOW;
    wait_cycles(3);
    ready_mode = READY_HIGH;
    wait_quiet("skid");

    // Many warps with reissue_ready toggling
    for (int w = 24; w < 40; w++) begin
      issue_and_wait(w, random_mask());
    end
    complete_outstanding();
    ready_mode = READY_RANDOM;
    for (int phase = 0; phase < 8; phase++) begin
      ready_percent = (phase % 2 != 0) ? 20 : 60;
      wait_cycles(60);
      if (phase == 4) begin
        ready_mode = READY_LOW;
        wait_cycles(80);
        ready_mode = READY_RANDOM;
      end
    end
    ready_mode = READY_HIGH;
    wait_quiet("reissue_ready toggling");
  endtask

  // Beats held while reissue_ready is low on an unbroken drain: the output
  // register, the two skid entries that raise the stall and the four reads
  // still in flight when the banks see it
  localparam int SKID_HELD_BEATS = 1 + 2 + 4;
  localparam int SKID_LOW_CYCLES = 12;

  // Drain 16-beat warps and hold reissue_ready low once a given number of beats has gone
  task automatic skid_run(input int warps[$], input int after);
    int total;
    int expected;

    stretch_after = after;
    stretch_left = SKID_LOW_CYCLES;
    stretch_beats = 0;
    stretch_run = 0;
    stretch_counting = 1'b0;
    ready_mode = READY_STRETCH;

    // Issue every warp, then send each one fragment of all registers and groups
    foreach (warps[i]) begin
      issue_and_wait(warps[i], random_mask());
    end
    foreach (warps[i]) begin
      send((i + after) % 2, fragment(warps[i], model.expected[warps[i]], 4'hF, 1'b0, CONFLICT_NONE,
                                     "skid"));
    end
    wait_quiet("skid");

    // Check that the held beats came out one per cycle once reissue_ready rose
    total = REGISTERS * GROUPS * warps.size();
    expected = (total - after < SKID_HELD_BEATS) ? total - after : SKID_HELD_BEATS;
    note($sformatf("warps%s: reissue_ready low after %0d of %0d beats, run of %0d beats after it rose",
                   warp_list(warps), after, total, stretch_run));
    if (stretch_left != 0) begin
      fail($sformatf("skid: reissue_ready was not held low after beat %0d of warps%s", after,
                     warp_list(warps)));
    end
    if (stretch_run < expected) begin
      fail($sformatf("skid: warps%s: %0d beats back to back after reissue_ready rose, expected %0d",
                     warp_list(warps), stretch_run, expected));
    end
  endtask

  task automatic test_skid();
    int warps[$];

    // One warp at a time, over every bank
    for (int after = 0; after < REGISTERS * GROUPS; after++) begin
      warps = '{after};
      skid_run(warps, after);
    end

    // Two warps of different banks, back to back, with the drop on either side of the seam
    for (int after = 0; after < 2 * REGISTERS * GROUPS; after++) begin
      warps = '{16 + after, 48 + 8 * ((after / 8) % 2) + (after + 3) % BANKS};
      skid_run(warps, after);
    end
    ready_mode = READY_HIGH;
  endtask

  // Drive one counter event per cycle on the issue port and on each return port until three counters saturate
  // Warp 14 (bank 6) holds lane 0 of its expected lanes 0 to 7, so a repeat of
  // lane 0 is an overlap. Warp 59 (bank 3) is never issued. The banks differ,
  // so each port keeps its one beat a cycle.
  task automatic saturate_counters();
    localparam int EVENTS = COUNTER_MAX + 2;
    int          issued;
    int          overlaps;
    int          free_slots;
    int unsigned start;
    int          counters[3] = '{0, 1 + 3 * 6, 1 + 3 * 3 + 2};

    traffic = TRAFFIC_NONE;
    clear_counters();
    issue_and_wait(14, 32'h0000_00FF);
    send(0, fragment(14, 32'h0000_0001, 4'b0001, 1'b1, CONFLICT_NONE, "holds lane 0"));
    wait_sent();

    issued = 0;
    overlaps = 0;
    free_slots = 0;
    start = cycle;
    while (issued < EVENTS || overlaps < EVENTS || free_slots < EVENTS) begin
      while (issue_queue.size() < 4 && issued < EVENTS) begin
        issue(62, 32'h0);
        issued++;
      end
      while (port_queue0.size() < 4 && overlaps < EVENTS) begin
        send(0, fragment(14, 32'h0000_0001, 4'b0001, 1'b1, CONFLICT_OVERLAP, "overlap"));
        overlaps++;
      end
      while (port_queue1.size() < 4 && free_slots < EVENTS) begin
        send(1, fragment(59, 32'h0000_0100, 4'b0010, 1'b1, CONFLICT_FREE, "free slot"));
        free_slots++;
      end
      @(posedge clk);
    end
    wait_quiet("saturation", 1'b1);
    note($sformatf("%0d events on each of three counters took %0d cycles", EVENTS, cycle - start));

    // Read the saturated counters, then every counter against the model
    foreach (counters[i]) begin
      apb_expect(counter_address(counters[i]), 32'h0000_FFFF, $sformatf("%s saturated", counter_name(counters[i])));
    end
    check_counters("after saturation");

    // Let warp 14 go and clear the counters from their maximum
    send(0, fragment(14, 32'h0000_00FE, 4'b0001, 1'b0, CONFLICT_NONE, "completes warp 14"));
    wait_quiet("after saturation");
    clear_counters();
    check_counters("after COUNTER_CLEAR from saturation");
  endtask

  task automatic test_apb();
    int          index;
    logic [11:0] unmapped[11] = '{12'h014, 12'h018, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h200, 12'h7FC,
                                  12'hFFC, 12'h002, 12'h105};
    logic [11:0] read_only[6] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_ISSUE_ERRORS, 12'h130, 12'h104,
                                  12'h178};

    // Reset values
    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after reset");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after reset");
    apb_expect(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR read");
    check_counters("after reset");

    // Nothing is counted while count_enable is 0
    set_count_enable(1'b0);
    apb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL written 0");
    expect_issue_error(33, 32'h0);
    expect_issue_error(34, 32'h0);
    send(0, fragment(35, '1, 4'b0001, 1'b0, CONFLICT_FREE, "free slot, not counted"));
    issue_and_wait(42, 32'h0000_00FF);
    send(1, fragment(42, 32'h0000_0100, 4'b0001, 1'b0, CONFLICT_OUTSIDE, "outside, not counted"));
    send(1, fragment(42, 32'h0000_00FF, 4'b0001, 1'b0, CONFLICT_NONE, "whole warp"));
    wait_quiet("count_enable 0");
    check_counters("count_enable 0");

    // Every kind of event is counted while count_enable is 1
    set_count_enable(1'b1);
    expect_issue_error(33, 32'h0);
    expect_issue_error(34, 32'h0);
    send(0, fragment(45, '1, 4'b0001, 1'b0, CONFLICT_FREE, "free slot"));
    issue_and_wait(42, 32'h0000_00FF);
    send(1, fragment(42, 32'h0000_0100, 4'b0001, 1'b0, CONFLICT_OUTSIDE, "outside"));
    send(1, fragment(42, 32'h0000_00FF, 4'b0001, 1'b0, CONFLICT_NONE, "whole warp"));
    issue_and_wait(46, '1);
    send(0, fragment(46, 32'h0000_FFFF, 4'b0001, 1'b0, CONFLICT_NONE, "lower half"));
    send(0, fragment(46, 32'h0000_000F, 4'b0001, 1'b0, CONFLICT_OVERLAP, "overlap"));
    send(0, fragment(46, 32'hFFFF_0000, 4'b0001, 1'b0, CONFLICT_NONE, "upper half"));
    wait_quiet("count_enable 1");
    check_counters("count_enable 1");

    // COUNTER_CLEAR acts on bit 0 only
    apb_write_ok(ADDRESS_COUNTER_CLEAR, 32'hFFFF_FFFE, "COUNTER_CLEAR bit 0 clear");
    check_counters("COUNTER_CLEAR written without bit 0");
    clear_counters();
    check_counters("after COUNTER_CLEAR");

    // CONTROL keeps only bit 0
    apb_write_ok(ADDRESS_CONTROL, 32'hFFFF_FFFE, "CONTROL upper bits");
    model.count_enable = 1'b0;
    apb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL upper bits read");
    set_count_enable(1'b1);
    apb_write_ok(ADDRESS_CONTROL, 32'hFFFF_FFFF, "CONTROL all ones");
    apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL all ones read");

    // STATUS idle follows the outstanding warps
    issue_and_wait(50, '1);
    wait_cycles(20);
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS with a warp outstanding");
    send(1, fragment(50, '1, 4'b1001, 1'b0, CONFLICT_NONE, "whole warp"));
    wait_quiet("STATUS");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after the warp left");

    // Counters read during traffic
    start_random_traffic(25);
    for (int i = 0; i < 12; i++) begin
      expect_issue_error(RESERVED_WARPS + (i % 8), 32'h0);
      send(i % 2, fragment(RESERVED_WARPS + (i % 8), random_mask(), 4'b0001, 1'b0, CONFLICT_FREE,
                           "free slot during traffic"));
      index = (i % 3 == 0) ? 0 : 1 + 3 * (i % 8) + (i % 3);
      check_counter_live(index);
      check_counter_live(1 + 3 * (i % 8) + 2);
    end
    stop_traffic("counters during traffic");
    check_counters("after traffic");

    // Unmapped addresses and writes to read-only registers
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], '0, "unmapped read");
      apb_expect_error(1'b1, unmapped[i], '1, "unmapped write");
    end
    foreach (read_only[i]) begin
      apb_expect_error(1'b1, read_only[i], 32'h0000_0000, "write to a read-only register");
      apb_expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
    end
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after writes");
    apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after unmapped writes");
    check_counters("after writes to read-only registers");

    // Saturate counters, which must stick at their maximum
    saturate_counters();
  endtask

  task automatic test_reset_core();
    int          accepted;
    bit          offered;
    int          offered_warp;
    logic [31:0] offered_mask;
    string       bad_cycles = "";
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          edges;
    int          id;

    // Core reset while an issue and a reissue beat are offered: neither is
    // transferred at any edge after rst_n falls, which the monitor checks
    start_random_traffic(0);
    wait_cycles(500);
    offered = 1'b0;
    for (int i = 0; i < 20000 && !offered; i++) begin
      @(negedge clk);
      offered = issue_valid && issue_ready && reissue_valid && reissue_ready;
    end
    if (!offered) begin
      fail("no cycle offered an issue and a reissue beat together before the core reset");
    end
    offered_warp = int'(issue_warp);
    offered_mask = issue_mask;
    accepted = issue_accepted[offered_warp];
    #(random_range(450) / 1000.0 * clk_period_ns);
    rst_n = 1'b0;
    traffic = TRAFFIC_NONE;
    auto_reissue = 1'b0;
    ready_mode = READY_HIGH;
    issue_enable = 1'b0;
    flush_stimulus();
    #(core_reset_ns());
    rst_n = 1'b1;
    note("core reset with an issue and a reissue beat offered");
    wait_issue_ready("after core reset with transfers offered");
    wait_accepted(offered_warp, accepted);
    send(0, fragment(offered_warp, offered_mask, 4'hF, 1'b0, CONFLICT_NONE, "issue offered through a core reset"));
    wait_quiet("after core reset with transfers offered");
    check_credits("after core reset with transfers offered");

    // Core reset alone in mid-traffic, with an issue and an APB access waiting for its end
    start_random_traffic(10);
    wait_cycles(1500);
    accepted = issue_accepted[5];
    fork
      core_reset("mid-traffic");
      begin
        wait (!rst_n);
        wait_cycles(12);
        issue(5, '1);
        issue_enable = 1'b1;
        wait (rst_n);
        @(posedge pclk);
        apb_read(ADDRESS_CONTROL, data, error);
        if (error ? (data !== 32'h0) : (data !== 32'h1)) begin
          fail($sformatf("CONTROL read right after core reset gave %08h, error %0d", data, error));
        end
      end
    join
    wait_issue_ready("after core reset");
    wait_cycles(2);
    if (issue_accepted[5] != accepted + 1 || last_issue_transfer_cycle - release_cycle > 8) begin
      fail($sformatf("issue waiting through the core reset was taken %0d cycles after it",
                     last_issue_transfer_cycle - release_cycle));
    end
    send(0, fragment(5, '1, 4'hF, 1'b0, CONFLICT_NONE, "first warp after reset"));
    wait_cycles(30);
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (b != 5 && credits[p][b] != credit_full) begin
          fail($sformatf("port %0d got %0d credits back from bank %0d after reset", p, credits[p][b], b));
        end
      end
    end
    wait_quiet("after core reset");
    check_credits("after core reset");
    check_counters("after core reset");

    // Core reset in each cycle of an APB transfer
    apb_transfer(1'b0, ADDRESS_CONTROL, '0, data, error, aborted);
    edges = apb_result_edges;
    note($sformatf("a CONTROL read takes %0d pclk edges", edges));
    for (int k = 0; k < edges; k++) begin
      set_count_enable(1'b0);
      id = apb_request_id + 1;
      fork
        apb_transfer(1'b0, ADDRESS_CONTROL, '0, data, error, aborted);
        begin
          wait ((apb_active_id == id && apb_state != APB_IDLE && apb_edges >= k) || apb_done_id == id);
          #3.7;
          rst_n = 1'b0;
          #(core_reset_ns());
          rst_n = 1'b1;
        end
      join
      // Only a read whose acknowledge has crossed by the first pclk edge after the fall finishes
      // normally, which leaves the last two cycles
      note($sformatf("core reset in APB cycle %0d: read ended with %08h, apb_pslverr %0d", k, data, error));
      if (aborted || data !== 32'h0 || (!error && k + 3 <= edges)) begin
        bad_cycles = $sformatf("%s %0d", bad_cycles, k);
      end
      wait (rst_n);
      wait_pclk(4);
      apb_expect(ADDRESS_CONTROL, 32'h1, $sformatf("CONTROL after core reset in APB cycle %0d", k));
      wait_issue_ready("after core reset in an APB transfer");
    end
    if (bad_cycles != "") begin
      fail($sformatf("APB read in progress when the core reset started did not end with apb_pslverr and zero data in cycles%s",
                     bad_cycles));
    end
    check_credits("after core resets");

    start_random_traffic(0);
    wait_cycles(800);
    stop_traffic("after core resets");
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          edges;
    int          id;
    bit          write;
    logic [31:0] value;

    start_random_traffic(0);
    for (int i = 0; i < 3; i++) begin
      expect_issue_error(RESERVED_WARPS + i, 32'h0);
    end
    wait_cycles(500);

    // APB reset alone in mid-traffic, then an access at once
    #(random_range(999) / 100.0);
    presetn = 1'b0;
    #40.0;
    presetn = 1'b1;
    apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL right after APB reset");
    apb_expect(ADDRESS_ISSUE_ERRORS, 32'(model.issue_errors), "ISSUE_ERRORS kept over APB reset");

    // APB reset in each cycle of a transfer
    apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, data, error, aborted);
    edges = apb_result_edges;
    note($sformatf("a CONTROL write takes %0d pclk edges", edges));
    for (int k = 0; k < edges + 1; k++) begin
      write = (k % 2 == 0);
      value = write ? 32'h0 : 32'h1;
      id = apb_request_id + 1;
      fork
        apb_transfer(write, write ? ADDRESS_CONTROL : ADDRESS_ISSUE_ERRORS, value, data, error, aborted);
        begin
          wait ((apb_active_id == id && apb_state != APB_IDLE && apb_edges >= k) || apb_done_id == id);
          #3.7;
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      if (!aborted && (error || (!write && data !== 32'(model.issue_errors)))) begin
        fail($sformatf("APB reset in cycle %0d: transfer completed with %08h, error %0d", k, data, error));
      end
      wait (presetn);
      apb_read(ADDRESS_CONTROL, data, error);
      if (error || (data !== 32'h1 && data !== value)) begin
        fail($sformatf("APB reset in cycle %0d: CONTROL reads %08h, error %0d", k, data, error));
      end
      apb_write_ok(ADDRESS_CONTROL, 32'h1, "CONTROL after APB reset");
      apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after APB reset");
      apb_expect(ADDRESS_ISSUE_ERRORS, 32'(model.issue_errors), "ISSUE_ERRORS after APB reset");
    end
    stop_traffic("after APB resets");
  endtask

  // Assert trst_n in cycle k of a list of steps, then return to Run-Test/Idle
  task automatic tap_reset_in_cycle(input tap_step_t update_steps[$], input int k);
    tap_step_t steps[$];
    tap_step_t pulse;
    logic      bits[$];
    for (int i = 0; i < k; i++) begin
      steps.push_back((i < update_steps.size()) ? update_steps[i] : tap_step(1'b0, 1'b0));
    end
    pulse = tap_step(1'b1, 1'b0);
    pulse.pulse_reset = 1'b1;
    steps.push_back(pulse);
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    tap_run(steps, bits);
  endtask

  // Release trst_n on a rising edge of tck with TMS at 1, then go straight to Shift-DR
  task automatic tap_release_to_idcode(input string what);
    tap_step_t steps[$];
    logic      bits[$];
    logic [31:0] code;
    tap_idle();
    steps.push_back(tap_step(1'b1, 1'b0));
    tap_run(steps, bits);
    @(negedge tck);
    #4.0;
    trst_n = 1'b0;
    @(posedge tck);
    @(posedge tck);
    trst_n = 1'b1;
    steps.delete();
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    for (int i = 0; i < 32; i++) begin
      steps.push_back(tap_step(i == 31, 1'b0));
    end
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    tap_run(steps, bits);
    for (int i = 0; i < 32; i++) begin
      code[i] = bits[4 + i];
    end
    if (code !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE after trst_n release shifted out %08h", what, code));
    end
  endtask

  task automatic test_reset_tap();
    tap_step_t   update_steps[$];
    bist_status_t status;
    logic [3:0]  ir;
    logic [127:0] captured;
    int          falls;

    // Pulse trst_n with tck stopped, which must start no BIST
    start_random_traffic(5);
    wait_cycles(1000);
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    wait_cycles(1000);
    stop_traffic("trst_n with tck stopped");

    // Start tck, release on a rising edge with TMS 1, and go by 0, 1, 0, 0 to Shift-DR
    tck_running = 1'b1;
    repeat (3) @(posedge tck);
    tap_release_to_idcode("release on a rising edge");
    tap_reset_in_cycle(update_steps, 0);
    check_idcode("release in the low phase");

    // Capture-IR, BYPASS and an unused code
    tap_ir(IR_BYPASS, ir);
    if (ir !== 4'b0101) begin
      fail($sformatf("Capture-IR gave %04b", ir));
    end
    tap_dr(8, 128'hA5, captured);
    if (captured[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS shifted out %02h for A5", captured[7:0]));
    end
    tap_ir(4'b0011, ir);
    tap_dr(8, 128'h5A, captured);
    if (captured[7:0] !== 8'hB4) begin
      fail($sformatf("unused instruction shifted out %02h for 5A, not a bypass", captured[7:0]));
    end
    tap_ir(IR_IDCODE, ir);
    check_idcode("IDCODE instruction");

    // Pause in IR and DR scans, which must neither lose nor add a bit
    tap_ir_paused(IR_BYPASS, 2, ir);
    if (ir !== 4'b0101) begin
      fail($sformatf("Capture-IR gave %04b in a paused IR scan", ir));
    end
    tap_dr_paused(8, 128'hA5, 3, captured);
    if (captured[7:0] !== 8'h4A) begin
      fail($sformatf("paused BYPASS scan shifted out %02h for A5", captured[7:0]));
    end
    tap_ir_paused(IR_IDCODE, 3, ir);
    tap_dr_paused(32, '0, 13, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("paused IDCODE scan shifted out %08h", captured[31:0]));
    end
    note("IR and DR scans through Pause-IR and Pause-DR shift every bit once");

    // trst_n in each tck cycle of a BIST_CONTROL update
    ir_steps(update_steps, IR_BIST_CONTROL);
    dr_steps(update_steps, 1, 128'h1);
    for (int k = 0; k <= update_steps.size() + 1; k++) begin
      falls = issue_ready_falls;
      bist_allowed = (k > 14);
      tap_reset_in_cycle(update_steps, k);
      check_idcode($sformatf("after trst_n in update cycle %0d", k));
      if (issue_ready_falls != falls) begin
        if (k < 15) begin
          fail($sformatf("BIST started after trst_n in cycle %0d of the update", k));
        end
        bist_wait_run(falls, $sformatf("trst_n in update cycle %0d", k));
        if (k == 15) begin
          // The start bit loaded on the falling edge of tck in Update-DR, 3 ns
          // before trst_n cleared it: a request still pending is cancelled,
          // and one that launched runs to the end
          bist_read_status(status);
          if (status.pending !== 1'b0 || status.active !== 1'b0) begin
            fail($sformatf("trst_n in update cycle 15: BIST_STATUS %05h once issue_ready rose", status));
          end
          if (status.done_all === 1'b1) begin
            bist_check(8'h00, 0, 0, 0, "run launched before trst_n");
          end else begin
            note("trst_n in update cycle 15 cancelled the pending request");
          end
        end else begin
          bist_check(8'h00, 0, 0, 0, "run let through by a late trst_n");
        end
      end else if (k == update_steps.size() + 1) begin
        fail("BIST did not start when trst_n came a full cycle after the update");
      end
      bist_allowed = 1'b0;
    end

    // trst_n during a run: the run completes
    falls = issue_ready_falls;
    bist_request();
    wait (issue_ready_falls != falls);
    wait_cycles(500);
    tap_reset_in_cycle(update_steps, 0);
    bist_wait_run(falls, "trst_n during a run");
    bist_check(8'h00, 0, 0, 0, "after trst_n during a run");
    bist_allowed = 1'b0;

    start_random_traffic(5);
    wait_cycles(800);
    stop_traffic("after TAP resets");
  endtask

  // Hold the core in reset with issues stopped, for a measured release
  task automatic hold_core_reset();
    stop_issues();
    traffic = TRAFFIC_NONE;
    auto_reissue = 1'b0;
    flush_stimulus();
    rst_n = 1'b0;
    #(core_reset_ns());
  endtask

  // Release rst_n just after a clk edge and count clk edges until issue_ready is high
  task automatic core_release_edges(output int edges);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    edges = 0;
    forever begin
      @(negedge clk);
      if (issue_ready) begin
        break;
      end
      edges++;
      if (edges > 20) begin
        fail("issue_ready did not rise after the core reset");
      end
    end
  endtask

  // Release presetn just after a pclk edge and count pclk edges until an ID read ends
  task automatic apb_release_edges(output int edges);
    realtime released;
    presetn = 1'b0;
    #40.0;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    released = $realtime;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID right after APB reset");
    edges = $rtoi(($realtime - released) / 10.0 + 0.5);
  endtask

  // Start a CONTROL read whose access phase the slave sees on the second pclk edge after rst_n rises
  // The master drives the setup phase on the first pclk edge after the request
  // and the access phase on the next, so the slave sees the access on the
  // third. rst_n rises 5 ns before the second, so that the one flop that reads
  // the core reset flag has taken the release by the third in test mode, and
  // not before the fourth through the synchronizer.
  task automatic core_release_under_read(output logic [31:0] data, output bit error);
    bit aborted;
    hold_core_reset();
    wait (apb_done_id == apb_request_id);
    @(posedge pclk);
    #1.0;
    fork
      apb_transfer(1'b0, ADDRESS_CONTROL, '0, data, error, aborted);
      begin
        #14.0;
        rst_n = 1'b1;
      end
    join
    if (aborted) begin
      fail("CONTROL read across the core release was aborted");
    end
  endtask

  // Compare reset releases in and out of test mode
  // With test_mode at 1 each synchronized reset follows its pin, so the
  // release reaches the logic two edges of its clock earlier. On the APB side
  // the master's setup phase hides one of the two.
  task automatic check_test_mode_resets();
    int          core_edges[2];
    int          apb_edges_seen[2];
    logic [31:0] data;
    bit          error;

    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      hold_core_reset();
      core_release_edges(core_edges[mode]);
      apb_release_edges(apb_edges_seen[mode]);
      note($sformatf("test_mode %0d: issue_ready %0d clk edges after rst_n, ID read done %0d pclk edges after presetn",
                     mode, core_edges[mode], apb_edges_seen[mode]));
      core_release_under_read(data, error);
      note($sformatf("test_mode %0d: CONTROL read as rst_n rises gave %08h, apb_pslverr %0d", mode, data, error));
      if (mode == 0 && !error) begin
        fail("CONTROL read as rst_n rose passed although the APB side still saw the core in reset");
      end
      if (mode == 1 && (error || data !== 32'h1)) begin
        fail($sformatf("CONTROL read as rst_n rose in test mode gave %08h, apb_pslverr %0d", data, error));
      end
      wait_issue_ready("after a release in test mode");
    end
    test_mode = 1'b0;

    if (core_edges[1] != core_edges[0] - 2) begin
      fail($sformatf("issue_ready rose %0d clk edges after rst_n in test mode and %0d outside it, expected two fewer",
                     core_edges[1], core_edges[0]));
    end
    if (apb_edges_seen[1] >= apb_edges_seen[0]) begin
      fail($sformatf("ID read after presetn took %0d pclk edges in test mode and %0d outside it, expected fewer",
                     apb_edges_seen[1], apb_edges_seen[0]));
    end
  endtask

  task automatic test_reset_all();
    logic [31:0] data;
    bit          error;
    int          accepted;
    realtime     asserted;
    tap_step_t   steps[$];
    logic        bits[$];

    tap_idle();
    start_random_traffic(5);
    wait_cycles(1200);

    // Put TMS at 1 so the TAP release is clean, then reset all three domains together
    steps.push_back(tap_step(1'b1, 1'b0));
    tap_run(steps, bits);
    stop_issues();
    traffic = TRAFFIC_NONE;
    auto_reissue = 1'b0;
    flush_stimulus();
    #(random_range(999) / 100.0);
    asserted = $realtime;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #10.0;
        trst_n = 1'b1;
        tap_idle();
        check_idcode("first TAP access after all resets");
      end
      begin
        #40.0;
        presetn = 1'b1;
        apb_expect(ADDRESS_ID, ID_VALUE, "ID right after all resets");
        apb_read(ADDRESS_CONTROL, data, error);
        if (error ? (data !== 32'h0) : (data !== 32'h1)) begin
          fail($sformatf("CONTROL right after all resets gave %08h, error %0d", data, error));
        end
      end
      begin
        wait_cycles(10);
        accepted = issue_accepted[7];
        issue(7, '1);
        issue_enable = 1'b1;
        #(asserted + core_reset_ns() - $realtime);
        rst_n = 1'b1;
        wait_accepted(7, accepted);
        send(1, fragment(7, '1, 4'hF, 1'b0, CONFLICT_NONE, "first warp after all resets"));
      end
    join
    wait_quiet("after all resets");
    check_credits("after all resets");
    wait_pclk(4);
    apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL after all resets");
    check_counters("after all resets");

    check_test_mode_resets();
    check_credits("after test-mode resets");

    start_random_traffic(5);
    wait_cycles(1000);
    stop_traffic("after all resets");
  endtask

  task automatic test_bist();
    logic [127:0] result;
    logic [31:0]  data;
    bit           error;
    int           falls;
    int           start;
    int           id;
    bist_status_t status;
    tap_step_t    steps[$];
    logic         bits[$];
    logic [3:0]   ir;

    tap_idle();

    // Run while idle. The start bit loads on the falling edge of tck in
    // Update-DR, and issue_ready is low by the fifth clk edge after it: two
    // synchronizer edges, the pending register, the issue_ready flop and one
    // edge for the synchronizer.
    falls = issue_ready_falls;
    bist_allowed = 1'b1;
    bist_write_start(1'b0);
    bist_write_start(1'b1);
    wait (issue_ready_falls != falls);
    note($sformatf("issue_ready fell at clk edge %0d after the falling edge of tck in Update-DR",
                   issue_ready_fall_cycle - 1 - update_dr_fall_cycle));
    if (issue_ready_fall_cycle - 1 - update_dr_fall_cycle > 5) begin
      fail($sformatf("issue_ready fell at clk edge %0d after the falling edge of tck in Update-DR, not by the fifth",
                     issue_ready_fall_cycle - 1 - update_dr_fall_cycle));
    end

    // Give the power window: the engines run about 3,280 cycles after the settle
    $display("FIGURE bist_window_start_ns %0.1f", $realtime + 20 * clk_period_ns);
    $display("FIGURE bist_window_end_ns %0.1f", $realtime + 3000 * clk_period_ns);
    wait_cycles(200);
    apb_read(ADDRESS_STATUS, data, error);
    if (error || data[3:0] !== 4'b0101) begin
      fail($sformatf("STATUS %08h during a run", data));
    end
    bist_read_status(status);
    if (status.active !== 1'b1 || status.done_all !== 1'b0 || status.done !== 8'h00) begin
      fail($sformatf("BIST_STATUS %05h during a run", status));
    end

    // Read BIST_RESULT during the run, whose contents are undefined until done_all
    bist_read_result(result);
    bist_wait_run(falls, "idle run");
    bist_check(8'h00, 0, 0, 0, "idle run");
    apb_expect(ADDRESS_STATUS, 32'h9, "STATUS after a run");
    bist_allowed = 1'b0;

    // Request during traffic: issues stream from just before the update until issue_ready falls
    bist_write_start(1'b0);
    tap_ir(IR_BIST_CONTROL, ir);
    dr_steps(steps, 1, 128'h1);
    falls = issue_ready_falls;
    bist_allowed = 1'b1;
    id = tap_steps_done;
    foreach (steps[i]) begin
      tap_steps.push_back(steps[i]);
    end
    wait (tap_steps_done >= id + 4);
    for (int w = 0; w < WARPS; w++) begin
      issue(w, random_mask());
    end
    start = cycle;
    while (issue_ready_falls == falls) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail("issue_ready did not fall for the BIST request");
      end
    end
    wait (tap_steps_done >= id + steps.size());
    if (last_issue_transfer_cycle != issue_ready_fall_cycle - 1) begin
      fail($sformatf("issues were not streaming when the request arrived (last at %0d, fall at %0d)",
                     last_issue_transfer_cycle, issue_ready_fall_cycle));
    end
    note($sformatf("request arrived after %0d issues; warp %0d was taken in the last cycle",
                   issue_accepts, last_issue_transfer_warp));
    if (!model.outstanding[last_issue_transfer_warp]) begin
      fail("the issue taken in the last cycle before issue_ready fell was dropped");
    end

    // The request waits while warps are outstanding
    wait_cycles(300);
    apb_read(ADDRESS_STATUS, data, error);
    if (error || data[2:0] !== 3'b010) begin
      fail($sformatf("STATUS %08h while the request waits for outstanding warps", data));
    end
    bist_read_status(status);
    if (status.pending !== 1'b1 || status.active !== 1'b0) begin
      fail($sformatf("BIST_STATUS %05h while the request waits", status));
    end

    // Drain the outstanding warps, after which the run starts and the waiting issues go in
    traffic = TRAFFIC_RANDOM;
    warp_limit = WARPS;
    complete_outstanding();
    bist_wait_run(falls, "run after traffic");
    bist_check(8'h00, 0, 0, 0, "run after traffic");
    bist_allowed = 1'b0;
    wait_quiet("after the run");

    // Traffic after the run
    start_random_traffic(5);
    wait_cycles(1000);
    stop_traffic("traffic after BIST");

    // Writing 0 to start cancels a waiting request
    traffic = TRAFFIC_NONE;
    issue_and_wait(60, '1);
    falls = issue_ready_falls;
    bist_request();
    wait (issue_ready_falls != falls);
    bist_write_start(1'b0);
    start = cycle;
    while (issue_ready_rises < issue_ready_falls) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail("issue_ready did not rise when the request was cancelled");
      end
    end
    bist_allowed = 1'b0;
    send(0, fragment(60, '1, 4'b0011, 1'b0, CONFLICT_NONE, "after the cancelled request"));
    wait_quiet("cancelled request");
    wait_cycles(300);

    // A start during a run makes a second run follow
    falls = issue_ready_falls;
    bist_request();
    wait (issue_ready_falls != falls);
    start = cycle;
    wait_cycles(200);
    bist_write_start(1'b0);
    bist_write_start(1'b1);
    forever begin
      wait_cycles(100);
      if (issue_ready && issue_ready_rises == issue_ready_falls) begin
        wait_cycles(200);
        if (issue_ready && issue_ready_rises == issue_ready_falls) begin
          break;
        end
      end
      if (cycle - start > 20000) begin
        fail("the second run did not end");
      end
    end
    if (cycle - start < 6000) begin
      fail($sformatf("a start during a run did not make a second run (%0d cycles)", cycle - start));
    end
    bist_check(8'h00, 0, 0, 0, "second run");
    bist_allowed = 1'b0;

    // Core reset during a run clears it, and start still at 1 does not restart it
    falls = issue_ready_falls;
    bist_request();
    wait (issue_ready_falls != falls);
    wait_cycles(300);
    fork
      core_reset("during a run");
      begin
        wait (!rst_n);
        bist_allowed = 1'b0;
      end
    join
    wait_issue_ready("after core reset during a run");
    wait_cycles(500);
    bist_read_status(status);
    if (status !== '0) begin
      fail($sformatf("BIST_STATUS %05h after core reset during a run", status));
    end
    wait_pclk(4);
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after core reset during a run");
    bist_write_start(1'b0);

    traffic = TRAFFIC_NONE;
    start_random_traffic(0);
    wait_cycles(600);
    stop_traffic("after core reset during a run");
  endtask

  // One stuck cell for a BIST run, in one bank or in every bank (bank -1)
  typedef struct {
    int bank;
    int macro;
    int address;
    int bit_index;
    int value;
    int delay;
  } cell_fault_t;

  // Cycles of a run before the write-mask element, from the table of BIST operations
  localparam int MASK_ELEMENT_CYCLE = 128 + 4 * 640 + 128 + 256 + 16;

  // Name the macro, the failing banks and a label for a fault in one bank or every bank (bank -1)
  task automatic fault_target(input int bank, input int macro, output string suffix, output string where,
                              output logic [7:0] failing);
    if (bank < 0) begin
      suffix = $sformatf("u_store.u_macro%0d", macro);
      where = "every bank";
      failing = 8'hFF;
    end else begin
      suffix = $sformatf("g_bank[%0d].u_bank.u_store.u_macro%0d", bank, macro);
      where = $sformatf("bank %0d", bank);
      failing = 8'h01 << bank;
    end
  endtask

  task automatic bist_fault_run(input cell_fault_t fault);
    int          falls;
    string       suffix;
    string       where;
    logic [7:0]  failing;

    fault_target(fault.bank, fault.macro, suffix, where, failing);
    rmu_macro_fault_pkg::fault_suffix = suffix;
    rmu_macro_fault_pkg::fault_address = fault.address;
    rmu_macro_fault_pkg::fault_bit = fault.bit_index;
    rmu_macro_fault_pkg::fault_value = fault.value[0];
    rmu_macro_fault_pkg::fault_enable = (fault.delay == 0);
    note($sformatf("cell stuck at %0d in %s: macro %0d address %0d bit %0d, from cycle %0d of the run",
                   fault.value, where, fault.macro, fault.address, fault.bit_index, fault.delay));

    falls = issue_ready_falls;
    bist_request();
    if (fault.delay != 0) begin
      wait (issue_ready_falls != falls);
      wait_cycles(fault.delay);
      rmu_macro_fault_pkg::fault_enable = 1'b1;
    end
    bist_wait_run(falls, "faulty cell");
    rmu_macro_fault_pkg::fault_enable = 1'b0;
    bist_check(failing, fault.macro, fault.address, fault.bit_index, $sformatf("faulty cell in %s", where));
    bist_allowed = 1'b0;
  endtask

  // Stick one write-mask line of a macro for a whole run
  // Stuck at 0 the column keeps its old value at every address, so the first
  // read of March element M1 at address 0 fails whatever the macro held. Stuck
  // at 1 only the all-masked write of the write-mask element, at address 0,
  // changes the column.
  task automatic bist_mask_fault_run(input int bank, input int macro, input int bit_index, input bit value);
    int          falls;
    string       suffix;
    string       where;
    logic [7:0]  failing;

    fault_target(bank, macro, suffix, where, failing);
    rmu_macro_fault_pkg::mask_fault_suffix = suffix;
    rmu_macro_fault_pkg::mask_fault_bit = bit_index;
    rmu_macro_fault_pkg::mask_fault_value = value;
    rmu_macro_fault_pkg::mask_fault_enable = 1'b1;
    note($sformatf("write-mask line stuck at %0d in %s: macro %0d bit %0d", value, where, macro, bit_index));

    falls = issue_ready_falls;
    bist_request();
    bist_wait_run(falls, "stuck write-mask line");
    rmu_macro_fault_pkg::mask_fault_enable = 1'b0;
    bist_check(failing, macro, 0, bit_index, $sformatf("stuck write-mask line in %s", where));
    bist_allowed = 1'b0;
  endtask

  task automatic test_bist_fault();
    cell_fault_t faults[$];

    // Cell in one bank, which only that bank reports
    faults.push_back('{5, 2, 77, 41, 1, 0});

    // Cells in every bank, two a macro at bit positions that differ in every index bit
    faults.push_back('{-1, 0, 106, 6, 1, 0});
    faults.push_back('{-1, 0, 21, 57, 0, 0});
    faults.push_back('{-1, 1, 43, 19, 0, 0});
    faults.push_back('{-1, 1, 88, 44, 1, 0});
    faults.push_back('{-1, 2, 127, 47, 1, 0});
    faults.push_back('{-1, 2, 50, 16, 0, 0});
    faults.push_back('{-1, 3, 4, 29, 0, 0});
    faults.push_back('{-1, 3, 113, 34, 1, 0});

    // Stick bit 47 of address 0 at 0 only once the write-mask element has begun
    // Any earlier element would report the cell first, so only this shows that
    // the element writes bit 47 to 1 through its own mask bit and expects it
    // back.
    faults.push_back('{-1, 1, 0, 47, 0, MASK_ELEMENT_CYCLE + 60});

    tap_idle();
    foreach (faults[i]) begin
      bist_fault_run(faults[i]);
    end

    // Stick write-mask lines inactive and active
    bist_mask_fault_run(0, 0, 20, 1'b0);
    bist_mask_fault_run(3, 3, 58, 1'b0);
    bist_mask_fault_run(-1, 2, 37, 1'b1);

    start_random_traffic(0);
    wait_cycles(600);
    stop_traffic("after BIST with faults");
  endtask

  task automatic test_random();
    int warp;
    int phases;

    phases = 16;
    void'($value$plusargs("phases=%d", phases));
    start_random_traffic(15);
    for (int phase = 0; phase < phases; phase++) begin
      ready_percent = random_range(20, 100);
      ready_mode = (random_range(7) == 0) ? READY_LOW : READY_RANDOM;
      gap_percent[0] = random_range(3) == 0 ? random_range(50) : 0;
      gap_percent[1] = random_range(3) == 0 ? random_range(50) : 0;
      for (int i = 0; i < 4; i++) begin
        case (random_range(3))
          0: issue(random_range(WARPS - 1), 32'h0);
          1: begin
            warp = random_range(RESERVED_WARPS - 1);
            if (model.outstanding[warp]) begin
              issue(warp, random_mask());
            end
          end
          2: send(random_range(1), fragment(RESERVED_WARPS + random_range(7), (random_range(3) != 0) ? random_mask() : '0,
                                              4'(random_range(1, 15)), 1'(random_range(1)), CONFLICT_FREE,
                                              "free slot"));
          default: ;
        endcase
        wait_cycles(random_range(40, 120));
      end
      if (phase % 4 == 3) begin
        check_counter_live(random_range(3 * BANKS));
      end
    end
    note($sformatf("%0d bad fragments injected", injected_errors));
    stop_traffic("random");
  endtask
