module score_lane_tb;

  localparam int MAX_SLOTS = 32768;
  localparam int LATENCY   = 10;
  localparam int GAP       = 4;
  localparam int DRAIN     = 14;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         busy;
  logic         hyp_load;
  logic [95:0]  hyp;
  logic [47:0]  axis;
  logic [11:0]  tau;
  logic [127:0] word;
  logic         tally_valid;
  logic         tally_first;
  logic         tally_use;
  logic         inlier;
  logic [9:0]   count;

  always #0.5 clk = !clk;

  score_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .busy        (busy),
    .hyp_load    (hyp_load),
    .hyp         (hyp),
    .axis        (axis),
    .tau         (tau),
    .word        (word),
    .tally_valid (tally_valid),
    .tally_first (tally_first),
    .tally_use   (tally_use),
    .inlier      (inlier),
    .count       (count)
  );

  // vectors
  logic [303:0] slots [MAX_SLOTS];
  logic [31:0]  size_word [1];
  int           size;
  int           word_cycle [MAX_SLOTS];
  int           last_cycle;

  function automatic logic flag(int index, int position);
    return slots[index][294 + position];
  endfunction

  // schedule: one slot a cycle, with the batch gap between groups and a
  // drain before the axis or tau changes
  task automatic plan();
    int cycle;
    cycle = 4;
    for (int index = 0; index < size; index++) begin
      if (index > 0 && flag(index, 3)) begin
        if (slots[index][283:224] != slots[index - 1][283:224])
          cycle += DRAIN;
        else
          cycle += GAP;
      end
      word_cycle[index] = cycle;
      cycle++;
    end
    last_cycle = cycle + LATENCY + 4;
  endtask

  int verdicts_checked;
  int verdict_errors;
  int counts_checked;
  int count_errors;
  int inliers_seen;

  initial begin
    int issue;
    int verdict;
    int group_hyp;

    $readmemh("build/unit/score_lane/size.hex", size_word);
    size = int'(size_word[0]);
    if (size <= 0 || size > MAX_SLOTS)
      $fatal(1, "score_lane: bad vector count %0d", size);
    $readmemh("build/unit/score_lane/slots.hex", slots, 0, size - 1);
    plan();

    verdicts_checked = 0;
    verdict_errors   = 0;
    counts_checked   = 0;
    count_errors     = 0;
    inliers_seen     = 0;

    rst_n       = 1'b0;
    busy        = 1'b0;
    hyp_load    = 1'b0;
    hyp         = '0;
    axis        = '0;
    tau         = '0;
    word        = '0;
    tally_valid = 1'b0;
    tally_first = 1'b0;
    tally_use   = 1'b0;

    issue     = 0;
    verdict   = 0;
    group_hyp = 0;

    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      rst_n = cycle >= 2;

      // checks on the outputs of this cycle
      tally_valid = 1'b0;
      if (verdict < size && word_cycle[verdict] + LATENCY == cycle) begin
        verdicts_checked++;
        if (inlier !== flag(verdict, 0)) begin
          verdict_errors++;
          $error("score_lane: slot %0d verdict %b, model %b", verdict, inlier, flag(verdict, 0));
        end
        if (inlier === 1'b1)
          inliers_seen++;
        tally_valid = 1'b1;
        tally_first = flag(verdict, 3);
        tally_use   = flag(verdict, 1);
        verdict++;
      end
      if (verdict > 0 && flag(verdict - 1, 2) && word_cycle[verdict - 1] + LATENCY + 1 == cycle) begin
        counts_checked++;
        if (count !== slots[verdict - 1][293:284]) begin
          count_errors++;
          $error("score_lane: group ending at slot %0d count %0d, model %0d",
                 verdict - 1, count, slots[verdict - 1][293:284]);
        end
      end

      // inputs
      while (group_hyp < size && !(flag(group_hyp, 3) && word_cycle[group_hyp] >= cycle + 2))
        group_hyp++;
      hyp_load = group_hyp < size && word_cycle[group_hyp] == cycle + 2;
      if (hyp_load)
        hyp = slots[group_hyp][223:128];
      if (issue < size && word_cycle[issue] == cycle) begin
        word = slots[issue][127:0];
        axis = slots[issue][271:224];
        tau  = slots[issue][283:272];
        issue++;
      end
      busy = 1'b0;
      for (int index = issue - 1; index >= 0 && word_cycle[index] + LATENCY > cycle; index--)
        busy = 1'b1;
    end

    $display("score_lane: %0d verdicts checked, %0d mismatches, %0d inliers",
             verdicts_checked, verdict_errors, inliers_seen);
    $display("score_lane: %0d counts checked, %0d mismatches", counts_checked, count_errors);
    if (verdicts_checked != size || verdict_errors != 0 || count_errors != 0 || counts_checked == 0) begin
      $display("FAIL score_lane");
      $error("score_lane: failed");
    end else begin
      $display("PASS score_lane");
    end
    $finish;
  end

endmodule
