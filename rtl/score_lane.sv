module score_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         busy,
  input  logic         hyp_load,
  input  logic [95:0]  hyp,
  input  logic [47:0]  axis,
  input  logic [11:0]  tau,
  input  logic [127:0] word,
  input  logic         tally_valid,
  input  logic         tally_first,
  input  logic         tally_use,
  output logic         inlier,
  output logic [9:0]   count
);

  // clock gates
  logic hyp_clk;
  logic lane_clk;

  sawyer_clock_gate u_hyp_gate (
    .clk          (clk),
    .enable       (hyp_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (hyp_clk)
  );

  sawyer_clock_gate u_lane_gate (
    .clk          (clk),
    .enable       (busy),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (lane_clk)
  );

  // active hypothesis
  // the rotation takes three products, c (X + Y), X (s - c) and Y (c + s),
  // with the sums of c and s formed here at the load
  logic signed [17:0] cosine;
  logic signed [18:0] sine_less_cosine;
  logic signed [18:0] sine_plus_cosine;
  logic signed [19:0] shift_x;
  logic signed [19:0] shift_y;
  logic signed [19:0] shift_z;

  always_ff @(posedge hyp_clk) begin
    cosine           <= hyp[17:0];
    sine_less_cosine <= 19'($signed(hyp[35:18])) - 19'($signed(hyp[17:0]));
    sine_plus_cosine <= 19'($signed(hyp[35:18])) + 19'($signed(hyp[17:0]));
    shift_x          <= hyp[55:36];
    shift_y          <= hyp[75:56];
    shift_z          <= hyp[95:76];
  end

  // match fields
  logic signed [17:0] world_x;
  logic signed [17:0] world_y;
  logic signed [17:0] world_z;
  logic signed [18:0] world_sum;

  assign world_x   = word[17:0];
  assign world_y   = word[35:18];
  assign world_z   = word[53:36];
  assign world_sum = 19'(world_x) + 19'(world_y);

  logic signed [9:0] world_sum_high;
  logic signed [9:0] world_sum_low;
  logic signed [8:0] world_x_high;
  logic signed [9:0] world_x_low;
  logic signed [8:0] world_y_high;
  logic signed [9:0] world_y_low;

  assign world_sum_high = world_sum[18:9];
  assign world_sum_low  = {1'b0, world_sum[8:0]};
  assign world_x_high   = world_x[17:9];
  assign world_x_low    = {1'b0, world_x[8:0]};
  assign world_y_high   = world_y[17:9];
  assign world_y_low    = {1'b0, world_y[8:0]};

  // stage 1: rotation partial products, Pz
  logic signed [27:0] common_high_1;
  logic signed [27:0] common_low_1;
  logic signed [27:0] x_term_high_1;
  logic signed [27:0] x_term_low_1;
  logic signed [27:0] y_term_high_1;
  logic signed [27:0] y_term_low_1;
  logic signed [20:0] point_z_1;
  logic [38:0]        bearing_1;

  always_ff @(posedge lane_clk) begin
    common_high_1 <= cosine * world_sum_high;
    common_low_1  <= cosine * world_sum_low;
    x_term_high_1 <= sine_less_cosine * world_x_high;
    x_term_low_1  <= sine_less_cosine * world_x_low;
    y_term_high_1 <= sine_plus_cosine * world_y_high;
    y_term_low_1  <= sine_plus_cosine * world_y_low;
    point_z_1     <= (21'(world_z) <<< 2) + 21'(shift_z);
    bearing_1     <= word[92:54];
  end

  // stage 2: Px, Py
  // the translation enters the sum shifted up by 14, which leaves the
  // floored shift exact
  logic signed [36:0] rotated_x;
  logic signed [36:0] rotated_y;
  logic signed [22:0] point_x_2;
  logic signed [22:0] point_y_2;
  logic signed [20:0] point_z_2;
  logic [38:0]        bearing_2;

  always_comb begin
    rotated_x = (37'(common_high_1) <<< 9) + 37'(common_low_1)
              - (37'(y_term_high_1) <<< 9) - 37'(y_term_low_1)
              + (37'(shift_x) <<< 14);
    rotated_y = (37'(common_high_1) <<< 9) + 37'(common_low_1)
              + (37'(x_term_high_1) <<< 9) + 37'(x_term_low_1)
              + (37'(shift_y) <<< 14);
  end

  always_ff @(posedge lane_clk) begin
    point_x_2 <= rotated_x[36:14];
    point_y_2 <= rotated_y[36:14];
    point_z_2 <= point_z_1;
    bearing_2 <= bearing_1;
  end

  // stage 3: depth partial products
  logic signed [15:0] axis_x;
  logic signed [15:0] axis_y;
  logic signed [15:0] axis_z;

  assign axis_x = axis[15:0];
  assign axis_y = axis[31:16];
  assign axis_z = axis[47:32];

  logic signed [10:0] point_x_high;
  logic signed [12:0] point_x_low;
  logic signed [10:0] point_y_high;
  logic signed [12:0] point_y_low;
  logic signed [8:0]  point_z_high;
  logic signed [12:0] point_z_low;

  assign point_x_high = point_x_2[22:12];
  assign point_x_low  = {1'b0, point_x_2[11:0]};
  assign point_y_high = point_y_2[22:12];
  assign point_y_low  = {1'b0, point_y_2[11:0]};
  assign point_z_high = point_z_2[20:12];
  assign point_z_low  = {1'b0, point_z_2[11:0]};

  logic signed [26:0] axis_x_high_3;
  logic signed [27:0] axis_x_low_3;
  logic signed [26:0] axis_y_high_3;
  logic signed [27:0] axis_y_low_3;
  logic signed [24:0] axis_z_high_3;
  logic signed [27:0] axis_z_low_3;
  logic signed [22:0] point_x_3;
  logic signed [22:0] point_y_3;
  logic signed [20:0] point_z_3;
  logic [38:0]        bearing_3;

  always_ff @(posedge lane_clk) begin
    axis_x_high_3 <= axis_x * point_x_high;
    axis_x_low_3  <= axis_x * point_x_low;
    axis_y_high_3 <= axis_y * point_y_high;
    axis_y_low_3  <= axis_y * point_y_low;
    axis_z_high_3 <= axis_z * point_z_high;
    axis_z_low_3  <= axis_z * point_z_low;
    point_x_3     <= point_x_2;
    point_y_3     <= point_y_2;
    point_z_3     <= point_z_2;
    bearing_3     <= bearing_2;
  end

  // stage 4: depth d
  logic signed [38:0] depth_sum;
  logic signed [24:0] depth_4;
  logic signed [22:0] point_x_4;
  logic signed [22:0] point_y_4;
  logic signed [20:0] point_z_4;
  logic [38:0]        bearing_4;

  always_comb begin
    depth_sum = (39'(axis_x_high_3) <<< 12) + 39'(axis_x_low_3)
              + (39'(axis_y_high_3) <<< 12) + 39'(axis_y_low_3)
              + (39'(axis_z_high_3) <<< 12) + 39'(axis_z_low_3);
  end

  always_ff @(posedge lane_clk) begin
    depth_4   <= depth_sum[38:14];
    point_x_4 <= point_x_3;
    point_y_4 <= point_y_3;
    point_z_4 <= point_z_3;
    bearing_4 <= bearing_3;
  end

  // stage 5: d*b and tau*d partial products
  // d is taken as 24 bits unsigned, which is exact whenever d > 0, the only
  // case in which the verdict can be true
  logic signed [12:0] depth_high;
  logic signed [12:0] depth_low;
  logic signed [12:0] bearing_x;
  logic signed [12:0] bearing_y;
  logic signed [12:0] bearing_z;
  logic               ahead;

  assign depth_high = {1'b0, depth_4[23:12]};
  assign depth_low  = {1'b0, depth_4[11:0]};
  assign bearing_x  = bearing_4[12:0];
  assign bearing_y  = bearing_4[25:13];
  assign bearing_z  = bearing_4[38:26];
  assign ahead      = !depth_4[24] && (depth_4[23:0] != '0);

  logic signed [24:0] bearing_x_high_5;
  logic signed [24:0] bearing_x_low_5;
  logic signed [24:0] bearing_y_high_5;
  logic signed [24:0] bearing_y_low_5;
  logic signed [24:0] bearing_z_high_5;
  logic signed [24:0] bearing_z_low_5;
  logic [23:0]        bound_high_5;
  logic [23:0]        bound_low_5;
  logic               ahead_5;
  logic signed [22:0] point_x_5;
  logic signed [22:0] point_y_5;
  logic signed [20:0] point_z_5;

  always_ff @(posedge lane_clk) begin
    bearing_x_high_5 <= bearing_x * depth_high;
    bearing_x_low_5  <= bearing_x * depth_low;
    bearing_y_high_5 <= bearing_y * depth_high;
    bearing_y_low_5  <= bearing_y * depth_low;
    bearing_z_high_5 <= bearing_z * depth_high;
    bearing_z_low_5  <= bearing_z * depth_low;
    bound_high_5     <= tau * depth_4[23:12];
    bound_low_5      <= tau * depth_4[11:0];
    ahead_5          <= ahead;
    point_x_5        <= point_x_4;
    point_y_5        <= point_y_4;
    point_z_5        <= point_z_4;
  end

  // stage 6: errors e and bound q
  // P - floor(d*b / 2^11) is formed as floor((P*2^11 - d*b + 2047) / 2^11),
  // one sum instead of two carry chains
  logic signed [37:0] error_x_sum;
  logic signed [37:0] error_y_sum;
  logic signed [37:0] error_z_sum;
  logic [35:0]        bound_product;
  logic [19:0]        bound_raw;

  always_comb begin
    error_x_sum = (38'(point_x_5) <<< 11) - (38'(bearing_x_high_5) <<< 12)
                - 38'(bearing_x_low_5) + 38'sd2047;
    error_y_sum = (38'(point_y_5) <<< 11) - (38'(bearing_y_high_5) <<< 12)
                - 38'(bearing_y_low_5) + 38'sd2047;
    error_z_sum = (38'(point_z_5) <<< 11) - (38'(bearing_z_high_5) <<< 12)
                - 38'(bearing_z_low_5) + 38'sd2047;
    bound_product = (36'(bound_high_5) << 12) + 36'(bound_low_5);
    bound_raw     = bound_product[35:16];
  end

  logic signed [26:0] error_x_6;
  logic signed [26:0] error_y_6;
  logic signed [26:0] error_z_6;
  logic [14:0]        bound_6;
  logic               ahead_6;

  always_ff @(posedge lane_clk) begin
    error_x_6 <= error_x_sum[37:11];
    error_y_6 <= error_y_sum[37:11];
    error_z_6 <= error_z_sum[37:11];
    bound_6   <= (bound_raw[19:15] != '0) ? 15'h7fff : bound_raw[14:0];
    ahead_6   <= ahead_5;
  end

  // stage 7: saturated magnitudes
  logic [26:0] magnitude_x;
  logic [26:0] magnitude_y;
  logic [26:0] magnitude_z;

  assign magnitude_x = error_x_6[26] ? 27'(-error_x_6) : 27'(error_x_6);
  assign magnitude_y = error_y_6[26] ? 27'(-error_y_6) : 27'(error_y_6);
  assign magnitude_z = error_z_6[26] ? 27'(-error_z_6) : 27'(error_z_6);

  logic [14:0] miss_x_7;
  logic [14:0] miss_y_7;
  logic [14:0] miss_z_7;
  logic [14:0] bound_7;
  logic        ahead_7;

  always_ff @(posedge lane_clk) begin
    miss_x_7 <= (magnitude_x[26:15] != '0) ? 15'h7fff : magnitude_x[14:0];
    miss_y_7 <= (magnitude_y[26:15] != '0) ? 15'h7fff : magnitude_y[14:0];
    miss_z_7 <= (magnitude_z[26:15] != '0) ? 15'h7fff : magnitude_z[14:0];
    bound_7  <= bound_6;
    ahead_7  <= ahead_6;
  end

  // stage 8: square partial products, high^2 << 14, high*low << 8, low^2
  logic [15:0] miss_x_high_8;
  logic [14:0] miss_x_cross_8;
  logic [13:0] miss_x_low_8;
  logic [15:0] miss_y_high_8;
  logic [14:0] miss_y_cross_8;
  logic [13:0] miss_y_low_8;
  logic [15:0] miss_z_high_8;
  logic [14:0] miss_z_cross_8;
  logic [13:0] miss_z_low_8;
  logic [15:0] bound_high_8;
  logic [14:0] bound_cross_8;
  logic [13:0] bound_low_8;
  logic        ahead_8;

  always_ff @(posedge lane_clk) begin
    miss_x_high_8 <= miss_x_7[14:7] * miss_x_7[14:7];
    miss_x_cross_8 <= miss_x_7[14:7] * miss_x_7[6:0];
    miss_x_low_8 <= miss_x_7[6:0] * miss_x_7[6:0];
    miss_y_high_8 <= miss_y_7[14:7] * miss_y_7[14:7];
    miss_y_cross_8 <= miss_y_7[14:7] * miss_y_7[6:0];
    miss_y_low_8 <= miss_y_7[6:0] * miss_y_7[6:0];
    miss_z_high_8 <= miss_z_7[14:7] * miss_z_7[14:7];
    miss_z_cross_8 <= miss_z_7[14:7] * miss_z_7[6:0];
    miss_z_low_8 <= miss_z_7[6:0] * miss_z_7[6:0];
    bound_high_8  <= bound_7[14:7] * bound_7[14:7];
    bound_cross_8  <= bound_7[14:7] * bound_7[6:0];
    bound_low_8  <= bound_7[6:0] * bound_7[6:0];
    ahead_8     <= ahead_7;
  end

  // stage 9: sums of squares
  logic [31:0] error_square_9;
  logic [29:0] bound_square_9;
  logic        ahead_9;

  always_ff @(posedge lane_clk) begin
    error_square_9 <= (32'(miss_x_high_8) << 14) + (32'(miss_x_cross_8) << 8) + 32'(miss_x_low_8)
                    + (32'(miss_y_high_8) << 14) + (32'(miss_y_cross_8) << 8) + 32'(miss_y_low_8)
                    + (32'(miss_z_high_8) << 14) + (32'(miss_z_cross_8) << 8) + 32'(miss_z_low_8);
    bound_square_9 <= (30'(bound_high_8) << 14) + (30'(bound_cross_8) << 8) + 30'(bound_low_8);
    ahead_9        <= ahead_8;
  end

  // stage 10: verdict
  always_ff @(posedge lane_clk) begin
    inlier <= ahead_9 && (error_square_9 <= 32'(bound_square_9));
  end

  // count register
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (tally_valid)
      count <= (tally_first ? 10'd0 : count) + 10'(tally_use && inlier);
  end

endmodule
