module tally
  import sawyer_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           frame_start,
  input  logic           search_active,
  input  logic [15:0]    confidence,
  input  logic [11:0]    match_count,

  // batches and rescore
  input  logic           batch_start,
  input  logic [95:0]    batch_pose_a,
  input  logic [95:0]    batch_pose_b,
  input  logic           batch_single,
  input  logic [1:0]     batch_marks,
  input  logic           batch_final,
  input  logic           batch_idle,
  input  logic           rescore_start,

  // partition counts, after the input registers
  input  logic           cnt_valid,
  input  logic [3:0][9:0] cnt_lane0,
  input  logic [3:0][9:0] cnt_lane1,

  // decision
  output logic           decide,
  output logic           decide_stop,
  output logic [1:0]     search_status,
  output logic           best_valid,
  output logic [11:0]    best_count,
  output logic [95:0]    best_pose,
  output logic           rescore_done,
  output logic [11:0]    rescore_count,
  output logic [1:0]     hyps_scored
);

  // two batches at most are in flight, so two entries
  logic [1:0]            entry_valid;
  logic [1:0]            entry_summed;
  logic [1:0]            entry_ready;
  logic [1:0]            entry_rescore;
  logic [1:0]            entry_single;
  logic [1:0]            entry_final;
  logic [1:0][16:0]      entry_samples;
  logic [1:0][11:0]      entry_threshold;
  logic [1:0][11:0]      entry_sum_a;
  logic [1:0][11:0]      entry_sum_b;
  logic [1:0][95:0]      entry_pose_a;
  logic [1:0][95:0]      entry_pose_b;
  logic [1:0]            entry_gclk;

  logic                  write_pointer;
  logic                  sum_pointer;
  logic                  read_pointer;
  logic [16:0]           samples_total;
  logic                  push;
  logic                  flush;

  // T(S + 1) and T(S + 2) for the next batch, S being samples_total
  logic [1:0]            ahead_valid;
  logic [1:0][11:0]      ahead_threshold;
  logic [1:0]            ahead_ready;
  logic [1:0][11:0]      ahead_value;
  logic [1:0]            ahead_need;
  logic                  take_slot;
  logic                  take_ready;

  // running computation and its target
  logic                  threshold_busy;
  logic                  target_entry;
  logic                  target_index;
  logic                  result;
  logic [1:0]            result_to_entry;
  logic [1:0]            result_to_ahead;
  logic [1:0]            entry_need;
  logic                  start_entry;
  logic                  start_index;
  logic                  start_free;
  logic                  threshold_start;
  logic [16:0]           threshold_samples;
  logic                  threshold_done;
  logic [11:0]           threshold;

  logic [11:0]           lane0_sum;
  logic [11:0]           lane1_sum;
  logic                  sum_write;

  logic                  head_ready;
  logic                  decide_fire;
  logic                  rescore_fire;
  logic                  idle_fire;
  logic [11:0]           count_a;
  logic [11:0]           count_b;
  logic [11:0]           head_threshold;
  logic                  b_wins;
  logic                  a_above_best;
  logic                  b_above_best;
  logic                  take;
  logic                  a_meets;
  logic                  b_meets;
  logic                  best_meets;
  logic                  meets;
  logic                  other_in_flight;
  logic                  stop;
  logic                  best_gclk;

  assign push  = batch_start || rescore_start;
  assign flush = frame_start || (decide && decide_stop);

  // batch entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    sawyer_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push && (write_pointer == 1'(e))),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gclk         (entry_gclk[e])
    );

    logic [95:0] pose_a;
    logic [95:0] pose_b;
    logic        single;
    logic        final_batch;
    logic        rescore;
    logic [16:0] samples;

    always_ff @(posedge entry_gclk[e]) begin
      pose_a      <= batch_pose_a;
      pose_b      <= batch_pose_b;
      single      <= batch_single;
      final_batch <= batch_final;
      rescore     <= rescore_start;
      samples     <= samples_total + 17'(batch_marks);
    end

    assign entry_pose_a[e]  = pose_a;
    assign entry_pose_b[e]  = pose_b;
    assign entry_single[e]  = single;
    assign entry_final[e]   = final_batch;
    assign entry_rescore[e] = rescore;
    assign entry_samples[e] = samples;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_summed  <= '0;
      entry_ready   <= '0;
      write_pointer <= 1'b0;
      sum_pointer   <= 1'b0;
      read_pointer  <= 1'b0;
      samples_total <= '0;
    end else if (flush) begin
      entry_valid   <= '0;
      entry_summed  <= '0;
      entry_ready   <= '0;
      write_pointer <= 1'b0;
      sum_pointer   <= 1'b0;
      read_pointer  <= 1'b0;
      if (frame_start)
        samples_total <= '0;
    end else begin
      for (int e = 0; e < 2; e++)
        if (result_to_entry[e])
          entry_ready[e] <= 1'b1;
      if (push) begin
        entry_valid[write_pointer]  <= 1'b1;
        entry_summed[write_pointer] <= 1'b0;
        entry_ready[write_pointer]  <= rescore_start || take_ready;
        write_pointer               <= !write_pointer;
        if (batch_start)
          samples_total <= samples_total + 17'(batch_marks);
      end
      if (sum_write) begin
        entry_summed[sum_pointer] <= 1'b1;
        sum_pointer               <= !sum_pointer;
      end
      if (decide_fire || rescore_fire) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= !read_pointer;
      end
    end
  end

  // stop thresholds
  assign result = threshold_done && threshold_busy;

  for (genvar k = 0; k < 2; k++) begin : g_target
    assign result_to_entry[k] = result && target_entry && (target_index == 1'(k));
    assign result_to_ahead[k] = result && !target_entry && (target_index == 1'(k));
    assign ahead_ready[k]     = ahead_valid[k] || result_to_ahead[k];
    assign ahead_value[k]     = ahead_valid[k] ? ahead_threshold[k] : threshold;
    assign entry_need[k]      = entry_valid[k] && !entry_ready[k]
                              && !(threshold_busy && target_entry && (target_index == 1'(k)));
    assign ahead_need[k]      = search_active && !ahead_valid[k]
                              && !(threshold_busy && !target_entry && (target_index == 1'(k)));
  end

  // a batch of one mark takes T(S + 1), a batch of two marks T(S + 2)
  assign take_slot  = (batch_marks == 2'd2);
  assign take_ready = batch_start && ((batch_marks == 2'd1) || (batch_marks == 2'd2))
                    && ahead_ready[take_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      ahead_valid <= '0;
    else if (batch_start && (batch_marks == 2'd1))
      ahead_valid <= {1'b0, ahead_ready[1]};
    else if (batch_start && (batch_marks == 2'd2))
      ahead_valid <= '0;
    else
      ahead_valid <= ahead_ready;
  end

  always_ff @(posedge clk) begin
    if (batch_start && (batch_marks == 2'd1))
      ahead_threshold[0] <= ahead_value[1];
    else
      for (int k = 0; k < 2; k++)
        if (result_to_ahead[k])
          ahead_threshold[k] <= threshold;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (result_to_entry[e])
        entry_threshold[e] <= threshold;
      else if (take_ready && (write_pointer == 1'(e)))
        entry_threshold[e] <= ahead_value[take_slot];
    end
  end

  // an entry without a threshold goes first, the oldest first, and abandons a computation ahead.
  // nothing starts with a batch, because the batch moves S
  assign start_free = !threshold_busy || threshold_done || (!target_entry && (entry_need != 2'b00));

  always_comb begin
    start_entry = 1'b1;
    start_index = read_pointer;
    if (!entry_need[read_pointer]) begin
      start_index = !read_pointer;
      if (!entry_need[!read_pointer]) begin
        start_entry = 1'b0;
        start_index = !ahead_need[0];
      end
    end
  end

  assign threshold_start = start_free && !flush && !push
                         && ((entry_need != 2'b00) || (ahead_need != 2'b00));

  always_comb begin
    if (start_entry)
      threshold_samples = entry_samples[start_index];
    else
      threshold_samples = samples_total + (start_index ? 17'd2 : 17'd1);
  end

  // a batch that moves S while a computation ahead runs: with one mark, T(S + 1) becomes the
  // new entry's and T(S + 2) the new T(S + 1); with two marks, T(S + 2) becomes the entry's
  // and T(S + 1) is dropped
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      threshold_busy <= 1'b0;
      target_entry   <= 1'b0;
      target_index   <= 1'b0;
    end else if (threshold_start) begin
      threshold_busy <= 1'b1;
      target_entry   <= start_entry;
      target_index   <= start_index;
    end else if (result) begin
      threshold_busy <= 1'b0;
    end else if (threshold_busy && !target_entry && batch_start) begin
      if (batch_marks == 2'd1) begin
        target_entry <= !target_index;
        target_index <= target_index ? 1'b0 : write_pointer;
      end else if (batch_marks == 2'd2) begin
        threshold_busy <= target_index;
        target_entry   <= 1'b1;
        target_index   <= write_pointer;
      end
    end
  end

  stop_threshold u_stop_threshold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (threshold_start),
    .confidence  (confidence),
    .match_count (match_count),
    .samples     (threshold_samples),
    .done        (threshold_done),
    .threshold   (threshold)
  );

  // count sums, one register after the input registers
  assign lane0_sum = 12'(cnt_lane0[0]) + 12'(cnt_lane0[1]) + 12'(cnt_lane0[2]) + 12'(cnt_lane0[3]);
  assign lane1_sum = 12'(cnt_lane1[0]) + 12'(cnt_lane1[1]) + 12'(cnt_lane1[2]) + 12'(cnt_lane1[3]);
  assign sum_write = cnt_valid && !flush && entry_valid[sum_pointer] && !entry_summed[sum_pointer];

  always_ff @(posedge clk) begin
    if (sum_write) begin
      entry_sum_a[sum_pointer] <= lane0_sum;
      entry_sum_b[sum_pointer] <= lane1_sum;
    end
  end

  // decision on the oldest entry
  assign head_ready   = entry_valid[read_pointer] && entry_summed[read_pointer]
                      && entry_ready[read_pointer] && !frame_start;
  assign rescore_fire = head_ready && entry_rescore[read_pointer];
  assign decide_fire  = head_ready && !entry_rescore[read_pointer] && search_active
                      && !(decide && decide_stop);

  assign count_a        = entry_sum_a[read_pointer];
  assign count_b        = entry_sum_b[read_pointer];
  assign head_threshold = entry_threshold[read_pointer];

  // compares in parallel, then select
  assign b_wins       = !entry_single[read_pointer] && (count_b > count_a);
  assign a_above_best = count_a > best_count;
  assign b_above_best = count_b > best_count;
  assign a_meets      = count_a >= head_threshold;
  assign b_meets      = count_b >= head_threshold;
  assign best_meets   = best_count >= head_threshold;
  assign take         = !best_valid || (b_wins ? b_above_best : a_above_best);
  assign meets        = take ? (b_wins ? b_meets : a_meets) : best_meets;

  assign other_in_flight = entry_valid[!read_pointer];
  assign stop            = meets || entry_final[read_pointer] || (batch_idle && !other_in_flight);

  // out of pairs with nothing left to score
  assign idle_fire = search_active && !(decide && decide_stop) && (entry_valid == 2'b00)
                   && batch_idle && !frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide        <= 1'b0;
      decide_stop   <= 1'b0;
      search_status <= STATUS_NO_HYP;
      best_valid    <= 1'b0;
      best_count    <= '0;
      rescore_done  <= 1'b0;
      hyps_scored   <= '0;
    end else begin
      decide       <= decide_fire || idle_fire;
      decide_stop  <= (decide_fire && stop) || idle_fire;
      rescore_done <= rescore_fire;
      hyps_scored  <= decide_fire ? (entry_single[read_pointer] ? 2'd1 : 2'd2) : 2'd0;
      if (frame_start) begin
        best_valid <= 1'b0;
        best_count <= '0;
      end else if (decide_fire && take) begin
        best_valid <= 1'b1;
        best_count <= b_wins ? count_b : count_a;
      end
      if (decide_fire)
        search_status <= meets ? STATUS_FOUND : STATUS_NOT_MET;
      else if (idle_fire)
        search_status <= best_valid ? STATUS_NOT_MET : STATUS_NO_HYP;
    end
  end

  always_ff @(posedge clk) begin
    if (rescore_fire)
      rescore_count <= count_a;
  end

  sawyer_clock_gate u_best_gate (
    .clk          (clk),
    .enable       (decide_fire && take),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (best_gclk)
  );

  always_ff @(posedge best_gclk)
    best_pose <= b_wins ? entry_pose_b[read_pointer] : entry_pose_a[read_pointer];

endmodule
