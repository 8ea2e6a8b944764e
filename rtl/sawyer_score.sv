module sawyer_score #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_valid,
  input  logic [2:0]   load_kind,
  input  logic [127:0] load_data,
  input  logic         ctl_start,
  input  logic         ctl_decide,
  input  logic         ctl_stop,
  input  logic         ctl_collect,
  output logic         cnt_valid,
  output logic [9:0]   cnt_lane0,
  output logic [9:0]   cnt_lane1,
  output logic         cnt_error,
  output logic         inl_valid,
  output logic         inl_done,
  output logic [127:0] inl_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset register, released in scan mode
  logic rst_reg_n;
  logic rst_core_n;

  always_ff @(posedge clk) begin
    rst_reg_n <= rst_n;
  end

  assign rst_core_n = rst_reg_n || scan_mode;

  // chains are stitched in the layout
  assign scan_out = '0;

  // control input registers
  logic start;
  logic decide;
  logic stop;
  logic gather;
  logic abort;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      start  <= 1'b0;
      decide <= 1'b0;
      stop   <= 1'b0;
      gather <= 1'b0;
    end else begin
      start  <= ctl_start;
      decide <= ctl_decide;
      stop   <= ctl_stop;
      gather <= ctl_collect;
    end
  end

  assign abort = decide && stop;

  // load bus
  logic         frame_load;
  logic         write_enable;
  logic [8:0]   write_slot;
  logic [127:0] write_data;
  logic [47:0]  axis;
  logic [11:0]  tau;
  logic [9:0]   own_count;
  logic [9:0]   length;
  logic [95:0]  hyp_first;
  logic [95:0]  hyp_second;

  load_port u_load_port (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_kind    (load_kind),
    .load_data    (load_data),
    .frame_load   (frame_load),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .axis         (axis),
    .tau          (tau),
    .own_count    (own_count),
    .length       (length),
    .hyp_first    (hyp_first),
    .hyp_second   (hyp_second)
  );

  // sequencing
  logic         read_enable;
  logic [8:0]   read_slot;
  logic         fetch_enable;
  logic [8:0]   fetch_slot;
  logic [127:0] word;
  logic [127:0] record;
  logic         hyp_load_first;
  logic         hyp_load_second;
  logic         busy;
  logic         parity_fault;
  logic         tally_valid;
  logic         tally_first;
  logic         tally_use;
  logic         count_done;
  logic         record_valid;
  logic         record_end;
  logic         inlier;
  logic [9:0]   count [2];

  lane_ctl u_lane_ctl (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .start           (start),
    .gather          (gather),
    .abort           (abort),
    .own_count       (own_count),
    .length          (length),
    .word            (word),
    .inlier          (inlier),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .hyp_load_first  (hyp_load_first),
    .hyp_load_second (hyp_load_second),
    .busy            (busy),
    .parity_fault    (parity_fault),
    .tally_valid     (tally_valid),
    .tally_first     (tally_first),
    .tally_use       (tally_use),
    .count_done      (count_done),
    .fetch_enable    (fetch_enable),
    .fetch_slot      (fetch_slot),
    .record_valid    (record_valid),
    .record_end      (record_end)
  );

  match_mem u_match_mem (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .fetch_enable (fetch_enable),
    .fetch_slot   (fetch_slot),
    .word         (word),
    .record       (record)
  );

  // lanes
  score_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .busy        (busy),
    .hyp_load    (hyp_load_first),
    .hyp         (hyp_first),
    .axis        (axis),
    .tau         (tau),
    .word        (word),
    .tally_valid (tally_valid),
    .tally_first (tally_first),
    .tally_use   (tally_use),
    .inlier      (inlier),
    .count       (count[0])
  );

  if (LANES > 1) begin : g_lane1
    score_lane u_lane1 (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .scan_en     (scan_en),
      .busy        (busy),
      .hyp_load    (hyp_load_second),
      .hyp         (hyp_second),
      .axis        (axis),
      .tau         (tau),
      .word        (word),
      .tally_valid (tally_valid),
      .tally_first (tally_first),
      .tally_use   (tally_use),
      .inlier      (),
      .count       (count[1])
    );
  end else begin : g_single
    assign count[1]  = '0;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cnt_valid <= 1'b0;
      inl_valid <= 1'b0;
      inl_done  <= 1'b0;
    end else begin
      cnt_valid <= count_done && !abort;
      inl_valid <= record_valid;
      inl_done  <= record_end;
    end
  end

  always_ff @(posedge clk) begin
    if (count_done) begin
      cnt_lane0 <= count[0];
      cnt_lane1 <= count[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n || frame_load)
      cnt_error <= 1'b0;
    else if (parity_fault)
      cnt_error <= 1'b1;
  end

  assign inl_data = record;

endmodule
