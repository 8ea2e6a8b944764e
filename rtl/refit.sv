module refit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         collect_start,
  input  logic         inlier_valid,
  input  logic [127:0] inlier_data,
  output logic [9:0]   inlier_count,
  output logic         truncated,
  input  logic         start,
  input  logic [2:0]   iterations,
  input  logic [47:0]  axis,
  input  logic [95:0]  pose_in,
  output logic         done,
  output logic         refined,
  output logic [95:0]  pose_out,
  input  logic         shared,
  input  logic         shared_enable,
  input  logic [27:0]  shared_first_a,
  input  logic [25:0]  shared_first_b,
  input  logic [27:0]  shared_second_a,
  input  logic [25:0]  shared_second_b,
  output logic [155:0] first_partial,
  output logic [155:0] second_partial
);

  typedef enum logic [2:0] {IDLE, LOOP, SOLVE, RESUME, FINISH} phase_t;

  phase_t phase;

  // inlier buffer
  logic         write_buffer;
  logic         read_buffer;
  logic [9:0]   next_index;
  logic         read_bank;
  logic [127:0] read_data [2];

  assign write_buffer = inlier_valid && (inlier_count != 10'd512);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inlier_count <= '0;
      truncated <= 1'b0;
    end else if (collect_start) begin
      inlier_count <= '0;
      truncated <= 1'b0;
    end else if (inlier_valid) begin
      if (write_buffer)
        inlier_count <= inlier_count + 10'd1;
      else
        truncated <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic select_write;
    logic select_read;

    assign select_write = write_buffer && (inlier_count[8] == bank[0]);
    assign select_read = read_buffer && (next_index[8] == bank[0]);

    sawyer_sram u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (select_write | select_read),
      .we      (select_write),
      .addr    (select_write ? inlier_count[7:0] : next_index[7:0]),
      .wdata   (inlier_data),
      .rdata   (read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_buffer)
      read_bank <= next_index[8];
  end

  // held inputs and the current pose; a zero pivot in any iteration returns the input pose
  logic        accept;
  logic        held_clock;
  logic [95:0] pose_start;
  logic [47:0] axis_held;
  logic        solve_done;
  logic        solve_success;
  logic [95:0] pose_next;
  logic        pose_clock;
  logic [95:0] pose;

  assign accept = start && (phase == IDLE);

  sawyer_clock_gate u_held_gate (
    .clk          (clk),
    .enable       (accept),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (held_clock)
  );

  always_ff @(posedge held_clock) begin
    pose_start <= pose_in;
    axis_held <= axis;
  end

  sawyer_clock_gate u_pose_gate (
    .clk          (clk),
    .enable       (accept | (solve_done & solve_success)),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (pose_clock)
  );

  always_ff @(posedge pose_clock) begin
    pose <= accept ? pose_in : pose_next;
  end

  // sequence: a new inlier enters every period of 32 slots, and the stages hand on at slot 31
  logic [2:0] iterations_left;
  logic       success;
  logic       running;
  logic [4:0] slot;
  logic       fetched;
  logic       point_valid;
  logic       divide_valid;
  logic       terms_valid;
  logic       accumulate_valid;
  logic       solve_start;
  logic       solve_busy;
  logic       looping;
  logic       boundary;
  logic       drained;

  assign looping = (phase == LOOP);
  assign boundary = looping && (slot == 5'd31);
  assign read_buffer = looping && (slot == 5'd30) && (next_index < inlier_count);
  assign drained = !fetched && !point_valid && !divide_valid && !terms_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      iterations_left <= '0;
      success <= 1'b0;
      running <= 1'b0;
      slot <= '0;
      next_index <= '0;
      fetched <= 1'b0;
      point_valid <= 1'b0;
      divide_valid <= 1'b0;
      terms_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      solve_start <= 1'b0;
      done <= 1'b0;
      refined <= 1'b0;
    end else begin
      solve_start <= 1'b0;
      done <= 1'b0;
      case (phase)
        IDLE:
          if (start) begin
            if (iterations == 3'd0 || inlier_count < 10'd2) begin
              success <= 1'b0;
              phase <= FINISH;
            end else begin
              iterations_left <= iterations;
              running <= 1'b1;
              slot <= 5'd30;
              next_index <= '0;
              phase <= LOOP;
            end
          end
        LOOP: begin
          slot <= slot + 5'd1;
          fetched <= read_buffer;
          if (read_buffer)
            next_index <= next_index + 10'd1;
          if (boundary) begin
            point_valid <= fetched;
            divide_valid <= point_valid;
            terms_valid <= divide_valid;
            accumulate_valid <= terms_valid;
            if (drained) begin
              solve_start <= 1'b1;
              phase <= SOLVE;
            end
          end
        end
        SOLVE:
          if (solve_done) begin
            if (!solve_success) begin
              success <= 1'b0;
              phase <= FINISH;
            end else if (iterations_left == 3'd1) begin
              success <= 1'b1;
              phase <= FINISH;
            end else begin
              iterations_left <= iterations_left - 3'd1;
              phase <= RESUME;
            end
          end
        RESUME:
          if (!solve_busy) begin
            slot <= 5'd30;
            next_index <= '0;
            phase <= LOOP;
          end
        default: begin
          done <= 1'b1;
          refined <= success;
          running <= 1'b0;
          phase <= IDLE;
        end
      endcase
    end
  end

  assign pose_out = refined ? pose : pose_start;

  // point stage
  logic [24:0] point_px;
  logic [24:0] point_py;
  logic [22:0] point_pz;
  logic [26:0] point_d;
  logic [12:0] point_bx;
  logic [12:0] point_by;
  logic [12:0] point_bz;

  refit_point u_point (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (boundary && fetched),
    .fields  (read_data[read_bank][92:0]),
    .valid   (point_valid),
    .slot    (slot),
    .pose    (pose),
    .axis    (axis_held),
    .px      (point_px),
    .py      (point_py),
    .pz      (point_pz),
    .d       (point_d),
    .bx      (point_bx),
    .by      (point_by),
    .bz      (point_bz)
  );

  // divide stage: k = 2^11 / d, started in slot 0 from the point stage's d, which that
  // stage writes again only late in the period
  logic        divide_start;
  logic        divide_clock;
  logic        k_write;
  logic        k_clock;
  logic [22:0] divide_k;
  logic [24:0] divide_px;
  logic [24:0] divide_py;
  logic [22:0] divide_pz;
  logic [12:0] divide_bx;
  logic [12:0] divide_by;
  logic [12:0] divide_bz;
  logic        div_write_next;
  logic [23:0] div_quotient;

  assign divide_start = divide_valid && (slot == 5'd0);

  sawyer_clock_gate u_divide_gate (
    .clk          (clk),
    .enable       (boundary && point_valid),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    divide_px <= point_px;
    divide_py <= point_py;
    divide_pz <= point_pz;
    divide_bx <= point_bx;
    divide_by <= point_by;
    divide_bz <= point_bz;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      k_write <= 1'b0;
    else
      k_write <= divide_valid && div_write_next;
  end

  sawyer_clock_gate u_k_gate (
    .clk          (clk),
    .enable       (k_write),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (k_clock)
  );

  always_ff @(posedge k_clock) begin
    divide_k <= div_quotient[22:0];
  end

  // terms stage
  logic [22:0] terms_k;
  logic [31:0] terms_qx;
  logic [31:0] terms_qy;
  logic [30:0] terms_qz;
  logic [31:0] terms_gx;
  logic [31:0] terms_gy;
  logic [31:0] terms_ex;
  logic [31:0] terms_ey;
  logic [31:0] terms_ez;
  logic [31:0] terms_gamma;
  logic [31:0] terms_beta;
  logic [31:0] terms_qq;
  logic [31:0] terms_qr;
  logic [31:0] terms_gr;
  logic [31:0] terms_gg;
  logic [35:0] terms_k2;

  refit_terms u_terms (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (boundary && divide_valid),
    .k_in    (divide_k),
    .px_in   (divide_px),
    .py_in   (divide_py),
    .pz_in   (divide_pz),
    .bx_in   (divide_bx),
    .by_in   (divide_by),
    .bz_in   (divide_bz),
    .valid   (terms_valid),
    .slot    (slot),
    .axis    (axis_held),
    .k       (terms_k),
    .qx      (terms_qx),
    .qy      (terms_qy),
    .qz      (terms_qz),
    .gx      (terms_gx),
    .gy      (terms_gy),
    .ex      (terms_ex),
    .ey      (terms_ey),
    .ez      (terms_ez),
    .gamma   (terms_gamma),
    .beta    (terms_beta),
    .qq      (terms_qq),
    .qr      (terms_qr),
    .gr      (terms_gr),
    .gg      (terms_gg),
    .k2      (terms_k2),
    .shared         (shared),
    .shared_enable  (shared_enable),
    .shared_a       (shared_first_a),
    .shared_b       (shared_first_b),
    .shared_partial (first_partial)
  );

  // accumulate stage
  logic         accumulate_issue;
  logic [47:0]  accumulate_a;
  logic [47:0]  accumulate_b;
  logic [47:0]  accumulate_c;
  logic [5:0]   accumulate_shift;
  logic         accumulate_negate;
  logic [1:0]   accumulate_saturation;
  logic [6:0]   accumulate_destination;
  logic         mac_write_next;
  logic [6:0]   mac_address_next;
  logic [47:0]  mac_result;
  logic [719:0] sums;

  refit_accumulate u_accumulate (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restart          (!looping),
    .load             (boundary && terms_valid),
    .k_in             (terms_k),
    .qx_in            (terms_qx),
    .qy_in            (terms_qy),
    .qz_in            (terms_qz),
    .gx_in            (terms_gx),
    .gy_in            (terms_gy),
    .ex_in            (terms_ex),
    .ey_in            (terms_ey),
    .ez_in            (terms_ez),
    .gamma_in         (terms_gamma),
    .beta_in          (terms_beta),
    .qq_in            (terms_qq),
    .qr_in            (terms_qr),
    .gr_in            (terms_gr),
    .gg_in            (terms_gg),
    .k2_in            (terms_k2),
    .valid            (accumulate_valid),
    .slot             (slot),
    .mac_issue        (accumulate_issue),
    .mac_a            (accumulate_a),
    .mac_b            (accumulate_b),
    .mac_c            (accumulate_c),
    .mac_shift        (accumulate_shift),
    .mac_negate       (accumulate_negate),
    .mac_saturation   (accumulate_saturation),
    .mac_destination  (accumulate_destination),
    .mac_write_next   (mac_write_next),
    .mac_address_next (mac_address_next),
    .mac_result       (mac_result),
    .sums             (sums)
  );

  // SOLVE and the pose update
  logic        solve_mac_issue;
  logic        solve_mac_shift_op;
  logic        solve_mac_exponent_op;
  logic        solve_mac_negate;
  logic [47:0] solve_mac_a;
  logic [47:0] solve_mac_b;
  logic [47:0] solve_mac_c;
  logic [5:0]  solve_mac_offset;
  logic [5:0]  solve_mac_shift;
  logic [1:0]  solve_mac_saturation;
  logic [6:0]  solve_mac_destination;
  logic        solve_div_start;
  logic [47:0] solve_div_dividend;
  logic [47:0] solve_div_divisor;
  logic [6:0]  solve_div_destination;
  logic [6:0]  div_address_next;

  refit_solve u_solve (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (solve_start),
    .sums             (sums),
    .axis             (axis_held),
    .pose             (pose),
    .done             (solve_done),
    .success          (solve_success),
    .pose_next        (pose_next),
    .busy             (solve_busy),
    .mac_issue        (solve_mac_issue),
    .mac_shift_op     (solve_mac_shift_op),
    .mac_exponent_op  (solve_mac_exponent_op),
    .mac_negate       (solve_mac_negate),
    .mac_a            (solve_mac_a),
    .mac_b            (solve_mac_b),
    .mac_c            (solve_mac_c),
    .mac_offset       (solve_mac_offset),
    .mac_shift        (solve_mac_shift),
    .mac_saturation   (solve_mac_saturation),
    .mac_destination  (solve_mac_destination),
    .mac_write_next   (mac_write_next),
    .mac_address_next (mac_address_next),
    .mac_result       (mac_result),
    .div_start        (solve_div_start),
    .div_dividend     (solve_div_dividend),
    .div_divisor      (solve_div_divisor),
    .div_destination  (solve_div_destination),
    .div_write_next   (div_write_next),
    .div_address_next (div_address_next),
    .div_quotient     (div_quotient)
  );

`ifndef SYNTHESIS
  // the solver holds the terms and wide multiply-adds only while the refit is idle;
  // armed by the first edge that finds the reset low, because the state before it is
  // arbitrary, and sampled throughout, because a random start can raise rst_n just after
  bit ownership_armed = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      ownership_armed <= 1'b1;

  assert property (@(posedge clk) (ownership_armed && rst_n === 1'b1) |-> !(shared && running))
    else $error("the solver holds the shared multiply-adds while the refit runs");
`endif

  // shared units, taken by the pipeline while it loops and by SOLVE otherwise
  refit_mac #(
    .A_WIDTH (48)
  ) u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .running      (running),
    .issue        (looping ? accumulate_issue : solve_mac_issue),
    .shift_op     (looping ? 1'b0 : solve_mac_shift_op),
    .exponent_op  (looping ? 1'b0 : solve_mac_exponent_op),
    .operand_a    (looping ? accumulate_a : solve_mac_a),
    .operand_b    (looping ? accumulate_b : solve_mac_b),
    .operand_c    (looping ? accumulate_c : solve_mac_c),
    .offset       (looping ? 6'd0 : solve_mac_offset),
    .shift        (looping ? accumulate_shift : solve_mac_shift),
    .negate       (looping ? accumulate_negate : solve_mac_negate),
    .saturation   (looping ? accumulate_saturation : solve_mac_saturation),
    .destination  (looping ? accumulate_destination : solve_mac_destination),
    .busy         (),
    .write_next   (mac_write_next),
    .address_next (mac_address_next),
    .result       (mac_result),
    .shared         (shared),
    .shared_enable  (shared_enable),
    .shared_a       (shared_second_a),
    .shared_b       (shared_second_b),
    .shared_partial (second_partial)
  );

  refit_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .running      (running),
    .start        (looping ? divide_start : solve_div_start),
    .dividend     (looping ? 48'd2048 : solve_div_dividend),
    .divisor      (looping ? 48'($signed(point_d)) : solve_div_divisor),
    .destination  (looping ? 7'd0 : solve_div_destination),
    .busy         (),
    .write_next   (div_write_next),
    .address_next (div_address_next),
    .quotient     (div_quotient)
  );

endmodule
