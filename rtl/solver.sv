module solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [127:0] pair_first,
  input  logic [127:0] pair_second,
  input  logic         pair_screened,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_hypothesis,
  output logic         result_last,
  output logic [95:0]  result_pose,
  output logic         shared,
  output logic         shared_enable,
  output logic [27:0]  shared_first_a,
  output logic [25:0]  shared_first_b,
  output logic [27:0]  shared_second_a,
  output logic [25:0]  shared_second_b,
  input  logic [155:0] first_partial,
  input  logic [155:0] second_partial
);

  localparam logic [5:0] LAST_STEP = 6'd58;

  // the datapath waits here until the previous results are taken, because the pose
  // registers are written from step 36 on
  localparam logic [5:0] HOLD_STEP = 6'd33;

  // product amounts, a rounding right shift by (amount - 9)
  localparam logic [5:0] SHIFT_0 = 6'd9;
  localparam logic [5:0] SHIFT_10 = 6'd19;
  localparam logic [5:0] SHIFT_11 = 6'd20;
  localparam logic [5:0] SHIFT_14 = 6'd23;
  localparam logic [5:0] SHIFT_15 = 6'd24;
  localparam logic [5:0] SHIFT_16 = 6'd25;
  localparam logic [5:0] SHIFT_17 = 6'd26;
  localparam logic [5:0] SHIFT_26 = 6'd35;

  // sequence control
  logic       busy;
  logic [5:0] step;
  logic [1:0] result_count;
  logic       screened;
  logic       accept;
  logic       hold;
  logic       finish;

  assign pair_ready = !busy;
  assign accept = pair_valid && pair_ready;
  assign hold = step == HOLD_STEP && result_count != 2'd0;
  assign finish = busy && step == LAST_STEP && result_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      step <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      step <= pair_screened ? LAST_STEP : 6'd1;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (busy && step != LAST_STEP && !hold) begin
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      screened <= pair_screened;
    end
  end

  // one clock gate for the sequence and the units, and one for each register that is
  // written in a few steps
  localparam int INPUT = 0;
  localparam int BASE_X = 1;
  localparam int BASE_Y = 2;
  localparam int BASE_Z = 3;
  localparam int PLANE_X = 4;
  localparam int PLANE_Y = 5;
  localparam int PLANE_Z = 6;
  localparam int ALPHA = 7;
  localparam int BETA = 8;
  localparam int GAMMA = 9;
  localparam int CROSS_X = 10;
  localparam int CROSS_Y = 11;
  localparam int G_ALPHA = 12;
  localparam int G_BETA = 13;
  localparam int G_GAMMA = 14;
  localparam int K_ALPHA = 15;
  localparam int K_BETA = 16;
  localparam int K_GAMMA = 17;
  localparam int DEPTH_SCALE = 18;
  localparam int DEPTH = 19;
  localparam int COSINE = 20;
  localparam int SINE = 22;
  localparam int TRANSLATION_X = 24;
  localparam int TRANSLATION_Y = 26;
  localparam int TRANSLATION_Z = 28;
  localparam int GATES = 30;

  logic              datapath_clock;
  logic [GATES-1:0]  write;
  logic [GATES-1:0]  register_clock;

  // the refit's terms and wide multiply-adds form the products while a pair is in
  // progress, and stop with the sequence while it waits
  assign shared = busy;
  assign shared_enable = busy && !hold;

  sawyer_clock_gate u_datapath_gate (
    .clk          (clk),
    .enable       (busy && !hold),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (datapath_clock)
  );

  always_comb begin
    write = '0;
    write[INPUT] = !busy;
    write[BASE_X] = !busy || step == 6'd1 || step == 6'd7;
    write[BASE_Y] = !busy || step == 6'd1 || step == 6'd8;
    write[BASE_Z] = !busy || step == 6'd1 || step == 6'd9;
    write[PLANE_X] = step == 6'd4 || step == 6'd7;
    write[PLANE_Y] = step == 6'd5 || step == 6'd7;
    write[PLANE_Z] = step == 6'd6 || step == 6'd7;
    write[ALPHA] = step == 6'd11 || step == 6'd13;
    write[BETA] = step == 6'd12 || step == 6'd14;
    write[GAMMA] = step == 6'd13 || step == 6'd15;
    write[CROSS_X] = step == 6'd14 || step == 6'd23;
    write[CROSS_Y] = step == 6'd15 || step == 6'd24;
    write[G_GAMMA] = step == 6'd20;
    write[G_ALPHA] = step == 6'd21;
    write[G_BETA] = step == 6'd22;
    write[K_ALPHA] = step == 6'd27;
    write[K_GAMMA] = step == 6'd28;
    write[K_BETA] = step == 6'd29;
    write[DEPTH_SCALE] = step == 6'd34;
    write[COSINE] = step == 6'd36;
    write[SINE] = step == 6'd38;
    write[COSINE + 1] = step == 6'd40;
    write[SINE + 1] = step == 6'd42;
    write[DEPTH] = step == 6'd44 || step == 6'd48;
    write[TRANSLATION_X] = step == 6'd49;
    write[TRANSLATION_Y] = step == 6'd50;
    write[TRANSLATION_Z] = step == 6'd51;
    write[TRANSLATION_Z + 1] = step == 6'd55;
    write[TRANSLATION_X + 1] = step == 6'd56;
    write[TRANSLATION_Y + 1] = step == 6'd57;
  end

  // the data registers behind these gates have no reset
  for (genvar index = 0; index < GATES; index++) begin : gates
    sawyer_clock_gate u_gate (
      .clk          (clk),
      .enable       (write[index]),
      .reset_active (1'b0),
      .test_enable  (scan_en),
      .gclk         (register_clock[index])
    );
  end

  // pair fields, taken while idle
  logic signed [17:0] first_x, first_y, first_z;
  logic signed [12:0] first_bx, first_by, first_bz;
  logic signed [12:0] second_bx, second_by, second_bz;
  logic signed [21:0] base_x, base_y, base_z;

  always_ff @(posedge register_clock[INPUT]) begin
    first_x <= pair_first[17:0];
    first_y <= pair_first[35:18];
    first_z <= pair_first[53:36];
    first_bx <= pair_first[66:54];
    first_by <= pair_first[79:67];
    first_bz <= pair_first[92:80];
    second_bx <= pair_second[66:54];
    second_by <= pair_second[79:67];
    second_bz <= pair_second[92:80];
  end

  // product unit
  logic signed [27:0] first_a, second_a;
  logic signed [24:0] first_b, second_b;
  logic               first_negate, second_negate;
  logic [3:0]         forward;
  logic signed [27:0] addend;
  logic [5:0]         amount;
  logic signed [55:0] sum;
  logic signed [27:0] result;

  // working registers
  logic signed [26:0] plane_x, plane_y, plane_z;
  logic signed [39:0] alpha, beta;
  logic signed [41:0] gamma;
  logic signed [24:0] cross_x, cross_y;
  logic signed [27:0] g_alpha, g_beta, g_gamma, k_alpha, k_beta, k_gamma;
  logic signed [24:0] depth_scale;
  logic [26:0]        depth;
  logic [22:0]        reciprocal;
  logic [19:0]        root;
  logic signed [17:0] cosine [2];
  logic signed [17:0] sine [2];
  logic signed [19:0] translation_x [2];
  logic signed [19:0] translation_y [2];
  logic signed [19:0] translation_z [2];
  logic               translation_fits [2];
  logic               first_ahead [2];
  logic               second_ahead [2];
  logic               depth_fits [2];

  // baseline, scaled on its horizontal part by a product with 2^SD
  logic [17:0] horizontal_magnitude;
  logic [4:0]  horizontal_length;
  logic [4:0]  baseline_shift;
  logic        horizontal_zero;
  logic        vertical_overflow;

  always_comb begin
    horizontal_magnitude = 18'(base_x < 0 ? -base_x : base_x)
                         | 18'(base_y < 0 ? -base_y : base_y);
    horizontal_length = '0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (horizontal_magnitude[bit_index]) horizontal_length = 5'(bit_index + 1);
    end
  end

  // bit length of a sum as it leaves the unit
  logic [55:0] sum_magnitude;
  logic [5:0]  sum_length;
  logic [5:0]  length_held;
  logic [5:0]  length_most;

  always_comb begin
    sum_magnitude = sum[55] ? 56'(-sum) : 56'(sum);
    sum_length = '0;
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      if (sum_magnitude[bit_index]) sum_length = 6'(bit_index + 1);
    end
    length_most = sum_length > length_held ? sum_length : length_held;
  end

  // bearing plane normal, scaled to 20 bits
  logic signed [5:0]  normal_shift;
  logic               normal_degenerate;
  logic signed [26:0] plane_rounded [3];

  always_comb begin
    plane_rounded[0] = plane_x;
    plane_rounded[1] = plane_y;
    plane_rounded[2] = plane_z;
    for (int index = 0; index < 3; index++) begin
      if (normal_shift < 0) begin
        plane_rounded[index] = 27'((28'(plane_rounded[index])
                             + (28'sd1 <<< (-normal_shift - 6'sd1))) >>> (-normal_shift));
      end else begin
        plane_rounded[index] = plane_rounded[index] <<< normal_shift;
      end
    end
  end

  // alpha, beta and gamma scaled to 18 bits, one a step
  logic [5:0]         circle_length;
  logic [4:0]         circle_shift;
  logic               circle_degenerate;
  logic signed [41:0] circle_raw;
  logic signed [20:0] circle_rounded;
  logic signed [8:0]  depth_shift;
  logic               depth_range;
  logic [5:0]         depth_amount;
  logic [5:0]         depth_least;
  logic [5:0]         depth_most;

  always_comb begin
    case (step)
      6'd13: circle_raw = 42'(alpha);
      6'd14: circle_raw = 42'(beta);
      default: circle_raw = gamma;
    endcase
    circle_rounded = 21'((43'(circle_raw) + (43'sd1 <<< (circle_shift - 5'd1))) >>> circle_shift);
    depth_shift = 9'(2 * circle_shift) + 9'(baseline_shift) - 9'(normal_shift) - 9'sd25;
  end

  // operation schedule; a result leaves the unit three steps after its issue, and a
  // forwarded operand is taken as it leaves
  always_comb begin
    first_a = '0;
    first_b = '0;
    first_negate = 1'b0;
    second_a = '0;
    second_b = '0;
    second_negate = 1'b0;
    forward = '0;
    addend = '0;
    amount = SHIFT_0;
    case (step)
      // bearing plane normal
      6'd1: begin
        first_a = 28'(first_by);
        first_b = 25'(second_bz);
        second_a = 28'(first_bz);
        second_b = 25'(second_by);
        second_negate = 1'b1;
      end
      6'd2: begin
        first_a = 28'(first_bz);
        first_b = 25'(second_bx);
        second_a = 28'(first_bx);
        second_b = 25'(second_bz);
        second_negate = 1'b1;
      end
      6'd3: begin
        first_a = 28'(first_bx);
        first_b = 25'(second_by);
        second_a = 28'(first_by);
        second_b = 25'(second_bx);
        second_negate = 1'b1;
      end

      // scaled baseline
      6'd4: begin
        first_a = 28'(base_x);
        first_b = 25'(1) <<< baseline_shift;
      end
      6'd5: begin
        first_a = 28'(base_y);
        first_b = 25'(1) <<< baseline_shift;
      end
      6'd6: begin
        first_a = 28'(base_z);
        first_b = 25'(1) <<< baseline_shift;
      end

      // alpha from the result, beta, gamma
      6'd8: begin
        first_a = 28'(base_x);
        first_b = 25'(plane_x);
        forward[2] = 1'b1;
        second_b = 25'(plane_y);
      end
      6'd9: begin
        first_a = 28'(base_x);
        first_b = 25'(plane_y);
        second_a = 28'(base_y);
        second_b = 25'(plane_x);
        second_negate = 1'b1;
      end
      6'd10: begin
        first_a = 28'(base_z);
        first_b = 25'(plane_z);
      end

      // g = m'h x b'2
      6'd11: begin
        first_a = 28'(second_bz);
        first_b = 25'(plane_y);
        amount = SHIFT_11;
      end
      6'd12: begin
        first_a = 28'(second_bz);
        first_b = 25'(plane_x);
        first_negate = 1'b1;
        amount = SHIFT_11;
      end
      6'd14: begin
        first_a = 28'(second_by);
        first_b = 25'(plane_x);
        second_a = 28'(second_bx);
        second_b = 25'(plane_y);
        second_negate = 1'b1;
        amount = SHIFT_11;
      end

      // radius and chord
      6'd15: begin
        first_a = 28'(alpha);
        first_b = 25'(alpha);
        second_a = 28'(beta);
        second_b = 25'(beta);
      end
      6'd16: begin
        first_a = 28'(alpha) - 28'(gamma);
        first_b = 25'(alpha) + 25'(gamma);
        second_a = 28'(beta);
        second_b = 25'(beta);
      end

      // g_gamma from the result, g_alpha, g_beta
      6'd17: begin
        first_a = 28'(base_z);
        forward[1] = 1'b1;
        amount = SHIFT_17;
      end
      6'd18: begin
        first_a = 28'(base_x);
        first_b = cross_x;
        second_a = 28'(base_y);
        second_b = cross_y;
        amount = SHIFT_17;
      end
      6'd19: begin
        first_a = 28'(base_x);
        first_b = cross_y;
        second_a = 28'(base_y);
        second_b = cross_x;
        second_negate = 1'b1;
        amount = SHIFT_17;
      end

      // k = m'h x b'1
      6'd20: begin
        first_a = 28'(first_bz);
        first_b = 25'(plane_y);
        amount = SHIFT_11;
      end
      6'd21: begin
        first_a = 28'(first_bz);
        first_b = 25'(plane_x);
        first_negate = 1'b1;
        amount = SHIFT_11;
      end
      6'd22: begin
        first_a = 28'(first_by);
        first_b = 25'(plane_x);
        second_a = 28'(first_bx);
        second_b = 25'(plane_y);
        second_negate = 1'b1;
        amount = SHIFT_11;
      end

      // k_alpha with k_y from the result, k_gamma with k_z from the result, k_beta
      6'd24: begin
        first_a = 28'(base_x);
        first_b = cross_x;
        second_a = 28'(base_y);
        forward[3] = 1'b1;
        amount = SHIFT_17;
      end
      6'd25: begin
        first_a = 28'(base_z);
        forward[1] = 1'b1;
        amount = SHIFT_17;
      end
      6'd26: begin
        first_a = 28'(base_x);
        first_b = cross_y;
        second_a = 28'(base_y);
        second_b = cross_x;
        second_negate = 1'b1;
        amount = SHIFT_17;
      end

      // baseline square
      6'd28: begin
        first_a = 28'(base_x);
        first_b = 25'(base_x);
        second_a = 28'(base_y);
        second_b = 25'(base_y);
        amount = SHIFT_10;
      end

      // cos and sin numerators, sigma = +1 then -1
      6'd30, 6'd34: begin
        first_a = 28'(alpha);
        first_b = 25'(gamma);
        first_negate = 1'b1;
        second_a = 28'(beta);
        second_b = 25'({1'b0, root});
        second_negate = step == 6'd34;
        amount = SHIFT_14;
      end
      6'd32, 6'd36: begin
        first_a = 28'(beta);
        first_b = 25'(gamma);
        first_negate = 1'b1;
        second_a = 28'(alpha);
        second_b = 25'({1'b0, root});
        second_negate = step == 6'd32;
        amount = SHIFT_14;
      end

      // depth scale with the baseline square from the result, cos and sin from the result
      6'd31, 6'd33, 6'd35, 6'd37, 6'd39: begin
        forward[0] = 1'b1;
        first_b = 25'({1'b0, reciprocal});
        amount = SHIFT_26;
      end

      // depth numerators, the sine of N1 from the result
      6'd38, 6'd42: begin
        first_a = g_alpha;
        first_b = 25'(cosine[step == 6'd42]);
        second_a = g_beta;
        forward[3] = 1'b1;
        addend = g_gamma;
        amount = SHIFT_16;
      end
      6'd40, 6'd49: begin
        first_a = k_alpha;
        first_b = 25'(cosine[step == 6'd49]);
        second_a = k_beta;
        second_b = 25'(sine[step == 6'd49]);
        addend = k_gamma;
      end

      // depth from N1 in the result
      6'd41, 6'd45: begin
        forward[0] = 1'b1;
        first_b = depth_scale;
        amount = depth_amount;
      end

      // rotated first point
      6'd43, 6'd50: begin
        first_a = 28'(first_x);
        first_b = 25'(cosine[step == 6'd50]);
        second_a = 28'(first_y);
        second_b = 25'(sine[step == 6'd50]);
        second_negate = 1'b1;
        amount = SHIFT_10;
      end
      6'd44, 6'd51: begin
        first_a = 28'(first_x);
        first_b = 25'(sine[step == 6'd51]);
        second_a = 28'(first_y);
        second_b = 25'(cosine[step == 6'd51]);
        amount = SHIFT_10;
      end

      // translation, the rotated point from the result
      6'd46, 6'd53: begin
        first_a = 28'(depth);
        first_b = 25'(first_bx);
        forward[2] = 1'b1;
        second_b = 25'sd2048;
        second_negate = 1'b1;
        amount = SHIFT_15;
      end
      6'd47, 6'd54: begin
        first_a = 28'(depth);
        first_b = 25'(first_by);
        forward[2] = 1'b1;
        second_b = 25'sd2048;
        second_negate = 1'b1;
        amount = SHIFT_15;
      end
      6'd48, 6'd52: begin
        first_a = 28'(depth);
        first_b = 25'(first_bz);
        second_a = 28'(first_z);
        second_b = 25'sd131072;
        second_negate = 1'b1;
        amount = SHIFT_15;
      end
      default: ;
    endcase
  end

  solver_product u_product (
    .clk           (datapath_clock),
    .first_a       (first_a),
    .first_b       (first_b),
    .first_negate  (first_negate),
    .second_a      (second_a),
    .second_b      (second_b),
    .second_negate (second_negate),
    .forward       (forward),
    .addend        (addend),
    .amount        (amount),
    .shared_first_a  (shared_first_a),
    .shared_first_b  (shared_first_b),
    .shared_second_a (shared_second_a),
    .shared_second_b (shared_second_b),
    .first_partial   (first_partial),
    .second_partial  (second_partial),
    .sum           (sum),
    .result        (result)
  );

  // reciprocal of the radius and root of the chord, both taken from the sum
  logic chord_negative;

  solver_divider u_divider (
    .clk      (datapath_clock),
    .start    (step == 6'd18),
    .divisor  (sum[37:0]),
    .quotient (reciprocal)
  );

  solver_sqrt u_sqrt (
    .clk      (datapath_clock),
    .start    (step == 6'd19),
    .radicand (sum[39:0]),
    .root     (root)
  );

  // results into their registers
  logic result_fits_translation;
  logic root_index;

  // a translation fits 20 bits after the shift by 15
  assign result_fits_translation = sum[55:34] == {22{sum[34]}};

  // scalars and flags
  always_ff @(posedge datapath_clock) begin
    case (step)
      6'd2: begin
        baseline_shift <= 5'd18 - horizontal_length;
        horizontal_zero <= horizontal_length == 5'd0;
      end
      6'd4, 6'd5: length_held <= step == 6'd4 ? sum_length : length_most;
      6'd6: begin
        normal_shift <= 6'sd20 - $signed(length_most);
        normal_degenerate <= length_most < 6'd8;
      end
      6'd9: vertical_overflow <= sum[55:21] != '0 && (sum[55:21] != '1 || sum[20:0] == '0);
      6'd11: length_held <= sum_length;
      6'd12: begin
        circle_length <= length_most;
        circle_shift <= 5'(length_most - 6'd18);
      end
      6'd13: circle_degenerate <= circle_length <= 6'd20 || sum_length >= circle_length + 6'd2;
      6'd15: begin
        depth_range <= depth_shift >= -9'sd9;
        depth_amount <= 6'(depth_shift + 9'sd9);
        depth_least <= depth_shift > 0 ? 6'(depth_shift + 9'sd1) : 6'd1;
        depth_most <= 6'(depth_shift + 9'sd27);
      end
      6'd19: chord_negative <= sum[55];
      6'd41, 6'd45: first_ahead[step == 6'd45] <= !sum[55] && sum[55:16] != '0;
      6'd43, 6'd52: second_ahead[step == 6'd52] <= !sum[55] && sum != '0;
      6'd44, 6'd48: depth_fits[step == 6'd48] <= depth_range && !sum[55] && sum_length >= depth_least
                                               && sum_length <= depth_most;
      default: ;
    endcase
  end

  // second point, baseline, then the scaled baseline
  always_ff @(posedge register_clock[BASE_X]) begin
    if (!busy) base_x <= 22'($signed(pair_second[17:0]));
    else if (step == 6'd1) base_x <= base_x - 22'(first_x);
    else base_x <= sum[21:0];
  end

  always_ff @(posedge register_clock[BASE_Y]) begin
    if (!busy) base_y <= 22'($signed(pair_second[35:18]));
    else if (step == 6'd1) base_y <= base_y - 22'(first_y);
    else base_y <= sum[21:0];
  end

  always_ff @(posedge register_clock[BASE_Z]) begin
    if (!busy) base_z <= 22'($signed(pair_second[53:36]));
    else if (step == 6'd1) base_z <= base_z - 22'(first_z);
    else base_z <= sum[21:0];
  end

  // plane, then the normal in place; sums of unshifted operations are taken before the
  // output shifter
  always_ff @(posedge register_clock[PLANE_X]) begin
    plane_x <= step == 6'd7 ? plane_rounded[0] : sum[26:0];
  end

  always_ff @(posedge register_clock[PLANE_Y]) begin
    plane_y <= step == 6'd7 ? plane_rounded[1] : sum[26:0];
  end

  always_ff @(posedge register_clock[PLANE_Z]) begin
    plane_z <= step == 6'd7 ? plane_rounded[2] : sum[26:0];
  end

  // alpha, beta and gamma, then scaled in place
  always_ff @(posedge register_clock[ALPHA]) begin
    alpha <= step == 6'd13 ? 40'(circle_rounded) : sum[39:0];
  end

  always_ff @(posedge register_clock[BETA]) begin
    beta <= step == 6'd14 ? 40'(circle_rounded) : sum[39:0];
  end

  always_ff @(posedge register_clock[GAMMA]) begin
    gamma <= step == 6'd15 ? 42'(circle_rounded) : sum[41:0];
  end

  // g, then k
  always_ff @(posedge register_clock[CROSS_X]) begin
    cross_x <= result[24:0];
  end

  always_ff @(posedge register_clock[CROSS_Y]) begin
    cross_y <= result[24:0];
  end

  always_ff @(posedge register_clock[G_ALPHA]) g_alpha <= result[27:0];
  always_ff @(posedge register_clock[G_BETA]) g_beta <= result[27:0];
  always_ff @(posedge register_clock[G_GAMMA]) g_gamma <= result[27:0];
  always_ff @(posedge register_clock[K_ALPHA]) k_alpha <= result[27:0];
  always_ff @(posedge register_clock[K_BETA]) k_beta <= result[27:0];
  always_ff @(posedge register_clock[K_GAMMA]) k_gamma <= result[27:0];
  always_ff @(posedge register_clock[DEPTH_SCALE]) depth_scale <= result[24:0];
  always_ff @(posedge register_clock[DEPTH]) depth <= result[26:0];

  // pose of each root
  for (genvar index = 0; index < 2; index++) begin : roots
    logic signed [17:0] cosine_held;
    logic signed [17:0] sine_held;
    logic signed [19:0] x_held, y_held, z_held;
    logic               x_fits, y_fits, z_fits;

    always_ff @(posedge register_clock[COSINE + index]) cosine_held <= result[17:0];
    always_ff @(posedge register_clock[SINE + index]) sine_held <= result[17:0];

    always_ff @(posedge register_clock[TRANSLATION_X + index]) begin
      x_held <= result[19:0];
      x_fits <= result_fits_translation;
    end

    always_ff @(posedge register_clock[TRANSLATION_Y + index]) begin
      y_held <= result[19:0];
      y_fits <= result_fits_translation;
    end

    always_ff @(posedge register_clock[TRANSLATION_Z + index]) begin
      z_held <= result[19:0];
      z_fits <= result_fits_translation;
    end

    assign cosine[index] = cosine_held;
    assign sine[index] = sine_held;
    assign translation_x[index] = x_held;
    assign translation_y[index] = y_held;
    assign translation_z[index] = z_held;
    assign translation_fits[index] = x_fits && y_fits && z_fits;
  end

  // root acceptance
  logic pair_degenerate;
  logic root_taken [2];

  assign pair_degenerate = horizontal_zero || vertical_overflow || normal_degenerate
                         || circle_degenerate || chord_negative;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      root_taken[index] = !pair_degenerate && first_ahead[index] && second_ahead[index]
                        && depth_fits[index] && translation_fits[index];
    end
    if (root == '0) root_taken[1] = 1'b0;
  end

  // results in pair order, straight from the pose registers
  logic        head_hypothesis;
  logic [95:0] pose [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      pose[index] = {translation_z[index], translation_y[index], translation_x[index],
                     sine[index], cosine[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      result_count <= '0;
    end else if (finish) begin
      result_count <= (!screened && root_taken[0] && root_taken[1]) ? 2'd2 : 2'd1;
    end else if (result_valid && result_ready) begin
      result_count <= result_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      head_hypothesis <= !screened && (root_taken[0] || root_taken[1]);
      root_index <= !root_taken[0];
    end else if (result_valid && result_ready) begin
      root_index <= 1'b1;
    end
  end

  assign result_valid = result_count != 2'd0;
  assign result_last = result_count == 2'd1;
  assign result_hypothesis = head_hypothesis;
  assign result_pose = head_hypothesis ? pose[root_index] : '0;

endmodule
