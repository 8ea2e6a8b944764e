module frame_ctl
  import sawyer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // match input
  input  logic         header_open,
  input  logic [59:0]  header_fields,
  input  logic [86:0]  header_settings,
  input  logic         frame_end,
  input  logic [11:0]  match_count_in,
  input  logic         frame_overflow,
  input  logic         frame_parity,
  input  logic         frame_header_bad,
  input  logic         frame_cut,

  // frame settings
  output logic         frame_start,
  output logic [15:0]  confidence,
  output logic [31:0]  seed,
  output logic [15:0]  batch_limit_minus_one,
  output logic [2:0]   refit_iters,
  output logic [7:0]   pair_distance,
  output logic [47:0]  axis,
  output logic [11:0]  match_count,
  output logic [9:0]   batch_length,

  output logic [2:0]   phase,
  output logic         search_active,
  output logic         draw_early,
  output logic [11:0]  sample_count,

  // tally
  input  logic         search_done,
  input  logic [1:0]   search_status,
  input  logic         best_valid,
  input  logic [11:0]  best_count,
  input  logic [95:0]  best_pose,
  input  logic         rescore_done,
  input  logic [11:0]  rescore_count,
  output logic         rescore_start,

  // partitions
  output logic [3:0]   load_valid,
  output logic [2:0]   load_kind,
  output logic [127:0] load_data,
  output logic [3:0]   collect,
  input  logic [3:0]   inl_done,
  input  logic [3:0]   cnt_error,

  // refit
  output logic         collect_start,
  output logic         refit_start,
  input  logic         refit_done,
  input  logic         refit_refined,
  input  logic         refit_truncated,
  input  logic [95:0]  refit_pose,

  // record
  output logic         record_load,
  output logic [127:0] record,
  input  logic         record_accept
);

  localparam logic [3:0] STATE_IDLE          = 4'd0;
  localparam logic [3:0] STATE_LOAD          = 4'd1;
  localparam logic [3:0] STATE_COUNT         = 4'd2;
  localparam logic [3:0] STATE_SEARCH        = 4'd3;
  localparam logic [3:0] STATE_COLLECT_LOAD  = 4'd4;
  localparam logic [3:0] STATE_COLLECT_GAP   = 4'd5;
  localparam logic [3:0] STATE_COLLECT_WAIT  = 4'd6;
  localparam logic [3:0] STATE_REFIT         = 4'd7;
  localparam logic [3:0] STATE_RESCORE_LOAD  = 4'd8;
  localparam logic [3:0] STATE_RESCORE_WAIT  = 4'd9;
  localparam logic [3:0] STATE_RECORD        = 4'd10;
  localparam logic [3:0] STATE_OUTPUT        = 4'd11;

  logic [3:0]  state;
  logic [1:0]  step;

  logic        settings_gclk;
  logic        count_gclk;
  logic        refined_gclk;

  logic [11:0] frame_number;
  logic        input_overflow;
  logic        input_parity;
  logic        header_bad;
  logic        cut;
  logic        memory_parity;

  logic [95:0] refined_pose;
  logic        refined;
  logic        truncated;
  logic        use_refined;
  logic [11:0] final_count;
  logic [1:0]  status;
  logic        pose_zero;

  logic [9:0]  own_count;
  logic [95:0] hyp_pose;
  logic [95:0] record_pose;
  logic [11:0] record_count;

  // settings of the opening frame
  sawyer_clock_gate u_settings_gate (
    .clk          (clk),
    .enable       (header_open),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (settings_gclk)
  );

  always_ff @(posedge settings_gclk) begin
    confidence            <= header_settings[27:12];
    seed                  <= header_settings[59:28];
    batch_limit_minus_one <= (header_settings[75:60] == 16'd0) ? 16'd0 : header_settings[75:60] - 16'd1;
    refit_iters           <= header_settings[78:76];
    pair_distance         <= header_settings[86:79];
    axis                  <= header_fields[47:0];
    frame_number          <= header_fields[59:48];
  end

  // frame sizes at the end of the input
  sawyer_clock_gate u_count_gate (
    .clk          (clk),
    .enable       (frame_end),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    match_count    <= match_count_in;
    batch_length   <= 10'((13'(match_count_in) + 13'd3) >> 2);
    input_overflow <= frame_overflow;
    input_parity   <= frame_parity;
    header_bad     <= frame_header_bad;
    cut            <= frame_cut;
  end

  // refit result
  sawyer_clock_gate u_refined_gate (
    .clk          (clk),
    .enable       (refit_done),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (refined_gclk)
  );

  always_ff @(posedge refined_gclk) begin
    refined_pose <= refit_pose;
    truncated    <= refit_truncated;
  end

  // phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      step          <= '0;
      phase         <= PHASE_IDLE;
      search_active <= 1'b0;
      frame_start   <= 1'b0;
      rescore_start <= 1'b0;
      collect       <= '0;
      collect_start <= 1'b0;
      refit_start   <= 1'b0;
      record_load   <= 1'b0;
      status        <= STATUS_NO_HYP;
      pose_zero     <= 1'b1;
      refined       <= 1'b0;
      use_refined   <= 1'b0;
      final_count   <= '0;
      memory_parity <= 1'b0;
    end else begin
      frame_start   <= 1'b0;
      rescore_start <= 1'b0;
      collect       <= '0;
      collect_start <= 1'b0;
      refit_start   <= 1'b0;
      record_load   <= 1'b0;

      if ((phase == PHASE_SEARCH || phase == PHASE_COLLECT || phase == PHASE_REFIT
           || phase == PHASE_RESCORE) && (|cnt_error))
        memory_parity <= 1'b1;

      case (state)
        STATE_IDLE: begin
          if (header_open) begin
            state         <= STATE_LOAD;
            phase         <= PHASE_LOAD;
            frame_start   <= 1'b1;
            memory_parity <= 1'b0;
            refined       <= 1'b0;
            use_refined   <= 1'b0;
          end
        end

        STATE_LOAD: begin
          if (frame_end) begin
            state <= STATE_COUNT;
            step  <= '0;
          end
        end

        STATE_COUNT: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            if (header_bad) begin
              state     <= STATE_RECORD;
              phase     <= PHASE_OUTPUT;
              status    <= STATUS_NO_HYP;
              pose_zero <= 1'b1;
            end else if (match_count < 12'd2) begin
              state     <= STATE_RECORD;
              phase     <= PHASE_OUTPUT;
              status    <= STATUS_TOO_FEW;
              pose_zero <= 1'b1;
            end else begin
              state         <= STATE_SEARCH;
              phase         <= PHASE_SEARCH;
              search_active <= 1'b1;
            end
          end
        end

        STATE_SEARCH: begin
          if (search_done) begin
            search_active <= 1'b0;
            status        <= search_status;
            if (best_valid) begin
              state <= STATE_COLLECT_LOAD;
              phase <= PHASE_COLLECT;
            end else begin
              state     <= STATE_RECORD;
              phase     <= PHASE_OUTPUT;
              status    <= STATUS_NO_HYP;
              pose_zero <= 1'b1;
            end
          end
        end

        STATE_COLLECT_LOAD: begin
          state         <= STATE_COLLECT_GAP;
          collect_start <= 1'b1;
        end

        STATE_COLLECT_GAP: begin
          state      <= STATE_COLLECT_WAIT;
          step       <= '0;
          collect[0] <= 1'b1;
        end

        STATE_COLLECT_WAIT: begin
          if (inl_done[step]) begin
            if (step == 2'd3) begin
              state       <= STATE_REFIT;
              phase       <= PHASE_REFIT;
              refit_start <= 1'b1;
            end else begin
              step                <= step + 2'd1;
              collect[step + 2'd1] <= 1'b1;
            end
          end
        end

        STATE_REFIT: begin
          if (refit_done) begin
            refined   <= refit_refined;
            pose_zero <= 1'b0;
            if (refit_refined) begin
              state <= STATE_RESCORE_LOAD;
              phase <= PHASE_RESCORE;
              step  <= '0;
            end else begin
              state       <= STATE_RECORD;
              phase       <= PHASE_OUTPUT;
              final_count <= best_count;
            end
          end
        end

        // HYP0, HYP1, gap, start
        STATE_RESCORE_LOAD: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            state         <= STATE_RESCORE_WAIT;
            rescore_start <= 1'b1;
          end
        end

        STATE_RESCORE_WAIT: begin
          if (rescore_done) begin
            state <= STATE_RECORD;
            phase <= PHASE_OUTPUT;
            if (rescore_count >= best_count) begin
              use_refined <= 1'b1;
              final_count <= rescore_count;
            end else begin
              refined     <= 1'b0;
              final_count <= best_count;
            end
          end
        end

        STATE_RECORD: begin
          state       <= STATE_OUTPUT;
          record_load <= 1'b1;
        end

        STATE_OUTPUT: begin
          if (record_accept) begin
            state <= STATE_IDLE;
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // the sampler may draw during the load once 256 good matches are in, since M is then 256,
  // so that the queue is full when the search begins
  always_ff @(posedge clk) begin
    if (!rst_n)
      draw_early <= 1'b0;
    else
      draw_early <= (state == STATE_LOAD || state == STATE_COUNT) && !frame_header_bad
                    && (match_count_in[11:8] != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (state == STATE_LOAD || state == STATE_COUNT)
      sample_count <= (match_count_in[11:8] != 4'd0) ? 12'd256 : match_count_in;
  end

  // load requests: COUNT beats, then lane hypotheses for collect and rescore
  assign own_count     = 10'((13'(match_count) + 13'd3 - 13'(step)) >> 2);
  assign hyp_pose      = (state == STATE_RESCORE_LOAD) ? refined_pose : best_pose;

  always_comb begin
    load_valid = 4'b0000;
    load_kind  = KIND_COUNT;
    load_data  = {32'd0, hyp_pose};
    if (state == STATE_COUNT) begin
      load_valid[step] = 1'b1;
      load_data        = {102'd0, batch_length, 6'd0, own_count};
    end else if (state == STATE_COLLECT_LOAD) begin
      load_valid = 4'b1111;
      load_kind  = KIND_HYP0;
    end else if (state == STATE_RESCORE_LOAD && step != 2'd2) begin
      load_valid = 4'b1111;
      load_kind  = (step == 2'd0) ? KIND_HYP0 : KIND_HYP1;
    end
  end

  // pose record
  assign record_pose  = pose_zero ? 96'd0 : (use_refined ? refined_pose : best_pose);
  assign record_count = pose_zero ? 12'd0 : final_count;

  assign record = {frame_number, cut, input_overflow, header_bad, input_parity | memory_parity,
                   truncated & !pose_zero, refined & !pose_zero, status, record_count, record_pose};

endmodule
