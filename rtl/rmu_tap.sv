// Test access port

module rmu_tap (
  input  logic           tck,
  input  logic           trst_n,
  input  logic           tms,
  input  logic           tdi,
  output logic           tdo,

  output logic           bist_start_level,

  input  logic           bist_pending,
  input  logic           bist_active,
  input  logic           bist_done_all,
  input  logic [7:0]     bank_done,
  input  logic [7:0]     bank_fail,
  input  logic [7:0][1:0] bank_macro,
  input  logic [7:0][6:0] bank_address,
  input  logic [7:0][5:0] bank_bit
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1A7E_0A5B;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS  = 4'b1001;
  localparam logic [3:0] IR_BIST_RESULT  = 4'b1010;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0]     state;
  logic [3:0]     state_next;
  logic [3:0]     ir;
  logic [3:0]     ir_shift;
  logic [127:0]   dr_shift;
  logic [127:0]   dr_capture;
  logic [127:0]   dr_shifted;
  logic [18:0]    status_synced;
  logic [7:0]     done_synced;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Latch the instruction on the falling edge in Update-IR and
  // Test-Logic-Reset, as IEEE 1149.1 does
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Bring the BIST status into the TAP clock
  rmu_sync #(
    .WIDTH (19)
  ) u_status_sync (
    .clk      (tck),
    .data_in  ({bist_pending, bist_active, bist_done_all, bank_fail, bank_done}),
    .data_out (status_synced)
  );

  assign done_synced = status_synced[7:0];

  // Capture a bank's result only once its done flag has crossed
  always_comb begin
    dr_capture = '0;
    case (ir)
      IR_IDCODE:       dr_capture[31:0] = IDCODE_VALUE;
      IR_BIST_CONTROL: dr_capture[0] = bist_start_level;
      IR_BIST_STATUS:  dr_capture[18:0] = status_synced;
      IR_BIST_RESULT: begin
        for (int b = 0; b < 8; b++) begin
          if (done_synced[b]) begin
            dr_capture[16*b +: 16] = {bank_fail[b], bank_macro[b], bank_address[b], bank_bit[b]};
          end
        end
      end
      default:         dr_capture = '0;
    endcase
  end

  // Shift toward bit 0 with TDI entering at the selected register's top bit
  always_comb begin
    dr_shifted = {tdi, dr_shift[127:1]};
    case (ir)
      IR_IDCODE:      dr_shifted[31] = tdi;
      IR_BIST_STATUS: dr_shifted[18] = tdi;
      IR_BIST_RESULT: dr_shifted[127] = tdi;
      default:        dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST start bit, latched on the falling edge in Update-DR and
  // Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_level <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start_level <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_CONTROL) begin
      bist_start_level <= dr_shift[0];
    end
  end

  // Drive TDO on the falling edge, low outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
