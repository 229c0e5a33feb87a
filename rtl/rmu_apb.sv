// APB slave and request handshake

module rmu_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic        pwdata_bit,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_ready,
  output logic        request,
  output logic [5:0]  request_index,
  output logic        request_write,
  output logic        request_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h524D_5501;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   core_up;
  logic   acknowledge_synced;
  logic [31:0] read_word;
  logic   access;
  logic   is_id;
  logic   is_writable;
  logic   is_read_only;
  logic   bad_access;
  logic   start_request;
  logic   respond_now;
  logic   respond_error;
  logic   abort;
  logic   complete;

  // Bring the acknowledge into the APB clock
  rmu_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Decode the address
  assign is_id        = paddr == 12'h000;
  assign is_writable  = paddr == 12'h004 || paddr == 12'h008;
  assign is_read_only = paddr == 12'h00C || paddr == 12'h010
                        || (paddr[11:7] == 5'b00010 && paddr[3:2] != 2'b11 && paddr[1:0] == 2'b00);
  assign bad_access   = !(is_id || is_writable || is_read_only) || (pwrite && (is_id || is_read_only));

  // One flop reads the core reset flag, which falls without regard to pclk,
  // so that the response, the state and the data all take one decision
  always_ff @(posedge pclk) begin
    core_up <= core_ready;
  end

  // Answer at once, or forward to the core while it is out of reset
  assign access        = psel && penable && !pready;
  assign start_request = state == IDLE && access && !bad_access && !is_id && core_up;
  assign respond_now   = state == IDLE && access && !start_request;
  assign respond_error = bad_access || !is_id;
  assign abort         = state == WAIT_ACKNOWLEDGE && !core_up;
  assign complete      = state == WAIT_ACKNOWLEDGE && core_up && acknowledge_synced;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state   <= WAIT_RELEASE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= respond_now || abort || complete;
      pslverr <= (respond_now && respond_error) || abort;
      case (state)
        IDLE: begin
          if (start_request) begin
            state   <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (abort || complete) begin
            state   <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request fields stable while the request is high
  always_ff @(posedge pclk) begin
    if (start_request) begin
      request_index <= {paddr[8], paddr[6:2]};
      request_write <= pwrite;
      request_data  <= pwdata_bit;
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if (respond_now) begin
      read_word <= respond_error ? 32'd0 : ID_VALUE;
    end else if (abort) begin
      read_word <= 32'd0;
    end else if (complete) begin
      read_word <= {16'd0, read_data};
    end
  end

  // The data register loads zero for a failed transfer
  assign prdata = read_word;

endmodule
