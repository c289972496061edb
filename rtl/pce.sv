// Partition cost engine
module pce #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         luma_valid,
  input  logic [255:0] luma_data,
  output logic         luma_ready,

  output logic         pred_req_valid,
  output logic [191:0] pred_req_data,
  input  logic         pred_req_ready,

  input  logic         pred_rsp_valid,
  input  logic [319:0] pred_rsp_data,
  output logic         pred_rsp_ready,

  input  logic         src_tvalid,
  input  logic [127:0] src_tdata,
  input  logic         src_tlast,
  output logic         src_tready,

  output logic         verdict_valid,
  output logic [63:0]  verdict_data,
  input  logic         verdict_ready,

  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets and test
  logic         core_rst;
  logic         ring_rst;
  logic         core_rst_sync;
  logic         ring_rst_sync;
  logic         core_rst_ring;
  logic         core_rst_ring_sync;
  logic         ring_rst_core;
  logic         ring_rst_core_sync;

  // Configuration
  logic         cfg_enable;
  logic         cfg_accepting;
  logic         cfg_active_bank;
  logic         cfg_swap_armed;
  logic [1:0]   cfg_table_valid;
  logic [15:0]  cfg_lambda0;
  logic [15:0]  cfg_lambda1;
  logic [15:0]  lambda0_next;
  logic [15:0]  lambda1_next;
  logic         intake_claim;
  logic         intake_claim_bank;
  logic         intake_swap_take;
  logic         intake_area_open;
  logic         intake_area_bank;

  // Evaluation jobs
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [6:0]   job_tag;
  logic [2:0]   job_shape;
  logic [2:0]   job_bx;
  logic [2:0]   job_by;
  logic [3:0]   job_node;
  logic [11:0]  job_sb;
  logic         job_sb_col0;
  logic         job_bank;
  logic         job_inter;
  logic [3:0]   job_y_mode;
  logic [22:0]  job_luma_cost;

  // CfL luma values
  logic         ac_valid;
  logic         ac_ready;
  logic [6:0]   ac_tag;
  logic [447:0] ac_data;

  // Prediction returns
  logic         inter_valid;
  logic         inter_ready;
  logic [6:0]   inter_tag;
  logic [2:0]   inter_shape;
  logic [2:0]   inter_bx;
  logic [2:0]   inter_by;
  logic [11:0]  inter_sb;
  logic         inter_bank;
  logic [22:0]  inter_luma_cost;
  logic [639:0] inter_pred;

  // Source reads
  logic         srd_valid;
  logic         srd_ready;
  logic [11:0]  srd_sb;
  logic [2:0]   srd_bx;
  logic [2:0]   srd_by;
  logic         srd_left;
  logic         srd_rsp_valid;
  logic [159:0] srd_rsp_u;
  logic [159:0] srd_rsp_v;
  logic [11:0]  src_filled;
  logic [11:0]  src_released;

  // Area results
  logic         res_valid;
  logic [6:0]   res_tag;
  logic         res_inter;
  logic [3:0]   res_mode;
  logic [2:0]   res_sign;
  logic [3:0]   res_au;
  logic [3:0]   res_av;
  logic [23:0]  res_cost;
  logic         res_bank;
  logic [11:0]  res_sb;
  logic         vq_area_pop;

  // Node store port
  logic         ns_req_valid;
  logic         ns_req_write;
  logic [7:0]   ns_req_row;
  logic [127:0] ns_req_wdata;
  logic [127:0] ns_rsp_data;

  // Rate table reads
  logic         rt_rd_valid;
  logic         rt_rd_bank;
  logic [7:0]   rt_rd_row;
  logic [63:0]  rt_rd_data;

  // Comparator events
  logic         ev_valid;
  logic         ev_ready;
  logic [1:0]   ev_kind;
  logic [1:0]   ev_level;
  logic [2:0]   ev_node_x;
  logic [2:0]   ev_node_y;
  logic [3:0]   ev_partition;
  logic [23:0]  ev_cost;
  logic [6:0]   ev_tag;
  logic [2:0]   ev_shape;
  logic         cmp_area_free;

  // Table row writes
  logic         tbl_wr_valid;
  logic         tbl_wr_bank;
  logic [7:0]   tbl_wr_row;
  logic [63:0]  tbl_wr_data;

  // Node verdicts
  logic         node_verdict_valid;
  logic         node_verdict_ready;
  logic [1:0]   node_verdict_level;
  logic [2:0]   node_verdict_x;
  logic [2:0]   node_verdict_y;
  logic [3:0]   node_verdict_partition;
  logic [23:0]  node_verdict_cost;

  // Synchronize each reset in its own domain
  synchronizer u_core_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (core_rst_sync)
  );

  synchronizer u_ring_reset_sync (
    .clk (ring_clk),
    .d   (~ring_rst_n),
    .q   (ring_rst_sync)
  );

  // Synchronize each reset into the other domain for the crossing
  synchronizer u_core_reset_ring_sync (
    .clk (ring_clk),
    .d   (~rst_n),
    .q   (core_rst_ring_sync)
  );

  synchronizer u_ring_reset_core_sync (
    .clk (clk),
    .d   (~ring_rst_n),
    .q   (ring_rst_core_sync)
  );

  // Bypass the synchronizers in test mode, then register each reset once
  // more. Each bypass term is a kept wire that test_mode gates on its own,
  // so that with test_mode low it is constant and no reset pin reaches a
  // register other than a synchronizer's first stage. Without the keep,
  // synthesis merged pin, test_mode and synchronizer output into one gate
  // whose redundant term still led from the pin (crossing check, run
  // signoff-l4).
  (* keep *) logic core_rst_bypass;
  (* keep *) logic ring_rst_bypass;

  assign core_rst_bypass = test_mode & ~rst_n;
  assign ring_rst_bypass = test_mode & ~ring_rst_n;

  // The register keeps the bypass apart from the reset logic that it feeds
  always_ff @(posedge clk) begin
    core_rst <= core_rst_bypass | (~test_mode & core_rst_sync);
    ring_rst_core <= ring_rst_bypass | (~test_mode & ring_rst_core_sync);
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_bypass | (~test_mode & ring_rst_sync);
    core_rst_ring <= core_rst_bypass | (~test_mode & core_rst_ring_sync);
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Front end
  // intake to CfL builder
  logic [415:0] area_l;
  logic [127:0] area_motion;
  logic [17:0]  area_sum;
  logic         area_done;
  logic [6:0]   area_done_tag;
  logic [2:0]   area_done_shape;
  logic         area_done_intra;

  // pending slots and store ports
  logic         slot_take;
  logic         area_open_valid;
  logic [6:0]   area_open_tag;
  logic         area_open_split;
  logic [8:0]   slots_used;
  logic         pend_wr_valid;
  logic [7:0]   pend_wr_row;
  logic [383:0] pend_wr_data;
  logic         cfl_rd_valid;
  logic [7:0]   cfl_rd_row;
  logic         cfl_rd_grant;
  logic         cfl_rd_done;
  logic         req_rd_valid;
  logic [7:0]   req_rd_row;
  logic         req_rd_grant;
  logic         req_rd_done;
  logic         pend_rd_odd;
  logic [383:0] pend_rd_data;

  // inter areas to the predictor port
  logic         inter_push;
  logic [6:0]   inter_push_tag;
  logic [3:0]   inter_push_ax;
  logic [3:0]   inter_push_ay;
  logic [2:0]   inter_push_shape;
  logic [11:0]  inter_push_sb;
  logic         inter_push_bank;
  logic [22:0]  inter_push_cost;
  logic [3:0]   inter_count;

  // superblock walk and release
  logic         walk_end;
  logic         sb_release;

  luma_intake u_luma_intake (
    .clk              (clk),
    .rst              (core_rst),
    .luma_valid       (luma_valid),
    .luma_data        (luma_data),
    .luma_ready       (luma_ready),
    .cfg_accepting    (cfg_accepting),
    .cfg_active_bank  (cfg_active_bank),
    .cfg_swap_armed   (cfg_swap_armed),
    .cfg_table_valid  (cfg_table_valid),
    .lambda0_next     (lambda0_next),
    .lambda1_next     (lambda1_next),
    .intake_claim     (intake_claim),
    .intake_claim_bank(intake_claim_bank),
    .intake_swap_take (intake_swap_take),
    .intake_area_open (intake_area_open),
    .intake_area_bank (intake_area_bank),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_kind         (job_kind),
    .job_tag          (job_tag),
    .job_shape        (job_shape),
    .job_bx           (job_bx),
    .job_by           (job_by),
    .job_node         (job_node),
    .job_sb           (job_sb),
    .job_sb_col0      (job_sb_col0),
    .job_bank         (job_bank),
    .job_inter        (job_inter),
    .job_y_mode       (job_y_mode),
    .job_luma_cost    (job_luma_cost),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_kind          (ev_kind),
    .ev_level         (ev_level),
    .ev_node_x        (ev_node_x),
    .ev_node_y        (ev_node_y),
    .ev_partition     (ev_partition),
    .ev_cost          (ev_cost),
    .ev_tag           (ev_tag),
    .ev_shape         (ev_shape),
    .cmp_area_free    (cmp_area_free),
    .area_l           (area_l),
    .area_motion      (area_motion),
    .area_sum         (area_sum),
    .done_valid       (area_done),
    .done_tag         (area_done_tag),
    .done_shape       (area_done_shape),
    .done_intra       (area_done_intra),
    .slot_take        (slot_take),
    .open_valid       (area_open_valid),
    .open_tag         (area_open_tag),
    .open_split       (area_open_split),
    .slots_used       (slots_used),
    .inter_push       (inter_push),
    .inter_push_tag   (inter_push_tag),
    .inter_push_ax    (inter_push_ax),
    .inter_push_ay    (inter_push_ay),
    .inter_push_shape (inter_push_shape),
    .inter_push_sb    (inter_push_sb),
    .inter_push_bank  (inter_push_bank),
    .inter_push_cost  (inter_push_cost),
    .inter_count      (inter_count),
    .walk_end         (walk_end),
    .sb_release       (sb_release)
  );

  cfl_builder u_cfl_builder (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .area_l      (area_l),
    .area_motion (area_motion),
    .area_sum    (area_sum),
    .done_valid  (area_done),
    .done_tag    (area_done_tag),
    .done_shape  (area_done_shape),
    .done_intra  (area_done_intra),
    .wr_valid    (pend_wr_valid),
    .wr_row      (pend_wr_row),
    .wr_data     (pend_wr_data),
    .rd_valid    (cfl_rd_valid),
    .rd_row      (cfl_rd_row),
    .rd_grant    (cfl_rd_grant),
    .rd_done     (cfl_rd_done),
    .rd_odd      (pend_rd_odd),
    .rd_data     (pend_rd_data),
    .ac_valid    (ac_valid),
    .ac_ready    (ac_ready),
    .ac_tag      (ac_tag),
    .ac_data     (ac_data)
  );

  pending_store u_pending_store (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .slot_take    (slot_take),
    .open_valid   (area_open_valid),
    .open_tag     (area_open_tag),
    .open_split   (area_open_split),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .slots_used   (slots_used),
    .wr_valid     (pend_wr_valid),
    .wr_row       (pend_wr_row),
    .wr_data      (pend_wr_data),
    .cfl_rd_valid (cfl_rd_valid),
    .cfl_rd_row   (cfl_rd_row),
    .cfl_rd_grant (cfl_rd_grant),
    .cfl_rd_done  (cfl_rd_done),
    .req_rd_valid (req_rd_valid),
    .req_rd_row   (req_rd_row),
    .req_rd_grant (req_rd_grant),
    .req_rd_done  (req_rd_done),
    .rd_odd       (pend_rd_odd),
    .rd_data      (pend_rd_data)
  );

  predictor_port u_predictor_port (
    .clk             (clk),
    .rst             (core_rst),
    .push_valid      (inter_push),
    .push_tag        (inter_push_tag),
    .push_ax         (inter_push_ax),
    .push_ay         (inter_push_ay),
    .push_shape      (inter_push_shape),
    .push_sb         (inter_push_sb),
    .push_bank       (inter_push_bank),
    .push_cost       (inter_push_cost),
    .inter_count     (inter_count),
    .rd_valid        (req_rd_valid),
    .rd_row          (req_rd_row),
    .rd_grant        (req_rd_grant),
    .rd_done         (req_rd_done),
    .rd_odd          (pend_rd_odd),
    .rd_data         (pend_rd_data),
    .pred_req_valid  (pred_req_valid),
    .pred_req_data   (pred_req_data),
    .pred_req_ready  (pred_req_ready),
    .pred_rsp_valid  (pred_rsp_valid),
    .pred_rsp_data   (pred_rsp_data),
    .pred_rsp_ready  (pred_rsp_ready),
    .inter_valid     (inter_valid),
    .inter_ready     (inter_ready),
    .inter_tag       (inter_tag),
    .inter_shape     (inter_shape),
    .inter_bx        (inter_bx),
    .inter_by        (inter_by),
    .inter_sb        (inter_sb),
    .inter_bank      (inter_bank),
    .inter_luma_cost (inter_luma_cost),
    .inter_pred      (inter_pred)
  );

  source_store u_source_store (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .src_tvalid    (src_tvalid),
    .src_tdata     (src_tdata),
    .src_tlast     (src_tlast),
    .src_tready    (src_tready),
    .cfg_accepting (cfg_accepting),
    .srd_valid     (srd_valid),
    .srd_ready     (srd_ready),
    .srd_sb        (srd_sb),
    .srd_bx        (srd_bx),
    .srd_by        (srd_by),
    .srd_left      (srd_left),
    .srd_rsp_valid (srd_rsp_valid),
    .srd_rsp_u     (srd_rsp_u),
    .srd_rsp_v     (srd_rsp_v),
    .src_filled    (src_filled),
    .src_released  (src_released),
    .open_valid    (area_open_valid),
    .open_tag      (area_open_tag),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .walk_end      (walk_end),
    .sb_release    (sb_release)
  );


  // Evaluation

  // Predictor operands and results
  logic                 intra_in_valid;
  logic                 intra_in_w8;
  logic                 intra_in_h8;
  logic                 intra_in_half;
  logic                 intra_in_have_above;
  logic                 intra_in_have_left;
  logic [79:0]          intra_in_above;
  logic [79:0]          intra_in_left;
  logic [9:0]           intra_in_corner;
  logic                 intra_out_valid;
  logic [2079:0]        intra_out_pred;
  logic [9:0]           intra_out_dc;

  // Lane operands and results
  logic [LANES-1:0]     lane_in_valid;
  logic [LANES-1:0]     lane_in_cfl;
  logic [160*LANES-1:0] lane_in_src;
  logic [160*LANES-1:0] lane_in_pred;
  logic [224*LANES-1:0] lane_in_ac;
  logic [10*LANES-1:0]  lane_in_dc;
  logic [6*LANES-1:0]   lane_in_alpha;
  logic [LANES-1:0]     lane_out_valid;
  logic [17*LANES-1:0]  lane_out_satd;

  // Scheduler to reduction
  logic [1:0]           issue_kind;
  logic                 issue_first;
  logic                 issue_last;
  logic                 issue_two_block;
  logic [4:0]           issue_block;
  logic                 issue_plane;
  logic                 issue_half;
  logic [1:0]           issue_window;
  logic                 area_valid;
  logic                 area_inter;
  logic [6:0]           area_tag;
  logic [11:0]          area_sb;
  logic                 area_bank;
  logic                 area_two_block;
  logic [3:0]           area_y_mode;
  logic [22:0]          area_luma;
  logic [4:0]           area_block;
  logic                 area_ready;
  logic                 cache_valid;
  logic                 cache_bank;
  logic                 refill_request;
  logic                 refill_bank;

  // The delivered intra_predictor answers three cycles after in_valid
  evaluation_scheduler #(.LANES(LANES), .INTRA_LATENCY(3)) u_evaluation_scheduler (
    .clk                 (clk),
    .rst                 (core_rst),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_kind            (job_kind),
    .job_tag             (job_tag),
    .job_shape           (job_shape),
    .job_bx              (job_bx),
    .job_by              (job_by),
    .job_node            (job_node),
    .job_sb              (job_sb),
    .job_sb_col0         (job_sb_col0),
    .job_bank            (job_bank),
    .job_inter           (job_inter),
    .job_y_mode          (job_y_mode),
    .job_luma_cost       (job_luma_cost),
    .ac_valid            (ac_valid),
    .ac_ready            (ac_ready),
    .ac_tag              (ac_tag),
    .ac_data             (ac_data),
    .inter_valid         (inter_valid),
    .inter_ready         (inter_ready),
    .inter_tag           (inter_tag),
    .inter_shape         (inter_shape),
    .inter_bx            (inter_bx),
    .inter_by            (inter_by),
    .inter_sb            (inter_sb),
    .inter_bank          (inter_bank),
    .inter_luma_cost     (inter_luma_cost),
    .inter_pred          (inter_pred),
    .srd_valid           (srd_valid),
    .srd_ready           (srd_ready),
    .srd_sb              (srd_sb),
    .srd_bx              (srd_bx),
    .srd_by              (srd_by),
    .srd_left            (srd_left),
    .srd_rsp_valid       (srd_rsp_valid),
    .srd_rsp_u           (srd_rsp_u),
    .srd_rsp_v           (srd_rsp_v),
    .src_filled          (src_filled),
    .src_released        (src_released),
    .vq_area_pop         (vq_area_pop),
    .intra_in_valid      (intra_in_valid),
    .intra_in_w8         (intra_in_w8),
    .intra_in_h8         (intra_in_h8),
    .intra_in_half       (intra_in_half),
    .intra_in_have_above (intra_in_have_above),
    .intra_in_have_left  (intra_in_have_left),
    .intra_in_above      (intra_in_above),
    .intra_in_left       (intra_in_left),
    .intra_in_corner     (intra_in_corner),
    .intra_out_valid     (intra_out_valid),
    .intra_out_pred      (intra_out_pred),
    .intra_out_dc        (intra_out_dc),
    .lane_in_valid       (lane_in_valid),
    .lane_in_cfl         (lane_in_cfl),
    .lane_in_src         (lane_in_src),
    .lane_in_pred        (lane_in_pred),
    .lane_in_ac          (lane_in_ac),
    .lane_in_dc          (lane_in_dc),
    .lane_in_alpha       (lane_in_alpha),
    .issue_kind          (issue_kind),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_two_block     (issue_two_block),
    .issue_block         (issue_block),
    .issue_plane         (issue_plane),
    .issue_half          (issue_half),
    .issue_window        (issue_window),
    .area_valid          (area_valid),
    .area_inter          (area_inter),
    .area_tag            (area_tag),
    .area_sb             (area_sb),
    .area_bank           (area_bank),
    .area_two_block      (area_two_block),
    .area_y_mode         (area_y_mode),
    .area_luma           (area_luma),
    .area_block          (area_block),
    .area_ready          (area_ready),
    .cache_valid         (cache_valid),
    .cache_bank          (cache_bank),
    .refill_request      (refill_request),
    .refill_bank         (refill_bank)
  );

  intra_predictor u_intra_predictor (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (intra_in_valid),
    .in_w8         (intra_in_w8),
    .in_h8         (intra_in_h8),
    .in_half       (intra_in_half),
    .in_have_above (intra_in_have_above),
    .in_have_left  (intra_in_have_left),
    .in_above      (intra_in_above),
    .in_left       (intra_in_left),
    .in_corner     (intra_in_corner),
    .out_valid     (intra_out_valid),
    .out_pred      (intra_out_pred),
    .out_dc        (intra_out_dc)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    cost_lane u_cost_lane (
      .clk       (clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (lane_in_valid[k]),
      .in_cfl    (lane_in_cfl[k]),
      .in_src    (lane_in_src[160*k +: 160]),
      .in_pred   (lane_in_pred[160*k +: 160]),
      .in_ac     (lane_in_ac[224*k +: 224]),
      .in_dc     (lane_in_dc[10*k +: 10]),
      .in_alpha  (lane_in_alpha[6*k +: 6]),
      .out_valid (lane_out_valid[k]),
      .out_satd  (lane_out_satd[17*k +: 17])
    );
  end

  lane_reduction #(.LANES(LANES)) u_lane_reduction (
    .clk             (clk),
    .rst             (core_rst),
    .cfg_enable      (cfg_enable),
    .cfg_active_bank (cfg_active_bank),
    .cfg_table_valid (cfg_table_valid),
    .cfg_lambda0     (cfg_lambda0),
    .cfg_lambda1     (cfg_lambda1),
    .tbl_wr_valid    (tbl_wr_valid),
    .tbl_wr_bank     (tbl_wr_bank),
    .lane_out_valid  (lane_out_valid),
    .lane_out_satd   (lane_out_satd),
    .issue_kind      (issue_kind),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_two_block (issue_two_block),
    .issue_block     (issue_block),
    .issue_plane     (issue_plane),
    .issue_half      (issue_half),
    .issue_window    (issue_window),
    .area_valid      (area_valid),
    .area_inter      (area_inter),
    .area_tag        (area_tag),
    .area_sb         (area_sb),
    .area_bank       (area_bank),
    .area_two_block  (area_two_block),
    .area_y_mode     (area_y_mode),
    .area_luma       (area_luma),
    .area_block      (area_block),
    .area_ready      (area_ready),
    .cache_valid     (cache_valid),
    .cache_bank      (cache_bank),
    .refill_request  (refill_request),
    .refill_bank     (refill_bank),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_inter       (res_inter),
    .res_mode        (res_mode),
    .res_sign        (res_sign),
    .res_au          (res_au),
    .res_av          (res_av),
    .res_cost        (res_cost),
    .res_bank        (res_bank),
    .res_sb          (res_sb),
    .ns_req_valid    (ns_req_valid),
    .ns_req_write    (ns_req_write),
    .ns_req_row      (ns_req_row),
    .ns_req_wdata    (ns_req_wdata),
    .ns_rsp_data     (ns_rsp_data),
    .rt_rd_valid     (rt_rd_valid),
    .rt_rd_bank      (rt_rd_bank),
    .rt_rd_row       (rt_rd_row),
    .rt_rd_data      (rt_rd_data)
  );


  // Back end


  control_ring #(.LANES(LANES)) u_control_ring (
    .clk              (clk),
    .rst              (core_rst),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_rst_ring    (core_rst_ring),
    .ring_rst_core    (ring_rst_core),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .cfg_enable       (cfg_enable),
    .cfg_accepting    (cfg_accepting),
    .cfg_active_bank  (cfg_active_bank),
    .cfg_swap_armed   (cfg_swap_armed),
    .cfg_table_valid  (cfg_table_valid),
    .cfg_lambda0      (cfg_lambda0),
    .cfg_lambda1      (cfg_lambda1),
    .lambda0_next     (lambda0_next),
    .lambda1_next     (lambda1_next),
    .intake_claim     (intake_claim),
    .intake_claim_bank(intake_claim_bank),
    .intake_swap_take (intake_swap_take),
    .intake_area_open (intake_area_open),
    .intake_area_bank (intake_area_bank),
    .res_valid        (res_valid),
    .res_bank         (res_bank),
    .tbl_wr_valid     (tbl_wr_valid),
    .tbl_wr_bank      (tbl_wr_bank),
    .tbl_wr_row       (tbl_wr_row),
    .tbl_wr_data      (tbl_wr_data)
  );

  rate_tables u_rate_tables (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_bank  (tbl_wr_bank),
    .tbl_wr_row   (tbl_wr_row),
    .tbl_wr_data  (tbl_wr_data),
    .rt_rd_valid  (rt_rd_valid),
    .rt_rd_bank   (rt_rd_bank),
    .rt_rd_row    (rt_rd_row),
    .rt_rd_data   (rt_rd_data)
  );

  partition_comparator u_partition_comparator (
    .clk                    (clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .ev_valid               (ev_valid),
    .ev_ready               (ev_ready),
    .ev_kind                (ev_kind),
    .ev_level               (ev_level),
    .ev_node_x              (ev_node_x),
    .ev_node_y              (ev_node_y),
    .ev_partition           (ev_partition),
    .ev_cost                (ev_cost),
    .ev_tag                 (ev_tag),
    .ev_shape               (ev_shape),
    .cmp_area_free          (cmp_area_free),
    .res_valid              (res_valid),
    .res_tag                (res_tag),
    .ns_req_valid           (ns_req_valid),
    .ns_req_write           (ns_req_write),
    .ns_req_row             (ns_req_row),
    .ns_req_wdata           (ns_req_wdata),
    .ns_rsp_data            (ns_rsp_data),
    .node_verdict_valid     (node_verdict_valid),
    .node_verdict_ready     (node_verdict_ready),
    .node_verdict_level     (node_verdict_level),
    .node_verdict_x         (node_verdict_x),
    .node_verdict_y         (node_verdict_y),
    .node_verdict_partition (node_verdict_partition),
    .node_verdict_cost      (node_verdict_cost)
  );

  verdict_queue u_verdict_queue (
    .clk                    (clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .res_valid              (res_valid),
    .res_tag                (res_tag),
    .res_inter              (res_inter),
    .res_mode               (res_mode),
    .res_sign               (res_sign),
    .res_au                 (res_au),
    .res_av                 (res_av),
    .res_cost               (res_cost),
    .node_verdict_valid     (node_verdict_valid),
    .node_verdict_ready     (node_verdict_ready),
    .node_verdict_level     (node_verdict_level),
    .node_verdict_x         (node_verdict_x),
    .node_verdict_y         (node_verdict_y),
    .node_verdict_partition (node_verdict_partition),
    .node_verdict_cost      (node_verdict_cost),
    .vq_area_pop            (vq_area_pop),
    .verdict_valid          (verdict_valid),
    .verdict_data           (verdict_data),
    .verdict_ready          (verdict_ready)
  );

endmodule
