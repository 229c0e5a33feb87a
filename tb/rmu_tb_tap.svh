// TAP driver and BIST access

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [3:0]  IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BIST_RESULT = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7E_0A5B;

  typedef struct packed {
    logic tms;
    logic tdi;
    logic pulse_reset;
  } tap_step_t;

  typedef struct packed {
    logic       pending;
    logic       active;
    logic       done_all;
    logic [7:0] fail;
    logic [7:0] done;
  } bist_status_t;

  tap_step_t tap_steps[$];
  logic      tap_captured[$];
  bit        tap_step_driven = 1'b0;
  int        tap_steps_done = 0;
  event      trst_pulse;

  // Drive TMS and TDI on the falling edge
  always @(negedge tck) begin
    tap_step_t step;
    if (tap_steps.size() != 0) begin
      step = tap_steps.pop_front();
      tap_tms <= step.tms;
      tap_tdi <= step.tdi;
      tap_step_driven = 1'b1;
      if (step.pulse_reset) begin
        -> trst_pulse;
      end
    end else begin
      tap_step_driven = 1'b0;
    end
  end

  // Sample TDO on the rising edge
  always @(posedge tck) begin
    if (tap_step_driven) begin
      tap_captured.push_back(tap_tdo);
      tap_steps_done++;
      tap_step_driven = 1'b0;
    end
  end

  // Pulse trst_n for its minimum length inside the low phase of tck
  initial begin
    forever begin
      @(trst_pulse);
      #3.0;
      trst_n = 1'b0;
      #10.0;
      trst_n = 1'b1;
    end
  end

  // The TAP controller's state, followed from tap_tms on each rising edge of
  // tck by the state diagram of IEEE 1149.1, and the cycle count of the last
  // falling edge of tck in Update-DR
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t  tap_state = TAP_RESET;
  int unsigned update_dr_fall_cycle = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      case (tap_state)
        TAP_RESET:      tap_state <= tap_tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE:       tap_state <= tap_tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  tap_state <= tap_tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: tap_state <= tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   tap_state <= tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   tap_state <= tap_tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   tap_state <= tap_tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   tap_state <= tap_tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  tap_state <= tap_tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  tap_state <= tap_tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: tap_state <= tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   tap_state <= tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   tap_state <= tap_tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   tap_state <= tap_tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   tap_state <= tap_tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default:        tap_state <= tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    end
  end

  always @(negedge tck) begin
    if (trst_n && tap_state == TAP_UPDATE_DR) begin
      update_dr_fall_cycle = cycle;
    end
  end

  function automatic tap_step_t tap_step(logic tms, logic tdi);
    tap_step_t step;
    step.tms = tms;
    step.tdi = tdi;
    step.pulse_reset = 1'b0;
    return step;
  endfunction

  task automatic tap_run(input tap_step_t steps[$], output logic captured[$]);
    int target;
    if (!tck_running) begin
      fail("bench: TAP access with tck stopped");
    end
    wait (tap_steps.size() == 0 && !tap_step_driven);
    tap_captured.delete();
    target = tap_steps_done + steps.size();
    foreach (steps[i]) begin
      tap_steps.push_back(steps[i]);
    end
    wait (tap_steps_done >= target);
    captured = tap_captured;
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  function automatic void ir_steps(ref tap_step_t steps[$], input logic [3:0] code);
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    for (int i = 0; i < 4; i++) begin
      steps.push_back(tap_step(i == 3, code[i]));
    end
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
  endfunction

  // Data scan from Run-Test/Idle back to Run-Test/Idle
  function automatic void dr_steps(ref tap_step_t steps[$], input int width, input logic [127:0] data);
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    for (int i = 0; i < width; i++) begin
      steps.push_back(tap_step(i == width - 1, data[i]));
    end
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
  endfunction

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_step_t steps[$];
    logic      bits[$];
    ir_steps(steps, code);
    tap_run(steps, bits);
    for (int i = 0; i < 4; i++) begin
      captured[i] = bits[4 + i];
    end
  endtask

  task automatic tap_dr(input int width, input logic [127:0] data, output logic [127:0] captured);
    tap_step_t steps[$];
    logic      bits[$];
    dr_steps(steps, width, data);
    tap_run(steps, bits);
    captured = '0;
    for (int i = 0; i < width; i++) begin
      captured[i] = bits[3 + i];
    end
  endtask

  // Build scans that stop in Pause-IR or Pause-DR after split bits, then go on through Exit2 and back to Shift
  // Each scan leaves Shift once for the pause and once more at its end, and
  // goes from Exit1 through Pause and Exit2 to Update. A step whose state is
  // not Shift must see TDO at 0.
  function automatic void pause_steps(ref tap_step_t steps[$]);
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
  endfunction

  function automatic void paused_shift_steps(ref tap_step_t steps[$], input int width, input logic [127:0] data,
                                             input int split);
    for (int i = 0; i < width; i++) begin
      steps.push_back(tap_step(i == split - 1 || i == width - 1, data[i]));
      if (i == split - 1) begin
        pause_steps(steps);
      end
    end
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
  endfunction

  // Pick the shifted bits out of the captured ones, and check TDO in the pauses
  task automatic paused_shift_result(input logic bits[$], input int first, input int width, input int split,
                                     input string what, output logic [127:0] captured);
    int position;
    captured = '0;
    position = first;
    for (int i = 0; i < width; i++) begin
      captured[i] = bits[position];
      position++;
      if (i == split - 1) begin
        for (int j = 0; j < 4; j++) begin
          if (bits[position + j] !== 1'b0) begin
            fail($sformatf("%s: TDO %b in step %0d of the pause, expected 0", what, bits[position + j], j));
          end
        end
        position += 4;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (bits[position + j] !== 1'b0) begin
        fail($sformatf("%s: TDO %b in step %0d after the scan, expected 0", what, bits[position + j], j));
      end
    end
  endtask

  task automatic tap_ir_paused(input logic [3:0] code, input int split, output logic [3:0] captured);
    tap_step_t    steps[$];
    logic         bits[$];
    logic [127:0] shifted;
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    paused_shift_steps(steps, 4, {124'd0, code}, split);
    tap_run(steps, bits);
    paused_shift_result(bits, 4, 4, split, "paused IR scan", shifted);
    captured = shifted[3:0];
  endtask

  task automatic tap_dr_paused(input int width, input logic [127:0] data, input int split,
                               output logic [127:0] captured);
    tap_step_t steps[$];
    logic      bits[$];
    steps.push_back(tap_step(1'b1, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    steps.push_back(tap_step(1'b0, 1'b0));
    paused_shift_steps(steps, width, data, split);
    tap_run(steps, bits);
    paused_shift_result(bits, 3, width, split, "paused DR scan", captured);
  endtask

  // Go to Run-Test/Idle from any state
  task automatic tap_idle();
    tap_step_t steps[$];
    logic      bits[$];
    for (int i = 0; i < 5; i++) begin
      steps.push_back(tap_step(1'b1, 1'b0));
    end
    steps.push_back(tap_step(1'b0, 1'b0));
    tap_run(steps, bits);
  endtask

  task automatic check_idcode(input string what);
    logic [127:0] captured;
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE shifted out %08h", what, captured[31:0]));
    end
  endtask

  task automatic bist_write_start(input bit value);
    logic [3:0]   ir;
    logic [127:0] captured;
    tap_ir(IR_BIST_CONTROL, ir);
    if (ir !== 4'b0101) begin
      fail($sformatf("Capture-IR gave %04b, expected 0101", ir));
    end
    tap_dr(1, {127'd0, value}, captured);
  endtask

  task automatic bist_read_status(output bist_status_t status);
    logic [3:0]   ir;
    logic [127:0] captured;
    tap_ir(IR_BIST_STATUS, ir);
    tap_dr(19, '0, captured);
    status = captured[18:0];
  endtask

  task automatic bist_read_result(output logic [127:0] result);
    logic [3:0] ir;
    tap_ir(IR_BIST_RESULT, ir);
    tap_dr(128, '0, result);
  endtask

  // Start a run (start 0 then 1)
  task automatic bist_request();
    bist_allowed = 1'b1;
    bist_write_start(1'b0);
    bist_write_start(1'b1);
  endtask

  // Wait for issue_ready to fall and rise again around a run
  task automatic bist_wait_run(input int falls_before, input string what);
    int unsigned start;
    start = cycle;
    while (issue_ready_falls == falls_before) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: issue_ready did not fall for the BIST request", what));
      end
    end
    while (issue_ready_rises < issue_ready_falls) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("%s: BIST did not finish", what));
      end
    end
    note($sformatf("%s: issue_ready low for %0d cycles", what, cycle - issue_ready_fall_cycle));
  endtask

  // Check a finished run: every bank done, and failing exactly as given
  task automatic bist_check(input logic [7:0] failing, input int fault_macro, input int fault_address,
                            input int fault_bit, input string what);
    bist_status_t status;
    logic [127:0] result;
    logic [15:0]  bank_result;
    bist_read_status(status);
    if (status.done !== 8'hFF || status.done_all !== 1'b1 || status.active !== 1'b0 ||
        status.pending !== 1'b0) begin
      fail($sformatf("%s: BIST_STATUS %05h after the run", what, status));
    end
    if (status.fail !== failing) begin
      fail($sformatf("%s: BIST_STATUS fail %02h, expected %02h", what, status.fail, failing));
    end
    bist_read_result(result);
    for (int b = 0; b < BANKS; b++) begin
      bank_result = result[16 * b +: 16];
      if (bank_result[15] !== failing[b]) begin
        fail($sformatf("%s: bank %0d result %04h, fail bit should be %0d", what, b, bank_result, failing[b]));
      end
      if (failing[b] && (bank_result[14:13] !== 2'(fault_macro) || bank_result[12:6] !== 7'(fault_address) ||
                         bank_result[5:0] !== 6'(fault_bit))) begin
        fail($sformatf("%s: bank %0d reports macro %0d address %0d bit %0d, expected %0d %0d %0d", what, b,
                       bank_result[14:13], bank_result[12:6], bank_result[5:0], fault_macro, fault_address,
                       fault_bit));
      end
    end
    note($sformatf("%s: BIST status %05h result %032h", what, status, result));
  endtask
