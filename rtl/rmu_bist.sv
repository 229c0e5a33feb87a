// Memory BIST engine

module rmu_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  input  logic [255:0] read_data,

  output logic         bist_active,
  output logic         test_write,
  output logic         test_read,
  output logic [6:0]   test_address,
  output logic [63:0]  test_data,
  output logic [63:0]  test_mask,

  output logic         bist_done,
  output logic         bist_fail,
  output logic [1:0]   bist_macro,
  output logic [6:0]   bist_address,
  output logic [5:0]   bist_bit
);

  // March C- extended elements M0 to M5, then the interface tests
  localparam logic [3:0] PhaseM0 = 4'd0;
  localparam logic [3:0] PhaseM1 = 4'd1;
  localparam logic [3:0] PhaseM2 = 4'd2;
  localparam logic [3:0] PhaseM3 = 4'd3;
  localparam logic [3:0] PhaseM4 = 4'd4;
  localparam logic [3:0] PhaseM5 = 4'd5;
  localparam logic [3:0] PhaseWalk = 4'd6;
  localparam logic [3:0] PhaseAddress = 4'd7;
  localparam logic [3:0] PhaseMask = 4'd8;
  localparam logic [3:0] PhaseFinish = 4'd9;

  // Mask test background
  localparam logic [63:0] Background = 64'h5555_5555_5555_5555;

  logic [3:0]  phase;
  logic [6:0]  step;
  logic [2:0]  operation;

  logic [2:0]  last_operation;
  logic [6:0]  last_step;
  logic        step_end;
  logic        phase_end;
  logic        write;
  logic        read;
  logic [6:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] walking_bit;
  logic [63:0] mask_bit;
  logic        old_value;
  logic [63:0] line_pattern;
  logic [6:0]  line_address;

  logic        check_valid;
  logic [6:0]  check_address;
  logic [63:0] check_expected;
  logic [3:0]  compare_failing;
  logic [5:0]  compare_bit [4];
  logic [6:0]  compare_address;
  logic [1:0]  first_macro;

  function automatic logic [2:0] lowest_in_byte(input logic [7:0] value);
    logic [2:0] index;
    index = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (value[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  // Search the bytes in parallel, then pick the lowest nonzero byte
  function automatic logic [5:0] lowest_set(input logic [63:0] value);
    logic [7:0] nonzero;
    logic [2:0] byte_lowest [8];
    logic [2:0] first_byte;
    for (int j = 0; j < 8; j++) begin
      nonzero[j] = value[8 * j +: 8] != '0;
      byte_lowest[j] = lowest_in_byte(value[8 * j +: 8]);
    end
    first_byte = lowest_in_byte(nonzero);
    return {first_byte, byte_lowest[first_byte]};
  endfunction

  // Walking bit and mask bit
  // Step 127 of the mask test is its all-masked write, so it selects no bit.
  always_comb begin
    walking_bit = '0;
    walking_bit[step[5:0]] = 1'b1;
  end

  assign mask_bit = walking_bit & {64{!step[6]}};

  // Address line test words
  // Address 0 comes first, then one address per line, each with its own word.
  assign line_address = (step[2:0] == 3'd0) ? 7'd0 : 7'(1) << (step[2:0] - 3'd1);

  for (genvar b = 0; b < 64; b++) begin : g_line_pattern
    assign line_pattern[b] = step[b % 3];
  end

  // Elements M1 to M4 read the old background, write the new one and read it three times
  assign old_value = !phase[0];

  // Operation of the current step
  always_comb begin
    last_operation = 3'd0;
    last_step = 7'd127;
    write = 1'b0;
    read = 1'b0;
    address = 7'd0;
    data = '0;
    mask = '1;
    case (phase)
      PhaseM0: begin
        write = 1'b1;
        address = step;
      end
      PhaseM1, PhaseM2: begin
        last_operation = 3'd4;
        write = operation == 3'd1;
        read = operation != 3'd1;
        address = step;
        data = {64{old_value ^ (operation != 3'd0)}};
      end
      PhaseM3, PhaseM4: begin
        last_operation = 3'd4;
        write = operation == 3'd1;
        read = operation != 3'd1;
        address = ~step;
        data = {64{old_value ^ (operation != 3'd0)}};
      end
      PhaseM5: begin
        read = 1'b1;
        address = ~step;
      end
      PhaseWalk: begin
        last_operation = 3'd1;
        write = operation == 3'd0;
        read = operation == 3'd1;
        data = walking_bit ^ {64{step[6]}};
      end
      PhaseAddress: begin
        last_step = 7'd15;
        write = !step[3];
        read = step[3];
        address = line_address;
        data = line_pattern;
      end
      PhaseMask: begin
        last_operation = 3'd2;
        last_step = 7'd63;
        write = operation != 3'd2;
        read = operation == 3'd2;
        if (operation == 3'd0) begin
          data = Background;
        end else if (operation == 3'd1) begin
          data = ~Background;
          mask = mask_bit;
        end else begin
          data = Background ^ mask_bit;
        end
      end
      default: begin
      end
    endcase
  end

  assign step_end = operation == last_operation;
  assign phase_end = step_end && step == last_step;

  // Sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      phase <= PhaseFinish;
    end else if (bist_start) begin
      bist_active <= 1'b1;
      bist_done <= 1'b0;
      phase <= PhaseM0;
    end else if (phase == PhaseFinish) begin
      if (bist_active && !test_read && !check_valid) begin
        bist_active <= 1'b0;
        bist_done <= 1'b1;
      end
    end else if (phase_end) begin
      phase <= phase + 4'd1;
    end
  end

  // The mask test starts at step 127, its all-masked check, and wraps to bit 0
  always_ff @(posedge clk) begin
    if (bist_start) begin
      step <= '0;
      operation <= '0;
    end else if (phase != PhaseFinish) begin
      if (step_end) begin
        operation <= '0;
      end else begin
        operation <= operation + 3'd1;
      end
      if (phase_end) begin
        step <= (phase == PhaseAddress) ? 7'd127 : 7'd0;
      end else if (step_end) begin
        step <= step + 7'd1;
      end
    end
  end

  // Operation register driving the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_write <= 1'b0;
      test_read <= 1'b0;
    end else begin
      test_write <= write;
      test_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    test_address <= address;
    test_data <= data;
    test_mask <= mask;
  end

  // Compare one cycle after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= test_read;
    end
  end

  always_ff @(posedge clk) begin
    check_address <= test_address;
    check_expected <= test_data;
  end

  // Register the per-macro result, because the macro's clock-to-data leaves
  // no room for the bit search and the record in the same cycle.
  for (genvar k = 0; k < 4; k++) begin : g_compare
    logic [63:0] difference;

    assign difference = read_data[64 * k +: 64] ^ check_expected;

    always_ff @(posedge clk) begin
      compare_failing[k] <= check_valid && difference != '0;
      compare_bit[k] <= lowest_set(difference);
    end
  end

  always_ff @(posedge clk) begin
    compare_address <= check_address;
  end

  always_comb begin
    if (compare_failing[0]) begin
      first_macro = 2'd0;
    end else if (compare_failing[1]) begin
      first_macro = 2'd1;
    end else if (compare_failing[2]) begin
      first_macro = 2'd2;
    end else begin
      first_macro = 2'd3;
    end
  end

  // Keep the first miscompare
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      bist_fail <= 1'b0;
      bist_macro <= '0;
      bist_address <= '0;
      bist_bit <= '0;
    end else if (compare_failing != '0 && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_macro <= first_macro;
      bist_address <= compare_address;
      bist_bit <= compare_bit[first_macro];
    end
  end

endmodule
