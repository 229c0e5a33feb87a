// Merge bank

module rmu_bank #(
  parameter int INBUF_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         issue_valid,
  input  logic [2:0]   issue_slot,
  input  logic [31:0]  issue_mask,

  input  logic         ret0_valid,
  input  logic [2:0]   ret0_slot,
  input  logic [31:0]  ret0_mask,
  input  logic [1:0]   ret0_group,
  input  logic [1:0]   ret0_reg,
  input  logic         ret0_last,
  input  logic [255:0] ret0_data,
  output logic         ret0_credit,

  input  logic         ret1_valid,
  input  logic [2:0]   ret1_slot,
  input  logic [31:0]  ret1_mask,
  input  logic [1:0]   ret1_group,
  input  logic [1:0]   ret1_reg,
  input  logic         ret1_last,
  input  logic [255:0] ret1_data,
  output logic         ret1_credit,

  output logic         reissue_request,
  output logic [1:0]   reissue_length,
  input  logic         reissue_grant,
  input  logic         reissue_stall,
  output logic         reissue_valid,
  output logic [2:0]   reissue_slot,
  output logic [1:0]   reissue_reg,
  output logic [1:0]   reissue_group,
  output logic [7:0]   reissue_lane_mask,
  output logic [255:0] reissue_data,
  output logic         reissue_last,

  output logic         conflict_overlap,
  output logic         conflict_outside,
  output logic         conflict_free,
  output logic         idle,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [1:0]   bist_macro,
  output logic [6:0]   bist_address,
  output logic [5:0]   bist_bit
);

  logic         issue_stage_valid;
  logic [2:0]   issue_stage_slot;
  logic [31:0]  issue_stage_mask;

  logic         stage_valid;
  logic         stage_port;
  logic         stage_first;
  logic [2:0]   stage_slot;
  logic [31:0]  stage_mask;
  logic [1:0]   stage_group;
  logic [1:0]   stage_reg;
  logic         stage_last;
  logic [255:0] stage_data;
  logic [1:0]       fragment_open;
  logic [1:0][2:0]  fragment_slot;
  logic [1:0][31:0] fragment_mask;

  logic         complete;
  logic [2:0]   complete_slot;
  logic [3:0]   complete_dest;
  logic [2:0]   lane_query_slot;
  logic [1:0]   lane_query_reg;
  logic [1:0]   lane_query_group;
  logic [7:0]   lane_query;

  logic         write_enable;
  logic [6:0]   write_address;
  logic [255:0] write_data;
  logic [7:0]   write_lanes;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [255:0] read_data;

  logic         bist_active;
  logic         test_write;
  logic         test_read;
  logic [6:0]   test_address;
  logic [63:0]  test_data;
  logic [63:0]  test_mask;

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Register the issue at the pins
  // The issue arrives late from the top's outstanding check, so it goes
  // straight into flops and the table is written one edge later. The flops
  // have no reset because the top holds issue_valid low for the whole bank
  // reset, so they are clear before the reset ends.
  always_ff @(posedge clk) begin
    issue_stage_valid <= issue_valid;
    issue_stage_slot <= issue_slot;
    issue_stage_mask <= issue_mask;
  end

  rmu_bank_input #(
    .INBUF_DEPTH (INBUF_DEPTH)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ret0_valid    (ret0_valid),
    .ret0_slot     (ret0_slot),
    .ret0_mask     (ret0_mask),
    .ret0_group    (ret0_group),
    .ret0_reg      (ret0_reg),
    .ret0_last     (ret0_last),
    .ret0_data     (ret0_data),
    .ret0_credit   (ret0_credit),
    .ret1_valid    (ret1_valid),
    .ret1_slot     (ret1_slot),
    .ret1_mask     (ret1_mask),
    .ret1_group    (ret1_group),
    .ret1_reg      (ret1_reg),
    .ret1_last     (ret1_last),
    .ret1_data     (ret1_data),
    .ret1_credit   (ret1_credit),
    .stage_valid   (stage_valid),
    .stage_port    (stage_port),
    .stage_first   (stage_first),
    .stage_slot    (stage_slot),
    .stage_mask    (stage_mask),
    .stage_group   (stage_group),
    .stage_reg     (stage_reg),
    .stage_last    (stage_last),
    .stage_data    (stage_data),
    .fragment_open (fragment_open),
    .fragment_slot (fragment_slot),
    .fragment_mask (fragment_mask)
  );

  rmu_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_stage_valid),
    .issue_slot       (issue_stage_slot),
    .issue_mask       (issue_stage_mask),
    .stage_valid      (stage_valid),
    .stage_port       (stage_port),
    .stage_first      (stage_first),
    .stage_slot       (stage_slot),
    .stage_mask       (stage_mask),
    .stage_group      (stage_group),
    .stage_reg        (stage_reg),
    .stage_last       (stage_last),
    .stage_data       (stage_data),
    .fragment_open    (fragment_open),
    .fragment_slot    (fragment_slot),
    .fragment_mask    (fragment_mask),
    .complete         (complete),
    .complete_slot    (complete_slot),
    .complete_dest    (complete_dest),
    .lane_query_slot  (lane_query_slot),
    .lane_query_reg   (lane_query_reg),
    .lane_query_group (lane_query_group),
    .lane_query       (lane_query),
    .conflict_overlap (conflict_overlap),
    .conflict_outside (conflict_outside),
    .conflict_free    (conflict_free),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_lanes      (write_lanes)
  );

  rmu_drain u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .complete          (complete),
    .complete_slot     (complete_slot),
    .complete_dest     (complete_dest),
    .lane_query_slot   (lane_query_slot),
    .lane_query_reg    (lane_query_reg),
    .lane_query_group  (lane_query_group),
    .lane_query        (lane_query),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .reissue_request   (reissue_request),
    .reissue_length    (reissue_length),
    .reissue_grant     (reissue_grant),
    .reissue_stall     (reissue_stall),
    .reissue_valid     (reissue_valid),
    .reissue_slot      (reissue_slot),
    .reissue_reg       (reissue_reg),
    .reissue_group     (reissue_group),
    .reissue_lane_mask (reissue_lane_mask),
    .reissue_data      (reissue_data),
    .reissue_last      (reissue_last),
    .idle              (idle)
  );

  rmu_store u_store (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_lanes   (write_lanes),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist_active   (bist_active),
    .test_write    (test_write),
    .test_read     (test_read),
    .test_address  (test_address),
    .test_data     (test_data),
    .test_mask     (test_mask)
  );

  rmu_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .read_data    (read_data),
    .bist_active  (bist_active),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_data    (test_data),
    .test_mask    (test_mask),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_macro   (bist_macro),
    .bist_address (bist_address),
    .bist_bit     (bist_bit)
  );

endmodule
