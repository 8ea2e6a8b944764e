module sawyer_ransac
  import sawyer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  input  logic         match_valid,
  output logic         match_ready,
  input  logic [127:0] match_data,
  input  logic         match_first,
  input  logic         match_last,

  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [127:0] pose_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [28:0]  scan_in,
  output logic [28:0]  scan_out
);

  // resets
  logic core_rst_sync;
  logic register_rst_sync;
  logic core_rst_n;
  logic register_rst_n;

  sawyer_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_sync)
  );

  sawyer_sync u_register_reset_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (register_rst_sync)
  );

  assign core_rst_n     = core_rst_sync | scan_mode;
  assign register_rst_n = register_rst_sync | scan_mode;

  // register file
  logic [11:0]  tau_level;
  logic [15:0]  confidence_level;
  logic [31:0]  seed_level;
  logic [15:0]  batch_limit_level;
  logic [2:0]   refit_iters_level;
  logic [7:0]   pair_distance_level;
  logic         command_toggle;
  logic [1:0]   last_status;
  logic [11:0]  last_frame;
  logic [31:0]  search_cycles;
  logic [31:0]  hyps_scored_total;
  logic [31:0]  pairs_rejected;
  logic [31:0]  parity_errors;
  logic [31:0]  frames;

  // match input
  logic         header_open;
  logic [59:0]  header_fields;
  logic [86:0]  settings_level;
  logic [86:0]  header_settings;
  logic         frame_end;
  logic [11:0]  input_count;
  logic         frame_overflow;
  logic         frame_parity;
  logic         frame_header_bad;
  logic         frame_cut;
  logic [3:0]   match_load_valid;
  logic [2:0]   match_load_kind;
  logic [127:0] match_load_data;
  logic         sample_write;
  logic [7:0]   sample_address;
  logic         parity_error;

  // frame control
  logic         frame_start;
  logic [15:0]  confidence;
  logic [31:0]  seed;
  logic [15:0]  batch_limit_minus_one;
  logic [2:0]   refit_iters;
  logic [7:0]   pair_distance;
  logic [47:0]  axis;
  logic [11:0]  match_count;
  logic [9:0]   batch_length;
  logic [2:0]   phase;
  logic         search_active;
  logic         draw_early;
  logic [11:0]  sample_count;
  logic         rescore_start;
  logic [3:0]   frame_load_valid;
  logic [2:0]   frame_load_kind;
  logic [127:0] frame_load_data;
  logic [3:0]   collect;
  logic         collect_start;
  logic         refit_start;
  logic         record_load;
  logic [127:0] record;
  logic         record_accept;

  // search
  logic         draw_enable;
  logic         flush;
  logic         pair_valid;
  logic         pair_ready;
  logic [127:0] pair_first;
  logic [127:0] pair_second;
  logic         pair_screened;
  logic         result_valid;
  logic         result_ready;
  logic         result_hypothesis;
  logic         result_last;
  logic [95:0]  result_pose;
  logic         pair_rejected;
  logic [3:0]   batch_load_valid;
  logic [2:0]   batch_load_kind;
  logic [127:0] batch_load_data;
  logic         batch_start;
  logic [95:0]  batch_pose_a;
  logic [95:0]  batch_pose_b;
  logic         batch_single;
  logic [1:0]   batch_marks;
  logic         batch_final;
  logic         batch_idle;

  // tally
  logic         decide;
  logic         decide_stop;
  logic [1:0]   search_status;
  logic         best_valid;
  logic [11:0]  best_count;
  logic [95:0]  best_pose;
  logic         rescore_done;
  logic [11:0]  rescore_count;
  logic [1:0]   hyps_scored;

  // refit
  logic         refit_done;
  logic         refit_refined;
  logic         refit_truncated;
  logic [95:0]  refit_pose;
  logic         inlier_valid;
  logic [127:0] inlier_data;

  // partition boundary
  logic [3:0]        part_rst_n;
  logic [3:0]        part_load_valid;
  logic [2:0]        part_load_kind;
  logic [127:0]      part_load_data;
  logic [3:0]        part_ctl_start;
  logic [3:0]        part_ctl_decide;
  logic [3:0]        part_ctl_stop;
  logic [3:0]        part_ctl_collect;
  logic [3:0]        part_cnt_valid;
  logic [3:0][9:0]   part_cnt_lane0;
  logic [3:0][9:0]   part_cnt_lane1;
  logic [3:0]        part_cnt_error;
  logic [3:0]        part_inl_valid;
  logic [3:0]        part_inl_done;
  logic [3:0][127:0] part_inl_data;
  logic [3:0]        cnt_valid;
  logic [3:0][9:0]   cnt_lane0;
  logic [3:0][9:0]   cnt_lane1;
  logic [3:0]        cnt_error;
  logic [3:0]        inl_valid;
  logic [3:0]        inl_done;
  logic [3:0][127:0] inl_data;

  axi_regs u_axi_regs (
    .aclk           (aclk),
    .rst_n          (register_rst_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .tau            (tau_level),
    .confidence     (confidence_level),
    .seed           (seed_level),
    .batch_limit    (batch_limit_level),
    .refit_iters    (refit_iters_level),
    .pair_distance  (pair_distance_level),
    .command_toggle (command_toggle),
    .phase          (phase),
    .last_status    (last_status),
    .last_frame     (last_frame),
    .search_cycles  (search_cycles),
    .hyps_scored    (hyps_scored_total),
    .pairs_rejected (pairs_rejected),
    .parity_errors  (parity_errors),
    .frames         (frames)
  );

  event_counters u_event_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .register_rst_n  (register_rst_n),
    .command_toggle  (command_toggle),
    .search_cycle    (phase == PHASE_SEARCH),
    .hyps_scored_add (hyps_scored),
    .pair_rejected   (pair_rejected),
    .parity_error    (parity_error),
    .record_accept   (record_accept),
    .record_status   (pose_data[109:108]),
    .record_frame    (pose_data[127:116]),
    .search_cycles   (search_cycles),
    .hyps_scored     (hyps_scored_total),
    .pairs_rejected  (pairs_rejected),
    .parity_errors   (parity_errors),
    .frames          (frames),
    .last_status     (last_status),
    .last_frame      (last_frame)
  );

  assign settings_level = {pair_distance_level, refit_iters_level, batch_limit_level, seed_level,
                           confidence_level, tau_level};

  match_in u_match_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .match_valid      (match_valid),
    .match_ready      (match_ready),
    .match_data       (match_data),
    .match_first      (match_first),
    .match_last       (match_last),
    .settings_level   (settings_level),
    .record_accept    (record_accept),
    .header_open      (header_open),
    .header_fields    (header_fields),
    .header_settings  (header_settings),
    .frame_end        (frame_end),
    .match_count      (input_count),
    .frame_overflow   (frame_overflow),
    .frame_parity     (frame_parity),
    .frame_header_bad (frame_header_bad),
    .frame_cut        (frame_cut),
    .load_valid       (match_load_valid),
    .load_kind        (match_load_kind),
    .load_data        (match_load_data),
    .sample_write     (sample_write),
    .sample_address   (sample_address),
    .parity_error     (parity_error)
  );

  frame_ctl u_frame_ctl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .header_open           (header_open),
    .header_fields         (header_fields),
    .header_settings       (header_settings),
    .frame_end             (frame_end),
    .match_count_in        (input_count),
    .frame_overflow        (frame_overflow),
    .frame_parity          (frame_parity),
    .frame_header_bad      (frame_header_bad),
    .frame_cut             (frame_cut),
    .frame_start           (frame_start),
    .confidence            (confidence),
    .seed                  (seed),
    .batch_limit_minus_one (batch_limit_minus_one),
    .refit_iters           (refit_iters),
    .pair_distance         (pair_distance),
    .axis                  (axis),
    .match_count           (match_count),
    .batch_length          (batch_length),
    .phase                 (phase),
    .search_active         (search_active),
    .draw_early            (draw_early),
    .sample_count          (sample_count),
    .search_done           (decide && decide_stop),
    .search_status         (search_status),
    .best_valid            (best_valid),
    .best_count            (best_count),
    .best_pose             (best_pose),
    .rescore_done          (rescore_done),
    .rescore_count         (rescore_count),
    .rescore_start         (rescore_start),
    .load_valid            (frame_load_valid),
    .load_kind             (frame_load_kind),
    .load_data             (frame_load_data),
    .collect               (collect),
    .inl_done              (inl_done),
    .cnt_error             (cnt_error),
    .collect_start         (collect_start),
    .refit_start           (refit_start),
    .refit_done            (refit_done),
    .refit_refined         (refit_refined),
    .refit_truncated       (refit_truncated),
    .refit_pose            (refit_pose),
    .record_load           (record_load),
    .record                (record),
    .record_accept         (record_accept)
  );

  sampler u_sampler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sample_write   (sample_write),
    .sample_address (sample_address),
    .sample_data    (part_load_data),
    .frame_start    (frame_start),
    .seed           (seed),
    .match_count    (sample_count),
    .pair_distance  (pair_distance),
    .draw_enable    (draw_enable),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_first     (pair_first),
    .pair_second    (pair_second),
    .pair_screened  (pair_screened)
  );

  // the solver's products run on the refit's terms and wide multiply-adds
  logic         product_shared;
  logic         product_enable;
  logic [27:0]  product_first_a;
  logic [25:0]  product_first_b;
  logic [27:0]  product_second_a;
  logic [25:0]  product_second_b;
  logic [155:0] product_first_partial;
  logic [155:0] product_second_partial;

  solver u_solver (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_first        (pair_first),
    .pair_second       (pair_second),
    .pair_screened     (pair_screened),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_hypothesis (result_hypothesis),
    .result_last       (result_last),
    .result_pose       (result_pose),
    .shared            (product_shared),
    .shared_enable     (product_enable),
    .shared_first_a    (product_first_a),
    .shared_first_b    (product_first_b),
    .shared_second_a   (product_second_a),
    .shared_second_b   (product_second_b),
    .first_partial     (product_first_partial),
    .second_partial    (product_second_partial)
  );

  batch_ctl u_batch_ctl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .search_active         (search_active),
    .draw_early            (draw_early),
    .batch_length          (batch_length),
    .batch_limit_minus_one (batch_limit_minus_one),
    .draw_enable           (draw_enable),
    .flush                 (flush),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_hypothesis     (result_hypothesis),
    .result_last           (result_last),
    .result_pose           (result_pose),
    .pair_rejected         (pair_rejected),
    .load_valid            (batch_load_valid),
    .load_kind             (batch_load_kind),
    .load_data             (batch_load_data),
    .batch_start           (batch_start),
    .batch_pose_a          (batch_pose_a),
    .batch_pose_b          (batch_pose_b),
    .batch_single          (batch_single),
    .batch_marks           (batch_marks),
    .batch_final           (batch_final),
    .idle                  (batch_idle),
    .decide                (decide),
    .decide_stop           (decide_stop)
  );

  tally u_tally (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .search_active (search_active),
    .confidence    (confidence),
    .match_count   (match_count),
    .batch_start   (batch_start),
    .batch_pose_a  (batch_pose_a),
    .batch_pose_b  (batch_pose_b),
    .batch_single  (batch_single),
    .batch_marks   (batch_marks),
    .batch_final   (batch_final),
    .batch_idle    (batch_idle),
    .rescore_start (rescore_start),
    .cnt_valid     (&cnt_valid),
    .cnt_lane0     (cnt_lane0),
    .cnt_lane1     (cnt_lane1),
    .decide        (decide),
    .decide_stop   (decide_stop),
    .search_status (search_status),
    .best_valid    (best_valid),
    .best_count    (best_count),
    .best_pose     (best_pose),
    .rescore_done  (rescore_done),
    .rescore_count (rescore_count),
    .hyps_scored   (hyps_scored)
  );

  // one partition streams at a time
  always_comb begin
    inlier_valid = |inl_valid;
    inlier_data  = '0;
    for (int p = 0; p < 4; p++)
      inlier_data = inlier_data | ({128{inl_valid[p]}} & inl_data[p]);
  end

  refit u_refit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .collect_start (collect_start),
    .inlier_valid  (inlier_valid),
    .inlier_data   (inlier_data),
    .inlier_count  (),
    .truncated     (refit_truncated),
    .start         (refit_start),
    .iterations    (refit_iters),
    .axis          (axis),
    .pose_in       (best_pose),
    .done          (refit_done),
    .refined       (refit_refined),
    .pose_out      (refit_pose),
    .shared         (product_shared),
    .shared_enable  (product_enable),
    .shared_first_a (product_first_a),
    .shared_first_b (product_first_b),
    .shared_second_a (product_second_a),
    .shared_second_b (product_second_b),
    .first_partial  (product_first_partial),
    .second_partial (product_second_partial)
  );

  pose_out u_pose_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .record_load   (record_load),
    .record        (record),
    .record_accept (record_accept),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_data     (pose_data)
  );

  spine_port_regs u_port_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .match_load_valid (match_load_valid),
    .match_load_kind  (match_load_kind),
    .match_load_data  (match_load_data),
    .frame_load_valid (frame_load_valid),
    .frame_load_kind  (frame_load_kind),
    .frame_load_data  (frame_load_data),
    .batch_load_valid (batch_load_valid),
    .batch_load_kind  (batch_load_kind),
    .batch_load_data  (batch_load_data),
    .batch_start      (batch_start),
    .rescore_start    (rescore_start),
    .decide           (decide),
    .decide_stop      (decide_stop),
    .collect          (collect),
    .part_rst_n       (part_rst_n),
    .part_load_valid  (part_load_valid),
    .part_load_kind   (part_load_kind),
    .part_load_data   (part_load_data),
    .part_ctl_start   (part_ctl_start),
    .part_ctl_decide  (part_ctl_decide),
    .part_ctl_stop    (part_ctl_stop),
    .part_ctl_collect (part_ctl_collect),
    .part_cnt_valid   (part_cnt_valid),
    .part_cnt_lane0   (part_cnt_lane0),
    .part_cnt_lane1   (part_cnt_lane1),
    .part_cnt_error   (part_cnt_error),
    .part_inl_valid   (part_inl_valid),
    .part_inl_done    (part_inl_done),
    .part_inl_data    (part_inl_data),
    .cnt_valid        (cnt_valid),
    .cnt_lane0        (cnt_lane0),
    .cnt_lane1        (cnt_lane1),
    .cnt_error        (cnt_error),
    .inl_valid        (inl_valid),
    .inl_done         (inl_done),
    .inl_data         (inl_data)
  );

  // scoring partitions, west to east
  sawyer_score u_score0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .load_valid  (part_load_valid[0]),
    .load_kind   (part_load_kind),
    .load_data   (part_load_data),
    .ctl_start   (part_ctl_start[0]),
    .ctl_decide  (part_ctl_decide[0]),
    .ctl_stop    (part_ctl_stop[0]),
    .ctl_collect (part_ctl_collect[0]),
    .cnt_valid   (part_cnt_valid[0]),
    .cnt_lane0   (part_cnt_lane0[0]),
    .cnt_lane1   (part_cnt_lane1[0]),
    .cnt_error   (part_cnt_error[0]),
    .inl_valid   (part_inl_valid[0]),
    .inl_done    (part_inl_done[0]),
    .inl_data    (part_inl_data[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  sawyer_score u_score1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .load_valid  (part_load_valid[1]),
    .load_kind   (part_load_kind),
    .load_data   (part_load_data),
    .ctl_start   (part_ctl_start[1]),
    .ctl_decide  (part_ctl_decide[1]),
    .ctl_stop    (part_ctl_stop[1]),
    .ctl_collect (part_ctl_collect[1]),
    .cnt_valid   (part_cnt_valid[1]),
    .cnt_lane0   (part_cnt_lane0[1]),
    .cnt_lane1   (part_cnt_lane1[1]),
    .cnt_error   (part_cnt_error[1]),
    .inl_valid   (part_inl_valid[1]),
    .inl_done    (part_inl_done[1]),
    .inl_data    (part_inl_data[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  sawyer_score u_score2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .load_valid  (part_load_valid[2]),
    .load_kind   (part_load_kind),
    .load_data   (part_load_data),
    .ctl_start   (part_ctl_start[2]),
    .ctl_decide  (part_ctl_decide[2]),
    .ctl_stop    (part_ctl_stop[2]),
    .ctl_collect (part_ctl_collect[2]),
    .cnt_valid   (part_cnt_valid[2]),
    .cnt_lane0   (part_cnt_lane0[2]),
    .cnt_lane1   (part_cnt_lane1[2]),
    .cnt_error   (part_cnt_error[2]),
    .inl_valid   (part_inl_valid[2]),
    .inl_done    (part_inl_done[2]),
    .inl_data    (part_inl_data[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  sawyer_score u_score3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .load_valid  (part_load_valid[3]),
    .load_kind   (part_load_kind),
    .load_data   (part_load_data),
    .ctl_start   (part_ctl_start[3]),
    .ctl_decide  (part_ctl_decide[3]),
    .ctl_stop    (part_ctl_stop[3]),
    .ctl_collect (part_ctl_collect[3]),
    .cnt_valid   (part_cnt_valid[3]),
    .cnt_lane0   (part_cnt_lane0[3]),
    .cnt_lane1   (part_cnt_lane1[3]),
    .cnt_error   (part_cnt_error[3]),
    .inl_valid   (part_inl_valid[3]),
    .inl_done    (part_inl_done[3]),
    .inl_data    (part_inl_data[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // spine chains are stitched after placement
  assign scan_out[28:16] = 13'd0;

endmodule
