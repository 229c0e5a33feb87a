// Port monitor and checks

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_WORKLOAD,
    TRAFFIC_RANDOM
  } traffic_t;

  // Automatic traffic
  traffic_t    traffic = TRAFFIC_NONE;
  bit          auto_reissue = 1'b0;
  int          error_percent = 0;
  int          warp_limit = WARPS;
  int          injected_errors = 0;

  // Monitor state
  bit          core_live = 1'b0;
  int          reset_edges = 0;
  int unsigned release_cycle = 0;
  bit          port_in_fragment[2] = '{default: 1'b0};
  int          port_beats[2] = '{default: 0};
  int          issue_accepts = 0;
  int          issue_rejects = 0;
  int          issue_accepted[WARPS];
  int unsigned completion_cycle[WARPS];
  int unsigned reissue_first_cycle[WARPS];
  int unsigned reissue_last_cycle[WARPS];
  int          reissue_done[WARPS];
  int          last_latency = -1;
  int          latency_warp = -1;
  int          reissue_beats = 0;
  int          conflicts_seen[4] = '{default: 0};
  bit          reissue_held = 1'b0;
  logic [274:0] held_payload = '0;
  int          ready_high_run = 0;

  // BIST activity as seen on issue_ready
  bit          bist_allowed = 1'b0;
  bit          issue_ready_seen = 1'b0;
  bit          issue_ready_previous = 1'b0;
  int          issue_ready_falls = 0;
  int          issue_ready_rises = 0;
  int unsigned issue_ready_fall_cycle = 0;
  int unsigned last_issue_transfer_cycle = 0;
  int          last_issue_transfer_warp = -1;

  // Grant order on the reissue port
  int          previous_bank = -1;
  int          drain_beat_count = 0;
  int unsigned drain_beat_cycle[16];

  // Throughput window
  bit          window_open = 1'b0;
  int          window_cycles = 0;
  int          window_return_beats = 0;
  int          window_reissue_beats = 0;
  int          window_idle_cycles = 0;
  int          window_idle_waiting = 0;

  initial begin
    for (int w = 0; w < WARPS; w++) begin
      issue_accepted[w] = 0;
      completion_cycle[w] = 0;
      reissue_first_cycle[w] = 0;
      reissue_last_cycle[w] = 0;
      reissue_done[w] = 0;
    end
  end

  // Fragments for an accepted issue
  function automatic void schedule_warp(int warp, logic [31:0] mask);
    logic [31:0] pieces[$];
    rmu_fragment fragments[$];
    int          ports[$];
    rmu_fragment bad;
    int          victim;
    int          kind;
    logic [31:0] outside_lanes;

    if (traffic == TRAFFIC_WORKLOAD) begin
      split_mask(mask, 2, pieces);
      foreach (pieces[i]) begin
        pool.push_back(make_fragment(warp, pieces[i], 4'hF, 1'b0));
      end
      return;
    end

    split_mask(mask, random_range(1, 4), pieces);
    foreach (pieces[i]) begin
      logic [3:0] registers;
      registers = 4'(random_range(1, 15));
      fragments.push_back(make_fragment(warp, pieces[i], registers, 1'(random_range(1))));
      ports.push_back(random_range(1));
    end

    // Put a bad fragment ahead of a good one on the same port, so that the slot is merging when it arrives
    bad = null;
    victim = 0;
    if (error_percent != 0 && random_range(99) < error_percent) begin
      kind = random_range(2);
      outside_lanes = ~mask;
      if (kind == 0 && outside_lanes != 0) begin
        victim = random_range(fragments.size() - 1);
        bad = make_fragment(warp, some_lanes(outside_lanes) | (pieces[victim] & random_word()),
                            4'(random_range(1, 15)), 1'b0);
        bad.expected_conflict = CONFLICT_OUTSIDE;
      end else if (kind == 1 || fragments.size() < 2) begin
        victim = random_range(fragments.size() - 1);
        bad = make_fragment(warp, '0, 4'(random_range(1, 15)), 1'b0);
        bad.expected_conflict = CONFLICT_OUTSIDE;
      end else begin
        // Overlap the first fragment, which goes ahead of it on the same port
        victim = 1;
        ports[1] = ports[0];
        bad = make_fragment(warp, some_lanes(fragments[0].mask), 4'(random_range(1, 15)), 1'b0);
        bad.expected_conflict = CONFLICT_OVERLAP;
      end
      bad.label = "injected";
    end

    foreach (fragments[i]) begin
      if (bad != null && i == victim) begin
        send(ports[i], bad);
        injected_errors++;
      end
      send(ports[i], fragments[i]);
    end
  endfunction

  // Issue a warp again after its warp-ready strobe
  function automatic void requeue(int warp);
    issue(warp, random_mask());
  endfunction

  // Random non-empty subset of a non-empty mask
  function automatic logic [31:0] some_lanes(logic [31:0] mask);
    logic [31:0] lanes;
    lanes = mask & random_word();
    if (lanes == 0) begin
      lanes = mask & -mask;
    end
    return lanes;
  endfunction

  // Send a fragment to a draining slot and hold its next issue until it has landed
  function automatic void inject_draining(int warp);
    rmu_fragment bad;
    bad = make_fragment(warp, random_mask(), 4'(random_range(1, 15)), 1'b1);
    bad.expected_conflict = CONFLICT_FREE;
    bad.held_warp = warp;
    issue_hold[warp]++;
    send(random_range(1), bad);
    injected_errors++;
  endfunction

  function automatic logic [274:0] reissue_payload();
    return {reissue_warp, reissue_reg, reissue_group, reissue_lane_mask, reissue_data,
            reissue_warp_ready};
  endfunction

  // Check a fragment's first beat against what the test meant
  function automatic void check_intent(int port, int warp, conflict_t kind);
    rmu_fragment fragment;
    fragment = null;
    if (port == 0 && transit0.size() != 0) begin
      fragment = transit0.pop_front();
    end
    if (port == 1 && transit1.size() != 0) begin
      fragment = transit1.pop_front();
    end
    if (fragment == null) begin
      fail($sformatf("bench: port %0d carried a fragment it was not given", port));
      return;
    end
    if (fragment.warp != warp) begin
      fail($sformatf("bench: port %0d fragment for warp %0d seen as warp %0d", port, fragment.warp, warp));
    end
    if (fragment.expected_conflict >= 0 && fragment.expected_conflict != int'(kind)) begin
      fail($sformatf("bench: fragment %s of warp %0d meant conflict %0d, model gives %0d",
                     fragment.label, warp, fragment.expected_conflict, int'(kind)));
    end
  endfunction

  // Check that no bank between the previous warp's bank and this one was passed over
  // The grant for a warp is decided while the previous warp is still being
  // read, at most twelve beats before its first beat reaches the port (reads
  // in flight, skid buffer and output register). A bank counts as passed over
  // only if its warp had completed 16 cycles before the beat fifteen places
  // back, which also covers a last beat held in a bank FIFO behind the other
  // port.
  function automatic void check_round_robin(int warp);
    int unsigned reference;
    int          skipped;
    if (previous_bank >= 0 && drain_beat_count >= 16) begin
      reference = drain_beat_cycle[drain_beat_count % 16];
      for (int step = 1; step < BANKS; step++) begin
        skipped = (previous_bank + step) % BANKS;
        if (skipped == warp % BANKS) begin
          break;
        end
        for (int v = skipped; v < WARPS; v += BANKS) begin
          if (model.state[v] == SLOT_DRAINING && completion_cycle[v] + 16 <= reference) begin
            fail($sformatf("warp %0d of bank %0d granted after bank %0d while warp %0d of bank %0d waited since cycle %0d",
                           warp, warp % BANKS, previous_bank, v, skipped, completion_cycle[v]));
          end
        end
      end
    end
    previous_bank = warp % BANKS;
  endfunction

  // Reissue checks for one edge
  function automatic void check_reissue();
    string message;
    int    warp;
    bit    first;

    if (reissue_held && (!reissue_valid || reissue_payload() != held_payload)) begin
      fail("reissue beat changed or was withdrawn while reissue_ready was low");
    end

    if (reissue_valid && reissue_ready) begin
      warp = int'(reissue_warp);
      first = (model.draining_warp < 0);
      message = model.reissue(warp, reissue_reg, reissue_group, reissue_lane_mask, reissue_data,
                              reissue_warp_ready);
      if (message != "") begin
        fail(message);
      end
      reissue_beats++;
      drain_beat_cycle[drain_beat_count % 16] = cycle;
      drain_beat_count++;
      if (window_open) begin
        window_reissue_beats++;
      end
      if (first) begin
        reissue_first_cycle[warp] = cycle;
        last_latency = cycle - completion_cycle[warp];
        latency_warp = warp;
        for (int v = warp % BANKS; v < WARPS; v += BANKS) begin
          if (v != warp && model.state[v] == SLOT_DRAINING &&
              completion_cycle[v] + 20 < completion_cycle[warp]) begin
            fail($sformatf("warp %0d reissued ahead of warp %0d, which completed earlier in the same bank",
                           warp, v));
          end
        end
        check_round_robin(warp);
        if (traffic == TRAFFIC_RANDOM && error_percent != 0 && warp < warp_limit &&
            random_range(99) < error_percent) begin
          inject_draining(warp);
        end
      end
      if (reissue_warp_ready) begin
        reissue_last_cycle[warp] = cycle;
        reissue_done[warp]++;
        if (auto_reissue && warp < warp_limit) begin
          requeue(warp);
        end
      end
    end

    // Count idle cycles of the window, and those with a warp that completed long enough ago to go
    if (window_open && !reissue_valid) begin
      window_idle_cycles++;
      for (int w = 0; w < WARPS; w++) begin
        if (model.state[w] == SLOT_DRAINING && model.draining_warp < 0 && completion_cycle[w] + 12 <= cycle) begin
          window_idle_waiting++;
          break;
        end
      end
    end

    // Idle port while a warp has long been waiting
    if (!reissue_valid && ready_high_run >= 16 && model.draining_warp < 0) begin
      for (int w = 0; w < WARPS; w++) begin
        if (model.state[w] == SLOT_DRAINING && completion_cycle[w] + 24 <= cycle) begin
          fail($sformatf("reissue port idle with reissue_ready high while warp %0d has waited %0d cycles",
                         w, cycle - completion_cycle[w]));
          break;
        end
      end
    end

    reissue_held = reissue_valid && !reissue_ready;
    held_payload = reissue_payload();
    ready_high_run = reissue_ready ? ready_high_run + 1 : 0;
  endfunction

  always @(posedge clk) begin
    conflict_t  kind;
    bit         completed;
    bit         error;
    int         warp;

    cycle = cycle + 1;

    if (!rst_n) begin
      // Core reset: forget everything, and check that the ports are quiet once it has acted
      if (core_live) begin
        model.reset();
        core_live = 1'b0;
      end
      // No port accepts a transfer at any edge after rst_n falls
      if (issue_valid && issue_ready) begin
        fail("issue transferred at a clk edge after rst_n fell");
      end
      if (reissue_valid && reissue_ready) begin
        fail("reissue beat transferred at a clk edge after rst_n fell");
      end
      reset_edges++;
      reissue_held = 1'b0;
      ready_high_run = 0;
      previous_bank = -1;
      drain_beat_count = 0;
      port_in_fragment = '{default: 1'b0};
      transit0.delete();
      transit1.delete();
      issue_ready_seen = 1'b0;
      if (reset_edges >= 4) begin
        if (issue_ready) begin
          fail("issue_ready high in core reset");
        end
        if (reissue_valid || reissue_warp_ready) begin
          fail("reissue_valid or reissue_warp_ready high in core reset");
        end
        if (ret0_credit != 0 || ret1_credit != 0) begin
          fail("credit pulse in core reset");
        end
      end
    end else begin
      if (reset_edges != 0) begin
        reset_edges = 0;
        release_cycle = cycle;
        model.reset();
        core_live = 1'b1;
      end

      // issue_ready after reset, and its falls for BIST
      if (issue_ready_seen) begin
        if (!issue_ready && issue_ready_previous) begin
          issue_ready_falls++;
          issue_ready_fall_cycle = cycle;
          if (!bist_allowed) begin
            fail("issue_ready fell with no BIST request");
          end
        end
        if (issue_ready && !issue_ready_previous) begin
          issue_ready_rises++;
        end
      end else if (issue_ready) begin
        issue_ready_seen = 1'b1;
      end else if (cycle - release_cycle >= 8 && !bist_allowed) begin
        fail($sformatf("issue_ready still low %0d cycles after core reset", cycle - release_cycle));
      end
      issue_ready_previous = issue_ready;

      // Issue
      if (issue_valid && issue_ready) begin
        last_issue_transfer_cycle = cycle;
        last_issue_transfer_warp = int'(issue_warp);
        error = model.issue(int'(issue_warp), issue_mask);
        if (error) begin
          issue_rejects++;
        end else begin
          issue_accepts++;
          issue_accepted[issue_warp]++;
          if (traffic != TRAFFIC_NONE && int'(issue_warp) < warp_limit) begin
            schedule_warp(int'(issue_warp), issue_mask);
          end
        end
      end

      // Returns
      for (int port = 0; port < 2; port++) begin
        if (ret_valid[port]) begin
          warp = int'(ret_warp[port]);
          kind = model.beat(port, warp, ret_mask[port], ret_group[port], ret_reg[port],
                            ret_last[port], ret_data[port], completed);
          if (!port_in_fragment[port]) begin
            conflicts_seen[int'(kind)]++;
            check_intent(port, warp, kind);
          end
          port_in_fragment[port] = !ret_last[port];
          port_beats[port]++;
          if (window_open) begin
            window_return_beats++;
          end
          if (completed) begin
            completion_cycle[warp] = cycle;
          end
        end
      end

      check_reissue();

      if (window_open) begin
        window_cycles++;
      end
    end
  end
