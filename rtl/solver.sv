module solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [47:0]  axis,
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [127:0] pair_first,
  input  logic [127:0] pair_second,
  input  logic         pair_screened,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_hypothesis,
  output logic         result_last,
  output logic [95:0]  result_pose
);

  localparam logic [5:0] LAST_STEP = 6'd60;

  // targets of the product unit
  localparam logic [5:0] PLANE_X = 6'd1;
  localparam logic [5:0] PLANE_Y = 6'd2;
  localparam logic [5:0] PLANE_Z = 6'd3;
  localparam logic [5:0] BASELINE_SQUARE = 6'd4;
  localparam logic [5:0] ALPHA = 6'd5;
  localparam logic [5:0] BETA = 6'd6;
  localparam logic [5:0] GAMMA = 6'd7;
  localparam logic [5:0] G_X = 6'd8;
  localparam logic [5:0] G_Y = 6'd9;
  localparam logic [5:0] G_Z = 6'd10;
  localparam logic [5:0] K_X = 6'd11;
  localparam logic [5:0] K_Y = 6'd12;
  localparam logic [5:0] K_Z = 6'd13;
  localparam logic [5:0] RADIUS = 6'd14;
  localparam logic [5:0] CHORD = 6'd15;
  localparam logic [5:0] G_ALPHA = 6'd16;
  localparam logic [5:0] G_BETA = 6'd17;
  localparam logic [5:0] G_GAMMA = 6'd18;
  localparam logic [5:0] K_ALPHA = 6'd19;
  localparam logic [5:0] K_BETA = 6'd20;
  localparam logic [5:0] K_GAMMA = 6'd21;
  localparam logic [5:0] DEPTH_SCALE = 6'd22;
  localparam logic [5:0] COS_NUMERATOR = 6'd24;
  localparam logic [5:0] SIN_NUMERATOR = 6'd26;
  localparam logic [5:0] COS = 6'd28;
  localparam logic [5:0] SIN = 6'd30;
  localparam logic [5:0] DEPTH_FIRST = 6'd32;
  localparam logic [5:0] DEPTH_SECOND = 6'd34;
  localparam logic [5:0] DEPTH_PRODUCT = 6'd36;
  localparam logic [5:0] ROTATED_X = 6'd38;
  localparam logic [5:0] ROTATED_Y = 6'd40;
  localparam logic [5:0] TRANSLATION_X = 6'd42;
  localparam logic [5:0] TRANSLATION_Y = 6'd44;
  localparam logic [5:0] TRANSLATION_Z = 6'd46;

  // shift codes of the product unit
  localparam logic [2:0] SHIFT_0 = 3'd0;
  localparam logic [2:0] SHIFT_10 = 3'd1;
  localparam logic [2:0] SHIFT_11 = 3'd2;
  localparam logic [2:0] SHIFT_14 = 3'd3;
  localparam logic [2:0] SHIFT_15 = 3'd4;
  localparam logic [2:0] SHIFT_16 = 3'd5;
  localparam logic [2:0] SHIFT_17 = 3'd6;
  localparam logic [2:0] SHIFT_26 = 3'd7;

  // sequence control
  logic       busy;
  logic [5:0] step;
  logic [1:0] result_count;
  logic       screened;
  logic       accept;
  logic       finish;

  assign pair_ready = !busy;
  assign accept = pair_valid && pair_ready;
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
    end else if (busy && step != LAST_STEP) begin
      step <= step + 6'd1;
    end
  end

  // a screened pair waits only for its single result
  always_ff @(posedge clk) begin
    if (accept) begin
      screened <= pair_screened;
    end
  end

  logic datapath_clock;

  sawyer_clock_gate u_datapath_gate (
    .clk          (clk),
    .enable       (busy || accept),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (datapath_clock)
  );

  // pair fields
  logic signed [17:0] first_x, first_y, first_z;
  logic signed [17:0] second_x, second_y, second_z;
  logic signed [12:0] first_bx, first_by, first_bz;
  logic signed [12:0] second_bx, second_by, second_bz;

  always_ff @(posedge datapath_clock) begin
    if (accept) begin
      first_x <= pair_first[17:0];
      first_y <= pair_first[35:18];
      first_z <= pair_first[53:36];
      first_bx <= pair_first[66:54];
      first_by <= pair_first[79:67];
      first_bz <= pair_first[92:80];
      second_x <= pair_second[17:0];
      second_y <= pair_second[35:18];
      second_z <= pair_second[53:36];
      second_bx <= pair_second[66:54];
      second_by <= pair_second[79:67];
      second_bz <= pair_second[92:80];
    end
  end

  // baseline, scaled on its horizontal part
  logic signed [18:0] difference_x, difference_y, difference_z;
  logic signed [21:0] base_x, base_y, base_z;
  logic [4:0]         baseline_shift;
  logic               baseline_degenerate;
  logic [17:0]        horizontal_magnitude;
  logic [17:0]        vertical_magnitude;
  logic [4:0]         horizontal_length;
  logic [4:0]         vertical_length;
  logic [4:0]         baseline_shift_next;

  always_comb begin
    horizontal_magnitude = 18'(difference_x < 0 ? -difference_x : difference_x)
                         | 18'(difference_y < 0 ? -difference_y : difference_y);
    vertical_magnitude = 18'(difference_z < 0 ? -difference_z : difference_z);
    horizontal_length = '0;
    vertical_length = '0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (horizontal_magnitude[bit_index]) horizontal_length = 5'(bit_index + 1);
      if (vertical_magnitude[bit_index]) vertical_length = 5'(bit_index + 1);
    end
    baseline_shift_next = 5'd18 - horizontal_length;
  end

  always_ff @(posedge datapath_clock) begin
    if (step == 6'd1) begin
      difference_x <= 19'(second_x) - 19'(first_x);
      difference_y <= 19'(second_y) - 19'(first_y);
      difference_z <= 19'(second_z) - 19'(first_z);
    end
    if (step == 6'd2) begin
      base_x <= 22'(difference_x) <<< baseline_shift_next;
      base_y <= 22'(difference_y) <<< baseline_shift_next;
      base_z <= 22'(difference_z) <<< baseline_shift_next;
      baseline_shift <= baseline_shift_next;
      baseline_degenerate <= horizontal_length == 5'd0
                          || 6'(vertical_length) + 6'(baseline_shift_next) >= 6'd22;
    end
  end

  // product unit and its operands
  logic               issue;
  logic signed [27:0] first_a, second_a;
  logic signed [24:0] first_b, second_b;
  logic               first_negate, second_negate;
  logic signed [55:0] addend;
  logic [2:0]         shift;
  logic [5:0]         target;
  logic               result_valid_product;
  logic [5:0]         result_target;
  logic signed [55:0] result;

  logic signed [26:0] plane_x, plane_y, plane_z;
  logic signed [21:0] normal_x, normal_y, normal_z;
  logic signed [43:0] alpha_raw, beta_raw, gamma_raw;
  logic signed [20:0] circle_alpha, circle_beta, circle_gamma;
  logic signed [21:0] alpha_minus_gamma, alpha_plus_gamma;
  logic [39:0]        radius;
  logic signed [40:0] chord;
  logic signed [27:0] baseline_square;
  logic signed [24:0] depth_scale;
  logic signed [24:0] g_x, g_y, g_z, k_x, k_y, k_z;
  logic signed [27:0] g_alpha, g_beta, g_gamma, k_alpha, k_beta, k_gamma;
  logic [22:0]        reciprocal;
  logic [19:0]        root;
  logic signed [27:0] cos_numerator [2];
  logic signed [27:0] sin_numerator [2];
  logic signed [17:0] cosine [2];
  logic signed [17:0] sine [2];
  logic signed [27:0] depth_first [2];
  logic               second_ahead [2];
  logic signed [55:0] depth_product [2];
  logic signed [27:0] rotated_x [2];
  logic signed [27:0] rotated_y [2];
  logic signed [19:0] translation_x [2];
  logic signed [19:0] translation_y [2];
  logic signed [19:0] translation_z [2];
  logic [2:0]         translation_fits [2];
  logic [26:0]        depth [2];
  logic               depth_fits [2];

  // operation schedule
  always_comb begin
    issue = 1'b1;
    first_a = '0;
    first_b = '0;
    first_negate = 1'b0;
    second_a = '0;
    second_b = '0;
    second_negate = 1'b0;
    addend = '0;
    shift = SHIFT_0;
    target = '0;
    case (step)
      6'd1: begin
        first_a = 28'(first_by); first_b = 25'(second_bz);
        second_a = 28'(first_bz); second_b = 25'(second_by); second_negate = 1'b1;
        target = PLANE_X;
      end
      6'd2: begin
        first_a = 28'(first_bz); first_b = 25'(second_bx);
        second_a = 28'(first_bx); second_b = 25'(second_bz); second_negate = 1'b1;
        target = PLANE_Y;
      end
      6'd3: begin
        first_a = 28'(first_bx); first_b = 25'(second_by);
        second_a = 28'(first_by); second_b = 25'(second_bx); second_negate = 1'b1;
        target = PLANE_Z;
      end
      6'd4: begin
        first_a = 28'(base_x); first_b = 25'(base_x);
        second_a = 28'(base_y); second_b = 25'(base_y);
        shift = SHIFT_10; target = BASELINE_SQUARE;
      end
      6'd8: begin
        first_a = 28'(base_x); first_b = 25'(normal_x);
        second_a = 28'(base_y); second_b = 25'(normal_y);
        target = ALPHA;
      end
      6'd9: begin
        first_a = 28'(base_x); first_b = 25'(normal_y);
        second_a = 28'(base_y); second_b = 25'(normal_x); second_negate = 1'b1;
        target = BETA;
      end
      6'd10: begin
        first_a = 28'(base_z); first_b = 25'(normal_z);
        target = GAMMA;
      end
      6'd11: begin
        first_a = 28'(second_bz); first_b = 25'(normal_y);
        shift = SHIFT_11; target = G_X;
      end
      6'd12: begin
        first_a = 28'(second_bz); first_b = 25'(normal_x); first_negate = 1'b1;
        shift = SHIFT_11; target = G_Y;
      end
      6'd13: begin
        first_a = 28'(second_by); first_b = 25'(normal_x);
        second_a = 28'(second_bx); second_b = 25'(normal_y); second_negate = 1'b1;
        shift = SHIFT_11; target = G_Z;
      end
      6'd14: begin
        first_a = 28'(first_bz); first_b = 25'(normal_y);
        shift = SHIFT_11; target = K_X;
      end
      6'd15: begin
        first_a = 28'(circle_alpha); first_b = 25'(circle_alpha);
        second_a = 28'(circle_beta); second_b = 25'(circle_beta);
        target = RADIUS;
      end
      6'd16: begin
        first_a = 28'(alpha_minus_gamma); first_b = 25'(alpha_plus_gamma);
        second_a = 28'(circle_beta); second_b = 25'(circle_beta);
        target = CHORD;
      end
      6'd17: begin
        first_a = 28'(first_bz); first_b = 25'(normal_x); first_negate = 1'b1;
        shift = SHIFT_11; target = K_Y;
      end
      6'd18: begin
        first_a = 28'(first_by); first_b = 25'(normal_x);
        second_a = 28'(first_bx); second_b = 25'(normal_y); second_negate = 1'b1;
        shift = SHIFT_11; target = K_Z;
      end
      6'd19: begin
        first_a = 28'(base_x); first_b = g_x;
        second_a = 28'(base_y); second_b = g_y;
        shift = SHIFT_17; target = G_ALPHA;
      end
      6'd20: begin
        first_a = 28'(base_x); first_b = g_y;
        second_a = 28'(base_y); second_b = g_x; second_negate = 1'b1;
        shift = SHIFT_17; target = G_BETA;
      end
      6'd21: begin
        first_a = 28'(base_z); first_b = g_z;
        shift = SHIFT_17; target = G_GAMMA;
      end
      6'd22: begin
        first_a = 28'(base_x); first_b = k_x;
        second_a = 28'(base_y); second_b = k_y;
        shift = SHIFT_17; target = K_ALPHA;
      end
      6'd23: begin
        first_a = 28'(base_x); first_b = k_y;
        second_a = 28'(base_y); second_b = k_x; second_negate = 1'b1;
        shift = SHIFT_17; target = K_BETA;
      end
      6'd24: begin
        first_a = 28'(base_z); first_b = k_z;
        shift = SHIFT_17; target = K_GAMMA;
      end
      6'd31, 6'd33: begin
        first_a = 28'(circle_alpha); first_b = 25'(circle_gamma); first_negate = 1'b1;
        second_a = 28'(circle_beta); second_b = 25'({1'b0, root}); second_negate = step == 6'd33;
        shift = SHIFT_14; target = COS_NUMERATOR | 6'(step == 6'd33);
      end
      6'd32, 6'd34: begin
        first_a = 28'(circle_beta); first_b = 25'(circle_gamma); first_negate = 1'b1;
        second_a = 28'(circle_alpha); second_b = 25'({1'b0, root}); second_negate = step != 6'd34;
        shift = SHIFT_14; target = SIN_NUMERATOR | 6'(step == 6'd34);
      end
      6'd35: begin
        first_a = baseline_square; first_b = 25'({1'b0, reciprocal});
        shift = SHIFT_26; target = DEPTH_SCALE;
      end
      6'd36, 6'd38: begin
        first_a = cos_numerator[step[1]]; first_b = 25'({1'b0, reciprocal});
        shift = SHIFT_26; target = COS | 6'(step[1]);
      end
      6'd37, 6'd39: begin
        first_a = sin_numerator[step[1]]; first_b = 25'({1'b0, reciprocal});
        shift = SHIFT_26; target = SIN | 6'(step[1]);
      end
      6'd41, 6'd43: begin
        first_a = g_alpha; first_b = 25'(cosine[step[1]]);
        second_a = g_beta; second_b = 25'(sine[step[1]]);
        addend = 56'(g_gamma) <<< 16;
        shift = SHIFT_16; target = DEPTH_FIRST | 6'(step[1]);
      end
      6'd42, 6'd44: begin
        first_a = k_alpha; first_b = 25'(cosine[step[2]]);
        second_a = k_beta; second_b = 25'(sine[step[2]]);
        addend = 56'(k_gamma) <<< 16;
        target = DEPTH_SECOND | 6'(step[2]);
      end
      6'd45, 6'd47: begin
        first_a = depth_first[step[1]]; first_b = depth_scale;
        target = DEPTH_PRODUCT | 6'(step[1]);
      end
      6'd46, 6'd49: begin
        first_a = 28'(first_x); first_b = 25'(cosine[step[0]]);
        second_a = 28'(first_y); second_b = 25'(sine[step[0]]); second_negate = 1'b1;
        shift = SHIFT_10; target = ROTATED_X | 6'(step[0]);
      end
      6'd48, 6'd51: begin
        first_a = 28'(first_x); first_b = 25'(sine[step[0]]);
        second_a = 28'(first_y); second_b = 25'(cosine[step[0]]);
        shift = SHIFT_10; target = ROTATED_Y | 6'(step[0]);
      end
      6'd50, 6'd54: begin
        first_a = 28'(depth[step[2]]); first_b = 25'(first_bx);
        second_a = rotated_x[step[2]]; second_b = 25'sd2048; second_negate = 1'b1;
        shift = SHIFT_15; target = TRANSLATION_X | 6'(step[2]);
      end
      6'd52, 6'd55: begin
        first_a = 28'(depth[step[0]]); first_b = 25'(first_by);
        second_a = rotated_y[step[0]]; second_b = 25'sd2048; second_negate = 1'b1;
        shift = SHIFT_15; target = TRANSLATION_Y | 6'(step[0]);
      end
      6'd53, 6'd56: begin
        first_a = 28'(depth[step == 6'd56]); first_b = 25'(first_bz);
        second_a = 28'(first_z); second_b = 25'sd131072; second_negate = 1'b1;
        shift = SHIFT_15; target = TRANSLATION_Z | 6'(step == 6'd56);
      end
      default: issue = 1'b0;
    endcase
    if (!busy) issue = 1'b0;
  end

  solver_product u_product (
    .clk           (datapath_clock),
    .rst_n         (rst_n),
    .cancel        (flush),
    .issue         (issue),
    .first_a       (first_a),
    .first_b       (first_b),
    .first_negate  (first_negate),
    .second_a      (second_a),
    .second_b      (second_b),
    .second_negate (second_negate),
    .addend        (addend),
    .shift         (shift),
    .target        (target),
    .result_valid  (result_valid_product),
    .result_target (result_target),
    .result
  );

  // results into their registers
  logic result_fits_translation;

  assign result_fits_translation = result[55:19] == {37{result[19]}};

  always_ff @(posedge datapath_clock) begin
    if (result_valid_product) begin
      case (result_target)
        PLANE_X: plane_x <= result[26:0];
        PLANE_Y: plane_y <= result[26:0];
        PLANE_Z: plane_z <= result[26:0];
        BASELINE_SQUARE: baseline_square <= result[27:0];
        ALPHA: alpha_raw <= result[43:0];
        BETA: beta_raw <= result[43:0];
        GAMMA: gamma_raw <= result[43:0];
        G_X: g_x <= result[24:0];
        G_Y: g_y <= result[24:0];
        G_Z: g_z <= result[24:0];
        K_X: k_x <= result[24:0];
        K_Y: k_y <= result[24:0];
        K_Z: k_z <= result[24:0];
        RADIUS: radius <= result[39:0];
        CHORD: chord <= result[40:0];
        G_ALPHA: g_alpha <= result[27:0];
        G_BETA: g_beta <= result[27:0];
        G_GAMMA: g_gamma <= result[27:0];
        K_ALPHA: k_alpha <= result[27:0];
        K_BETA: k_beta <= result[27:0];
        K_GAMMA: k_gamma <= result[27:0];
        DEPTH_SCALE: depth_scale <= result[24:0];
        default: begin
          case (result_target[5:1])
            COS_NUMERATOR[5:1]: cos_numerator[result_target[0]] <= result[27:0];
            SIN_NUMERATOR[5:1]: sin_numerator[result_target[0]] <= result[27:0];
            COS[5:1]: cosine[result_target[0]] <= result[17:0];
            SIN[5:1]: sine[result_target[0]] <= result[17:0];
            DEPTH_FIRST[5:1]: depth_first[result_target[0]] <= result[27:0];
            DEPTH_SECOND[5:1]: second_ahead[result_target[0]] <= !result[55] && result != '0;
            DEPTH_PRODUCT[5:1]: depth_product[result_target[0]] <= result;
            ROTATED_X[5:1]: rotated_x[result_target[0]] <= result[27:0];
            ROTATED_Y[5:1]: rotated_y[result_target[0]] <= result[27:0];
            TRANSLATION_X[5:1]: begin
              translation_x[result_target[0]] <= result[19:0];
              translation_fits[result_target[0]][0] <= result_fits_translation;
            end
            TRANSLATION_Y[5:1]: begin
              translation_y[result_target[0]] <= result[19:0];
              translation_fits[result_target[0]][1] <= result_fits_translation;
            end
            TRANSLATION_Z[5:1]: begin
              translation_z[result_target[0]] <= result[19:0];
              translation_fits[result_target[0]][2] <= result_fits_translation;
            end
            default: ;
          endcase
        end
      endcase
    end
  end

  // bearing plane normal, scaled to 20 bits
  logic [25:0] plane_magnitude;
  logic [4:0]  plane_length;
  logic signed [5:0] normal_shift;
  logic signed [5:0] normal_shift_next;
  logic        normal_degenerate;
  logic signed [26:0] plane_rounded [3];

  always_comb begin
    plane_magnitude = 26'(plane_x < 0 ? -plane_x : plane_x)
                    | 26'(plane_y < 0 ? -plane_y : plane_y)
                    | 26'(plane_z < 0 ? -plane_z : plane_z);
    plane_length = '0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (plane_magnitude[bit_index]) plane_length = 5'(bit_index + 1);
    end
    normal_shift_next = 6'sd20 - $signed({1'b0, plane_length});
    plane_rounded[0] = plane_x;
    plane_rounded[1] = plane_y;
    plane_rounded[2] = plane_z;
    for (int index = 0; index < 3; index++) begin
      if (normal_shift_next < 0) begin
        plane_rounded[index] = 27'((28'(plane_rounded[index])
                             + (28'sd1 <<< (-normal_shift_next - 6'sd1))) >>> (-normal_shift_next));
      end else begin
        plane_rounded[index] = plane_rounded[index] <<< normal_shift_next;
      end
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (step == 6'd7) begin
      normal_x <= plane_rounded[0][21:0];
      normal_y <= plane_rounded[1][21:0];
      normal_z <= plane_rounded[2][21:0];
      normal_shift <= normal_shift_next;
      normal_degenerate <= plane_length < 5'd8;
    end
  end

  // alpha, beta and gamma scaled to 18 bits
  logic [42:0] circle_magnitude;
  logic [42:0] gamma_magnitude;
  logic [5:0]  circle_length;
  logic [5:0]  gamma_length;
  logic [4:0]  circle_shift;
  logic [4:0]  circle_shift_next;
  logic        circle_degenerate;
  logic signed [8:0] depth_shift;

  function automatic logic signed [20:0] round_circle(logic signed [43:0] value, logic [4:0] amount);
    logic signed [44:0] rounded;
    rounded = (45'(value) + (45'sd1 <<< (amount - 5'd1))) >>> amount;
    return rounded[20:0];
  endfunction

  always_comb begin
    circle_magnitude = 43'(alpha_raw < 0 ? -alpha_raw : alpha_raw)
                     | 43'(beta_raw < 0 ? -beta_raw : beta_raw);
    gamma_magnitude = 43'(gamma_raw < 0 ? -gamma_raw : gamma_raw);
    circle_length = '0;
    gamma_length = '0;
    for (int bit_index = 0; bit_index < 43; bit_index++) begin
      if (circle_magnitude[bit_index]) circle_length = 6'(bit_index + 1);
      if (gamma_magnitude[bit_index]) gamma_length = 6'(bit_index + 1);
    end
    circle_shift_next = 5'(circle_length - 6'd18);
  end

  always_ff @(posedge datapath_clock) begin
    if (step == 6'd14) begin
      circle_alpha <= round_circle(alpha_raw, circle_shift_next);
      circle_beta <= round_circle(beta_raw, circle_shift_next);
      circle_gamma <= round_circle(gamma_raw, circle_shift_next);
      circle_shift <= circle_shift_next;
      circle_degenerate <= circle_length <= 6'd20 || gamma_length >= circle_length + 6'd2;
    end
    if (step == 6'd15) begin
      alpha_minus_gamma <= 22'(circle_alpha) - 22'(circle_gamma);
      alpha_plus_gamma <= 22'(circle_alpha) + 22'(circle_gamma);
      depth_shift <= 9'(2 * circle_shift) + 9'(baseline_shift) - 9'(normal_shift) - 9'sd25;
    end
  end

  // reciprocal of the radius and root of the chord
  solver_divider u_divider (
    .clk      (datapath_clock),
    .start    (step == 6'd19),
    .divisor  (radius[37:0]),
    .quotient (reciprocal)
  );

  solver_sqrt u_sqrt (
    .clk      (datapath_clock),
    .start    (step == 6'd20),
    .radicand (chord[39:0]),
    .root     (root)
  );

  // depth of the first match, product scaled by depth_shift
  logic        depth_select;
  logic [84:0] depth_extended;
  logic [6:0]  depth_amount;
  logic [84:0] depth_shifted;
  logic [84:0] depth_rounded;

  always_comb begin
    depth_select = step == 6'd51;
    depth_extended = {depth_product[depth_select][52:0], 32'b0};
    depth_amount = 7'(depth_shift + 9'sd31);
    depth_shifted = depth_extended >> depth_amount;
    depth_rounded = (depth_shifted + 85'd1) >> 1;
  end

  always_ff @(posedge datapath_clock) begin
    if (step == 6'd49 || step == 6'd51) begin
      depth[depth_select] <= depth_rounded[26:0];
      depth_fits[depth_select] <= depth_shift >= -9'sd31 && depth_rounded[84:27] == '0
                               && depth_rounded[26:0] != '0;
    end
  end

  // root acceptance
  logic pair_degenerate;
  logic root_taken [2];

  assign pair_degenerate = baseline_degenerate || normal_degenerate || circle_degenerate
                         || chord[40];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      root_taken[index] = !pair_degenerate && depth_first[index] > 0 && second_ahead[index]
                        && depth_fits[index] && translation_fits[index] == 3'b111;
    end
    if (root == '0) root_taken[1] = 1'b0;
  end

  // results in pair order
  logic [95:0] pose_head;
  logic [95:0] pose_tail;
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
      pose_head <= screened ? '0 : (root_taken[0] ? pose[0] : (root_taken[1] ? pose[1] : '0));
      pose_tail <= pose[1];
    end else if (result_valid && result_ready) begin
      pose_head <= pose_tail;
    end
  end

  assign result_valid = result_count != 2'd0;
  assign result_last = result_count == 2'd1;
  assign result_hypothesis = head_hypothesis;
  assign result_pose = pose_head;

endmodule
