module lane_ctl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         gather,
  input  logic         abort,
  input  logic [9:0]   own_count,
  input  logic [9:0]   length,
  input  logic [127:0] word,
  input  logic         inlier,
  output logic         read_enable,
  output logic [8:0]   read_slot,
  output logic         hyp_load_first,
  output logic         hyp_load_second,
  output logic         busy,
  output logic         parity_fault,
  output logic         tally_valid,
  output logic         tally_first,
  output logic         tally_use,
  output logic         count_done,
  output logic         fetch_enable,
  output logic [8:0]   fetch_slot,
  output logic         record_valid,
  output logic         record_end
);

  // memory parity
  logic word_bad;

  assign word_bad = (^word[63:0] ^ word[126]) || (^word[125:64] ^ word[127]);

  // pipeline positions: 0 read issued, 1 read data, 2 word register,
  // 3 to 12 lane stages 1 to 10
  localparam int VERDICT = 12;

  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic       issue_scored;
  logic       issue_collect;
  logic [8:0] slot;

  // issue
  logic [9:0] limit;
  logic [9:0] command_limit;
  logic [9:0] next_slot;

  assign limit         = issue_collect ? own_count : length;
  assign command_limit = start ? length : own_count;
  assign next_slot     = 10'(slot) + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else if (start || gather)
      issue_valid <= 1'b1;
    else if (abort || issue_last)
      issue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start || gather) begin
      slot          <= '0;
      issue_first   <= 1'b1;
      issue_last    <= command_limit <= 10'd1;
      issue_scored  <= own_count != '0;
      issue_collect <= !start;
    end else if (issue_valid) begin
      slot         <= next_slot[8:0];
      issue_first  <= 1'b0;
      issue_last   <= next_slot + 10'd1 >= limit;
      issue_scored <= next_slot < own_count;
    end
  end

  assign read_enable     = issue_valid && issue_scored;
  assign read_slot       = slot;
  assign hyp_load_first  = issue_valid && issue_first;
  assign hyp_load_second = issue_valid && issue_first && !issue_collect;

  // slot marks travel with the data
  logic [VERDICT:1] stage_valid;
  logic [VERDICT:1] stage_first;
  logic [VERDICT:1] stage_last;
  logic [VERDICT:1] stage_scored;
  logic [VERDICT:1] stage_collect;
  logic [VERDICT:3] stage_fault;

  always_ff @(posedge clk) begin
    if (!rst_n || abort)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[VERDICT-1:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    stage_first   <= {stage_first[VERDICT-1:1], issue_first};
    stage_last    <= {stage_last[VERDICT-1:1], issue_last};
    stage_scored  <= {stage_scored[VERDICT-1:1], issue_scored};
    stage_collect <= {stage_collect[VERDICT-1:1], issue_collect};
    stage_fault   <= {stage_fault[VERDICT-1:3], stage_scored[2] && word_bad};
  end

  assign parity_fault = stage_valid[3] && stage_fault[3];

  assign busy = |stage_valid[VERDICT-1:2];

  // counts
  assign tally_valid = stage_valid[VERDICT] && !stage_collect[VERDICT];
  assign tally_first = stage_first[VERDICT];
  assign tally_use   = stage_scored[VERDICT] && !stage_fault[VERDICT];

  always_ff @(posedge clk) begin
    if (!rst_n || abort)
      count_done <= 1'b0;
    else
      count_done <= tally_valid && stage_last[VERDICT];
  end

  // inlier stream
  // the fetch leaves the verdict one cycle later, so that an odd distance
  // separates it from the scan, which is then on the other memory
  logic       collect_valid;
  logic [8:0] collect_slot;
  logic [8:0] verdict_slot;
  logic       fetch_last;
  logic       record_last;

  assign collect_valid = stage_valid[VERDICT] && stage_collect[VERDICT];
  assign verdict_slot  = stage_first[VERDICT] ? 9'd0 : collect_slot;

  always_ff @(posedge clk) begin
    if (collect_valid) begin
      collect_slot <= verdict_slot + 9'd1;
      fetch_slot   <= verdict_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fetch_enable <= 1'b0;
      fetch_last   <= 1'b0;
      record_valid <= 1'b0;
      record_last  <= 1'b0;
      record_end   <= 1'b0;
    end else begin
      fetch_enable <= collect_valid && tally_use && inlier;
      fetch_last   <= collect_valid && stage_last[VERDICT];
      record_valid <= fetch_enable;
      record_last  <= fetch_last;
      record_end   <= record_last;
    end
  end

endmodule
