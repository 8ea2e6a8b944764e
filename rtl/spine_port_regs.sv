module spine_port_regs
  import sawyer_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // load requests, at most one source at a time
  input  logic [3:0]          match_load_valid,
  input  logic [2:0]          match_load_kind,
  input  logic [127:0]        match_load_data,
  input  logic [3:0]          frame_load_valid,
  input  logic [2:0]          frame_load_kind,
  input  logic [127:0]        frame_load_data,
  input  logic [3:0]          batch_load_valid,
  input  logic [2:0]          batch_load_kind,
  input  logic [127:0]        batch_load_data,

  input  logic                batch_start,
  input  logic                rescore_start,
  input  logic                decide,
  input  logic                decide_stop,
  input  logic [3:0]          collect,

  // partition side
  output logic [3:0]          part_rst_n,
  output logic [3:0]          part_load_valid,
  output logic [2:0]          part_load_kind,
  output logic [127:0]        part_load_data,
  output logic [3:0]          part_ctl_start,
  output logic [3:0]          part_ctl_decide,
  output logic [3:0]          part_ctl_stop,
  output logic [3:0]          part_ctl_collect,

  input  logic [3:0]          part_cnt_valid,
  input  logic [3:0][9:0]     part_cnt_lane0,
  input  logic [3:0][9:0]     part_cnt_lane1,
  input  logic [3:0]          part_cnt_error,
  input  logic [3:0]          part_inl_valid,
  input  logic [3:0]          part_inl_done,
  input  logic [3:0][127:0]   part_inl_data,

  // registered partition outputs
  output logic [3:0]          cnt_valid,
  output logic [3:0][9:0]     cnt_lane0,
  output logic [3:0][9:0]     cnt_lane1,
  output logic [3:0]          cnt_error,
  output logic [3:0]          inl_valid,
  output logic [3:0]          inl_done,
  output logic [3:0][127:0]   inl_data
);

  logic         match_any;
  logic         frame_any;
  logic         batch_any;
  logic         load_any;
  logic [2:0]   load_kind_next;
  logic [127:0] load_data_next;
  logic         load_gclk;
  logic [3:0]   inl_gclk;

  // partition resets, one register each
  always_ff @(posedge clk)
    part_rst_n <= {4{rst_n}};

  // load bus
  assign match_any = |match_load_valid;
  assign frame_any = |frame_load_valid;
  assign batch_any = |batch_load_valid;
  assign load_any  = match_any | frame_any | batch_any;

  always_comb begin
    load_kind_next = ({3{match_any}} & match_load_kind)
                   | ({3{frame_any}} & frame_load_kind)
                   | ({3{batch_any}} & batch_load_kind);
    load_data_next = ({128{match_any}} & match_load_data)
                   | ({128{frame_any}} & frame_load_data)
                   | ({128{batch_any}} & batch_load_data);
  end

  sawyer_clock_gate u_load_gate (
    .clk          (clk),
    .enable       (load_any),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    part_load_kind <= load_kind_next;
    part_load_data <= load_data_next;
  end

  // control, same depth to every partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_load_valid  <= '0;
      part_ctl_start   <= '0;
      part_ctl_decide  <= '0;
      part_ctl_stop    <= '0;
      part_ctl_collect <= '0;
    end else begin
      part_load_valid  <= match_load_valid | frame_load_valid | batch_load_valid;
      part_ctl_start   <= {4{batch_start | rescore_start}};
      part_ctl_decide  <= {4{decide}};
      part_ctl_stop    <= {4{decide & decide_stop}};
      part_ctl_collect <= collect;
    end
  end

  // partition outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid <= '0;
      cnt_error <= '0;
      inl_valid <= '0;
      inl_done  <= '0;
    end else begin
      cnt_valid <= part_cnt_valid;
      cnt_error <= part_cnt_error;
      inl_valid <= part_inl_valid;
      inl_done  <= part_inl_done;
    end
  end

  always_ff @(posedge clk) begin
    cnt_lane0 <= part_cnt_lane0;
    cnt_lane1 <= part_cnt_lane1;
  end

  for (genvar p = 0; p < 4; p++) begin : g_inlier
    sawyer_clock_gate u_inlier_gate (
      .clk          (clk),
      .enable       (part_inl_valid[p]),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gclk         (inl_gclk[p])
    );

    logic [127:0] data;

    always_ff @(posedge inl_gclk[p])
      data <= part_inl_data[p];

    assign inl_data[p] = data;
  end

endmodule
