module batch_ctl
  import sawyer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic         search_active,
  input  logic         draw_early,
  input  logic [9:0]   batch_length,
  input  logic [15:0]  batch_limit_minus_one,

  // sampler and solver
  output logic         draw_enable,
  output logic         flush,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic         result_hypothesis,
  input  logic         result_last,
  input  logic [95:0]  result_pose,
  output logic         pair_rejected,

  // partitions
  output logic [3:0]   load_valid,
  output logic [2:0]   load_kind,
  output logic [127:0] load_data,
  output logic         batch_start,

  // tally
  output logic [95:0]  batch_pose_a,
  output logic [95:0]  batch_pose_b,
  output logic         batch_single,
  output logic [1:0]   batch_marks,
  output logic         batch_final,
  output logic         idle,
  input  logic         decide,
  input  logic         decide_stop
);

  logic [7:0][95:0] queue_pose;
  logic [7:0]       queue_last;
  logic [7:0]       queue_gclk;
  logic [2:0]       head;
  logic [2:0]       head_next;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic [3:0]       count_next;

  logic             stopped;
  logic             rejection_stopped;
  logic             hypothesis_seen;
  logic             accepting;
  logic [17:0]      reject_run;
  logic             take;
  logic             push;
  logic             reject;
  logic             stop_now;

  logic [1:0]       load_step;
  logic             loaded;
  logic             loaded_single;
  logic             available;
  logic             can_load;
  logic             limit_reached;
  logic [15:0]      started;
  logic [1:0]       in_flight;
  logic [9:0]       gap;
  logic [1:0]       pop_count;

  // result intake
  assign stop_now  = decide && decide_stop;
  assign accepting = (search_active || draw_early) && !stopped && !rejection_stopped && !stop_now;
  assign take      = result_valid && result_ready && accepting;
  assign push      = take && result_hypothesis;
  assign reject    = take && !result_hypothesis;

  assign draw_enable = accepting;
  assign flush       = !accepting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped           <= 1'b0;
      rejection_stopped <= 1'b0;
      reject_run        <= '0;
      pair_rejected     <= 1'b0;
      hypothesis_seen   <= 1'b0;
    end else begin
      // only the rejections ahead of the frame's first hypothesis count, so that the count follows from the
      // draw sequence and not from how far the solver runs ahead of the tally
      pair_rejected <= reject && !hypothesis_seen;
      if (frame_start) begin
        stopped           <= 1'b0;
        rejection_stopped <= 1'b0;
        reject_run        <= '0;
        hypothesis_seen   <= 1'b0;
      end else begin
        if (stop_now)
          stopped <= 1'b1;
        if (push)
          hypothesis_seen <= 1'b1;
        if (push)
          reject_run <= '0;
        else if (reject) begin
          if (reject_run == {batch_limit_minus_one, 2'b11})
            rejection_stopped <= 1'b1;
          reject_run <= reject_run + 18'd1;
        end
      end
    end
  end

  // hypothesis queue
  for (genvar e = 0; e < 8; e++) begin : g_entry
    sawyer_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push && (tail == 3'(e))),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gclk         (queue_gclk[e])
    );

    logic [95:0] pose;
    logic        last;

    always_ff @(posedge queue_gclk[e]) begin
      pose <= result_pose;
      last <= result_last;
    end

    assign queue_pose[e] = pose;
    assign queue_last[e] = last;
  end

  assign head_next = head + 3'd1;
  assign pop_count = batch_start ? (loaded_single ? 2'd1 : 2'd2) : 2'd0;
  assign count_next = count + 4'(push) - 4'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      result_ready <= 1'b0;
    end else if (frame_start) begin
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      result_ready <= 1'b1;
    end else begin
      if (push)
        tail <= tail + 3'd1;
      head         <= head + 3'(pop_count);
      count        <= count_next;
      result_ready <= (count_next != 4'd8);
    end
  end

  // lane loading: HYP0, then HYP1 unless the batch is a single leftover
  // a stop ends the sequence at once, because the collect's HYP0 takes the load bus in the next cycle
  assign available = (count >= 4'd2) || ((count == 4'd1) && rejection_stopped);
  assign can_load  = search_active && !stopped && !stop_now && !loaded && (load_step == 2'd0)
                   && available && !limit_reached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_step     <= '0;
      loaded        <= 1'b0;
      loaded_single <= 1'b0;
    end else if (frame_start) begin
      load_step     <= '0;
      loaded        <= 1'b0;
      loaded_single <= 1'b0;
    end else begin
      case (load_step)
        2'd0: begin
          if (can_load) begin
            load_step     <= 2'd1;
            loaded_single <= (count == 4'd1);
          end
        end
        2'd1: begin
          if (loaded_single) begin
            load_step <= 2'd0;
            loaded    <= 1'b1;
          end else begin
            load_step <= 2'd2;
          end
        end
        default: begin
          load_step <= 2'd0;
          loaded    <= 1'b1;
        end
      endcase
      if (stop_now)
        load_step <= 2'd0;
      if (batch_start)
        loaded <= 1'b0;
    end
  end

  always_comb begin
    load_valid = 4'b0000;
    load_kind  = KIND_HYP0;
    load_data  = {32'd0, queue_pose[head]};
    if (load_step == 2'd1) begin
      load_valid = 4'b1111;
    end else if (load_step == 2'd2) begin
      load_valid = 4'b1111;
      load_kind  = KIND_HYP1;
      load_data  = {32'd0, queue_pose[head_next]};
    end
  end

  // batch schedule
  assign batch_start = search_active && !stopped && !stop_now && loaded
                     && (gap == 10'd0) && (in_flight <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap           <= '0;
      in_flight     <= '0;
      started       <= '0;
      limit_reached <= 1'b0;
    end else if (frame_start) begin
      gap           <= '0;
      in_flight     <= '0;
      started       <= '0;
      limit_reached <= 1'b0;
    end else begin
      if (batch_start)
        gap <= batch_length + 10'(BATCH_GAP - 1);
      else if (gap != 10'd0)
        gap <= gap - 10'd1;
      in_flight <= in_flight + 2'(batch_start) - 2'(decide && (in_flight != 2'd0));
      if (batch_start) begin
        started <= started + 16'd1;
        if (started == batch_limit_minus_one)
          limit_reached <= 1'b1;
      end
    end
  end

  // batch contents for the tally
  assign batch_pose_a = queue_pose[head];
  assign batch_pose_b = queue_pose[head_next];
  assign batch_single = loaded_single;
  assign batch_marks  = 2'(queue_last[head]) + 2'(!loaded_single && queue_last[head_next]);
  assign batch_final  = (started == batch_limit_minus_one);

  assign idle = rejection_stopped && (count == 4'd0) && !loaded && (load_step == 2'd0);

endmodule
