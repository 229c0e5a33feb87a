// APB master

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ISSUE_ERRORS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h524D_5501;

  typedef enum int {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS
  } apb_state_t;

  // Request from the test, result from the master
  apb_state_t  apb_state = APB_IDLE;
  int          apb_request_id = 0;
  int          apb_active_id = 0;
  int          apb_done_id = 0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit          apb_result_error = 1'b0;
  bit          apb_result_aborted = 1'b0;
  int          apb_result_edges = 0;
  int          apb_edges = 0;
  int          apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      // The master shares the APB reset, so a transfer in progress is abandoned
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_state != APB_IDLE) begin
        apb_result_aborted = 1'b1;
        apb_result_error = 1'b0;
        apb_result_data = '0;
        apb_state = APB_IDLE;
        apb_done_id = apb_active_id;
      end
      apb_reset_edges++;
      if (apb_reset_edges >= 3 && apb_pready) begin
        fail("apb_pready high in APB reset");
      end
    end else begin
      apb_reset_edges = 0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_request_id != apb_active_id) begin
            apb_active_id = apb_request_id;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_write ? apb_request_data : random_word();
            apb_edges = 0;
            apb_state = APB_SETUP;
          end
        end
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_edges++;
          apb_state = APB_ACCESS;
        end
        default: begin
          apb_edges++;
          if (apb_pready) begin
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            apb_result_aborted = 1'b0;
            apb_result_edges = apb_edges;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = APB_IDLE;
            apb_done_id = apb_active_id;
          end else if (apb_edges > 400) begin
            fail($sformatf("APB transfer to %03h got no apb_pready", apb_request_address));
          end
        end
      endcase
    end
  end

  // One transfer, from the test
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int id;
    wait (apb_done_id == apb_request_id);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    id = apb_request_id + 1;
    apb_request_id = id;
    wait (apb_done_id == id);
    read_data = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (aborted) begin
      fail($sformatf("APB read of %03h aborted without an APB reset", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit          aborted;
    apb_transfer(1'b1, address, data, ignored, error, aborted);
    if (aborted) begin
      fail($sformatf("APB write of %03h aborted without an APB reset", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("%s: read of %03h ended with apb_pslverr", what, address));
    end else if (data !== value) begin
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("%s: write of %08h to %03h ended with apb_pslverr", what, data, address));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    apb_transfer(write, address, data, read_data, error, aborted);
    if (!error || aborted) begin
      fail($sformatf("%s: %s of %03h ended without apb_pslverr", what, write ? "write" : "read", address));
    end
  endtask

  // Counter index 0 is ISSUE_ERRORS, then OVERLAP, OUTSIDE and FREE_SLOT of each bank
  function automatic logic [11:0] counter_address(int index);
    if (index == 0) begin
      return ADDRESS_ISSUE_ERRORS;
    end
    return 12'h100 + 12'(16 * ((index - 1) / 3)) + 12'(4 * ((index - 1) % 3));
  endfunction

  function automatic string counter_name(int index);
    string kinds[3] = '{"OVERLAP", "OUTSIDE", "FREE_SLOT"};
    if (index == 0) begin
      return "ISSUE_ERRORS";
    end
    return $sformatf("%s_%0d", kinds[(index - 1) % 3], (index - 1) / 3);
  endfunction

  // Compare every counter with the model at a quiet time
  task automatic check_counters(input string what);
    logic [31:0] data;
    bit          error;
    for (int i = 0; i < 1 + 3 * BANKS; i++) begin
      apb_read(counter_address(i), data, error);
      if (error) begin
        fail($sformatf("%s: %s read ended with apb_pslverr", what, counter_name(i)));
      end else if (data !== 32'(model.counter(i))) begin
        fail($sformatf("%s: %s is %0d, model expects %0d", what, counter_name(i), data, model.counter(i)));
      end
    end
    note($sformatf("%s: counters match (issue errors %0d)", what, model.issue_errors));
  endtask

  // Set count_enable and tell the model
  task automatic set_count_enable(input bit enable);
    apb_write_ok(ADDRESS_CONTROL, {31'd0, enable}, "CONTROL write");
    model.count_enable = enable;
  endtask

  task automatic clear_counters();
    apb_write_ok(ADDRESS_COUNTER_CLEAR, 32'h1, "COUNTER_CLEAR write");
    model.clear_counters();
  endtask
