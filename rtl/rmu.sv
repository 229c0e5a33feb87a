// Reconvergence merge unit top

module rmu (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [5:0]   issue_warp,
  input  logic [31:0]  issue_mask,

  input  logic         ret0_valid,
  input  logic [5:0]   ret0_warp,
  input  logic [31:0]  ret0_mask,
  input  logic [1:0]   ret0_group,
  input  logic [1:0]   ret0_reg,
  input  logic         ret0_last,
  input  logic [255:0] ret0_data,
  output logic [7:0]   ret0_credit,

  input  logic         ret1_valid,
  input  logic [5:0]   ret1_warp,
  input  logic [31:0]  ret1_mask,
  input  logic [1:0]   ret1_group,
  input  logic [1:0]   ret1_reg,
  input  logic         ret1_last,
  input  logic [255:0] ret1_data,
  output logic [7:0]   ret1_credit,

  output logic         reissue_valid,
  input  logic         reissue_ready,
  output logic [5:0]   reissue_warp,
  output logic [1:0]   reissue_reg,
  output logic [1:0]   reissue_group,
  output logic [7:0]   reissue_lane_mask,
  output logic [255:0] reissue_data,
  output logic         reissue_warp_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_ready;
  logic bank_rst_n;

  // Return trunks
  logic [7:0]   ret0_bank_valid;
  logic [2:0]   ret0_trunk_slot;
  logic [31:0]  ret0_trunk_mask;
  logic [1:0]   ret0_trunk_group;
  logic [1:0]   ret0_trunk_reg;
  logic         ret0_trunk_last;
  logic [255:0] ret0_trunk_data;
  logic [7:0]   ret1_bank_valid;
  logic [2:0]   ret1_trunk_slot;
  logic [31:0]  ret1_trunk_mask;
  logic [1:0]   ret1_trunk_group;
  logic [1:0]   ret1_trunk_reg;
  logic         ret1_trunk_last;
  logic [255:0] ret1_trunk_data;

  // Issue forward
  logic [7:0]   bank_issue_valid;
  logic [2:0]   bank_issue_slot;
  logic [31:0]  bank_issue_mask;
  logic         issue_error;
  logic         outstanding_any;
  logic         clear_valid;
  logic [5:0]   clear_warp;

  // Reissue
  logic [7:0]        bank_request;
  logic [7:0][1:0]   bank_length;
  logic [7:0]        bank_grant;
  logic              reissue_stall;
  logic [7:0]        bank_reissue_valid;
  logic [7:0][2:0]   bank_reissue_slot;
  logic [7:0][1:0]   bank_reissue_reg;
  logic [7:0][1:0]   bank_reissue_group;
  logic [7:0][7:0]   bank_reissue_lane_mask;
  logic [7:0][255:0] bank_reissue_data;
  logic [7:0]        bank_reissue_last;
  logic              reissue_empty;

  // Counters and status
  logic [7:0]   bank_conflict_overlap;
  logic [7:0]   bank_conflict_outside;
  logic [7:0]   bank_conflict_free;
  logic [7:0]   bank_idle;
  logic         core_idle;

  // APB handshake
  logic         apb_request;
  logic [5:0]   apb_request_index;
  logic         apb_request_write;
  logic         apb_request_data;
  logic         core_acknowledge;
  logic [15:0]  core_read_data;

  // Memory BIST
  logic              bist_start_level;
  logic              bist_start;
  logic              bist_pending;
  logic              bist_active;
  logic              bist_done_all;
  logic              issue_hold;
  logic [7:0]        bank_bist_done;
  logic [7:0]        bank_bist_fail;
  logic [7:0][1:0]   bank_bist_macro;
  logic [7:0][6:0]   bank_bist_address;
  logic [7:0][5:0]   bank_bist_bit;

  // Synchronize the core and APB resets
  rmu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  rmu_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  // Show a core reset to the APB side
  // The flag falls with rst_n at once, so a transfer that meets a core reset
  // fails even while its acknowledge is still crossing.
  rmu_reset_sync u_core_reset_apb_sync (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_core_ready)
  );

  // Register the bank reset once on its way to the far banks
  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  // Return ports
  rmu_return_port u_return0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ret_valid   (ret0_valid),
    .ret_warp    (ret0_warp),
    .ret_mask    (ret0_mask),
    .ret_group   (ret0_group),
    .ret_reg     (ret0_reg),
    .ret_last    (ret0_last),
    .ret_data    (ret0_data),
    .bank_valid  (ret0_bank_valid),
    .trunk_slot  (ret0_trunk_slot),
    .trunk_mask  (ret0_trunk_mask),
    .trunk_group (ret0_trunk_group),
    .trunk_reg   (ret0_trunk_reg),
    .trunk_last  (ret0_trunk_last),
    .trunk_data  (ret0_trunk_data)
  );

  rmu_return_port u_return1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ret_valid   (ret1_valid),
    .ret_warp    (ret1_warp),
    .ret_mask    (ret1_mask),
    .ret_group   (ret1_group),
    .ret_reg     (ret1_reg),
    .ret_last    (ret1_last),
    .ret_data    (ret1_data),
    .bank_valid  (ret1_bank_valid),
    .trunk_slot  (ret1_trunk_slot),
    .trunk_mask  (ret1_trunk_mask),
    .trunk_group (ret1_trunk_group),
    .trunk_reg   (ret1_trunk_reg),
    .trunk_last  (ret1_trunk_last),
    .trunk_data  (ret1_trunk_data)
  );

  // Issue gate
  rmu_issue_gate u_issue_gate (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_ready       (bank_rst_n),
    .hold             (issue_hold),
    .issue_valid      (issue_valid),
    .issue_warp       (issue_warp),
    .issue_mask       (issue_mask),
    .issue_ready      (issue_ready),
    .clear_valid      (clear_valid),
    .clear_warp       (clear_warp),
    .bank_issue_valid (bank_issue_valid),
    .bank_issue_slot  (bank_issue_slot),
    .bank_issue_mask  (bank_issue_mask),
    .issue_error      (issue_error),
    .outstanding_any  (outstanding_any)
  );

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    rmu_bank u_bank (
      .clk               (clk),
      .rst_n             (bank_rst_n),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[4+4*b +: 4]),
      .scan_out          (scan_out[4+4*b +: 4]),
      .issue_valid       (bank_issue_valid[b]),
      .issue_slot        (bank_issue_slot),
      .issue_mask        (bank_issue_mask),
      .ret0_valid        (ret0_bank_valid[b]),
      .ret0_slot         (ret0_trunk_slot),
      .ret0_mask         (ret0_trunk_mask),
      .ret0_group        (ret0_trunk_group),
      .ret0_reg          (ret0_trunk_reg),
      .ret0_last         (ret0_trunk_last),
      .ret0_data         (ret0_trunk_data),
      .ret0_credit       (ret0_credit[b]),
      .ret1_valid        (ret1_bank_valid[b]),
      .ret1_slot         (ret1_trunk_slot),
      .ret1_mask         (ret1_trunk_mask),
      .ret1_group        (ret1_trunk_group),
      .ret1_reg          (ret1_trunk_reg),
      .ret1_last         (ret1_trunk_last),
      .ret1_data         (ret1_trunk_data),
      .ret1_credit       (ret1_credit[b]),
      .reissue_request   (bank_request[b]),
      .reissue_length    (bank_length[b]),
      .reissue_grant     (bank_grant[b]),
      .reissue_stall     (reissue_stall),
      .reissue_valid     (bank_reissue_valid[b]),
      .reissue_slot      (bank_reissue_slot[b]),
      .reissue_reg       (bank_reissue_reg[b]),
      .reissue_group     (bank_reissue_group[b]),
      .reissue_lane_mask (bank_reissue_lane_mask[b]),
      .reissue_data      (bank_reissue_data[b]),
      .reissue_last      (bank_reissue_last[b]),
      .conflict_overlap  (bank_conflict_overlap[b]),
      .conflict_outside  (bank_conflict_outside[b]),
      .conflict_free     (bank_conflict_free[b]),
      .idle              (bank_idle[b]),
      .bist_start        (bist_start),
      .bist_done         (bank_bist_done[b]),
      .bist_fail         (bank_bist_fail[b]),
      .bist_macro        (bank_bist_macro[b]),
      .bist_address      (bank_bist_address[b]),
      .bist_bit          (bank_bist_bit[b])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[3:0] = 4'b0000;

  // Reissue arbiter and output
  rmu_reissue_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .request (bank_request),
    .length  (bank_length),
    .stall   (reissue_stall),
    .grant   (bank_grant)
  );

  rmu_reissue_output u_reissue_output (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bank_valid         (bank_reissue_valid),
    .bank_slot          (bank_reissue_slot),
    .bank_reg           (bank_reissue_reg),
    .bank_group         (bank_reissue_group),
    .bank_lane_mask     (bank_reissue_lane_mask),
    .bank_data          (bank_reissue_data),
    .bank_last          (bank_reissue_last),
    .reissue_ready      (reissue_ready),
    .reissue_valid      (reissue_valid),
    .reissue_warp       (reissue_warp),
    .reissue_reg        (reissue_reg),
    .reissue_group      (reissue_group),
    .reissue_lane_mask  (reissue_lane_mask),
    .reissue_data       (reissue_data),
    .reissue_warp_ready (reissue_warp_ready),
    .stall              (reissue_stall),
    .clear_valid        (clear_valid),
    .clear_warp         (clear_warp),
    .empty              (reissue_empty)
  );

  // Core-side registers
  rmu_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .conflict_overlap (bank_conflict_overlap),
    .conflict_outside (bank_conflict_outside),
    .conflict_free    (bank_conflict_free),
    .issue_error      (issue_error),
    .status_idle      (core_idle),
    .status_pending   (bist_pending),
    .status_active    (bist_active),
    .status_done      (bist_done_all),
    .request          (apb_request),
    .request_index    (apb_request_index),
    .request_write    (apb_request_write),
    .request_data     (apb_request_data),
    .acknowledge      (core_acknowledge),
    .read_data        (core_read_data)
  );

  // APB side
  rmu_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata_bit    (apb_pwdata[0]),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .core_ready    (apb_core_ready),
    .request       (apb_request),
    .request_index (apb_request_index),
    .request_write (apb_request_write),
    .request_data  (apb_request_data),
    .acknowledge   (core_acknowledge),
    .read_data     (core_read_data)
  );

  // Memory BIST control and TAP
  rmu_bist_control u_bist_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_level     (bist_start_level),
    .outstanding_any (outstanding_any),
    .bank_idle       (bank_idle),
    .reissue_empty   (reissue_empty),
    .bank_done       (bank_bist_done),
    .bist_start      (bist_start),
    .pending         (bist_pending),
    .active          (bist_active),
    .done_all        (bist_done_all),
    .idle            (core_idle),
    .hold            (issue_hold)
  );

  rmu_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .bist_start_level (bist_start_level),
    .bist_pending     (bist_pending),
    .bist_active      (bist_active),
    .bist_done_all    (bist_done_all),
    .bank_done        (bank_bist_done),
    .bank_fail        (bank_bist_fail),
    .bank_macro       (bank_bist_macro),
    .bank_address     (bank_bist_address),
    .bank_bit         (bank_bist_bit)
  );

endmodule
