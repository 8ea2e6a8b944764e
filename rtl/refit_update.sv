module refit_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        angle_ready,
  input  logic [95:0] solution,
  input  logic [5:0]  p_theta,
  input  logic [6:0]  p_t,
  input  logic [95:0] pose,
  output logic        running,
  output logic        issue,
  output logic        shift_op,
  output logic        negate,
  output logic [47:0] operand_a,
  output logic [47:0] operand_b,
  output logic [47:0] operand_c,
  output logic [5:0]  offset,
  output logic [5:0]  shift,
  output logic [1:0]  saturation,
  output logic [6:0]  destination,
  input  logic        write_next,
  input  logic [6:0]  address_next,
  input  logic [47:0] result,
  output logic        done,
  output logic        busy,
  output logic [95:0] pose_next
);

  // steps, one multiply-add each; the translation goes first, while u0 may still be in the divider
  localparam logic [3:0] DT_X = 4'd0;
  localparam logic [3:0] TX = 4'd1;
  localparam logic [3:0] DT_Y = 4'd2;
  localparam logic [3:0] TY = 4'd3;
  localparam logic [3:0] DT_Z = 4'd4;
  localparam logic [3:0] TZ = 4'd5;
  localparam logic [3:0] DTHETA = 4'd6;
  localparam logic [3:0] C1 = 4'd7;
  localparam logic [3:0] S1 = 4'd8;
  localparam logic [3:0] N_C = 4'd9;
  localparam logic [3:0] N_S = 4'd10;
  localparam logic [3:0] F = 4'd11;
  localparam logic [3:0] C = 4'd12;
  localparam logic [3:0] S = 4'd13;

  // destination codes lie above the solve's registers, so that the solve never takes these results
  localparam logic [6:0] BASE = 7'd64;

  // 1.5 with an LSB of 2^-22
  localparam logic [47:0] ONE_AND_HALF = 48'd6291456;

  logic signed [17:0] c;
  logic signed [17:0] s;
  logic signed [19:0] tx;
  logic signed [19:0] ty;
  logic signed [19:0] tz;

  assign c = pose[17:0];
  assign s = pose[35:18];
  assign tx = pose[55:36];
  assign ty = pose[75:56];
  assign tz = pose[95:76];

  logic signed [23:0] u0;
  logic signed [23:0] u1;
  logic signed [23:0] u2;
  logic signed [23:0] u3;

  assign u0 = solution[23:0];
  assign u1 = solution[47:24];
  assign u2 = solution[71:48];
  assign u3 = solution[95:72];

  // sequence
  logic       active;
  logic       waiting;
  logic [3:0] step;
  logic       take;
  logic       last;
  logic       blocked;

  assign last = (step == S);
  assign blocked = (step == DTHETA) && !angle_ready;
  assign issue = active && !waiting && !blocked;
  assign running = active;
  assign busy = active;
  assign destination = BASE + 7'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      step <= '0;
      take <= 1'b0;
      done <= 1'b0;
    end else begin
      take <= active && write_next && (address_next == destination);
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        waiting <= 1'b0;
        step <= DT_X;
      end else if (issue) begin
        waiting <= 1'b1;
      end else if (take) begin
        waiting <= 1'b0;
        if (last) begin
          active <= 1'b0;
          done <= 1'b1;
        end else begin
          step <= step + 4'd1;
        end
      end
    end
  end

  // results
  logic signed [47:0] dt;
  logic signed [23:0] dtheta;
  logic signed [19:0] c1;
  logic signed [19:0] s1;
  logic signed [31:0] n;
  logic signed [31:0] f;
  logic signed [19:0] tx_next;
  logic signed [19:0] ty_next;
  logic signed [19:0] tz_next;
  logic signed [17:0] c_next;
  logic signed [17:0] s_next;
  logic signed [23:0] dtheta_saturated;
  logic               result_clock;

  // dtheta is only ever read as the B operand, which the multiply-add saturates to 24 bits
  always_comb begin
    if ($signed(result) > 48'sd8388607)
      dtheta_saturated = 24'sd8388607;
    else if ($signed(result) < -48'sd8388608)
      dtheta_saturated = -24'sd8388608;
    else
      dtheta_saturated = result[23:0];
  end

  sawyer_clock_gate u_result_gate (
    .clk          (clk),
    .enable       (take),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (result_clock)
  );

  // c1 and s1 stay within 2^18 and n within 2^29, so their registers hold the whole result
  always_ff @(posedge result_clock) begin
    case (step)
      DT_X, DT_Y, DT_Z: dt <= result;
      TX:               tx_next <= result[19:0];
      TY:               ty_next <= result[19:0];
      TZ:               tz_next <= result[19:0];
      DTHETA:           dtheta <= dtheta_saturated;
      C1:               c1 <= result[19:0];
      S1:               s1 <= result[19:0];
      N_C, N_S:         n <= result[31:0];
      F:                f <= result[31:0];
      C:                c_next <= result[17:0];
      S:                s_next <= result[17:0];
      default: ;
    endcase
  end

  assign pose_next = {tz_next, ty_next, tx_next, s_next, c_next};

  // operands
  always_comb begin
    shift_op = 1'b0;
    negate = 1'b0;
    operand_a = '0;
    operand_b = 48'd1;
    operand_c = '0;
    offset = 6'd0;
    shift = 6'd0;
    saturation = 2'd0;
    case (step)
      DT_X, DT_Y, DT_Z: begin
        shift_op = 1'b1;
        case (step)
          DT_X:    operand_a = 48'(u1);
          DT_Y:    operand_a = 48'(u2);
          default: operand_a = 48'(u3);
        endcase
        operand_c = 48'($signed(p_t));
        offset = 6'd27;
      end
      TX, TY, TZ: begin
        operand_a = dt;
        case (step)
          TX:      operand_c = 48'(tx);
          TY:      operand_c = 48'(ty);
          default: operand_c = 48'(tz);
        endcase
        shift = 6'd8;
        saturation = 2'd1;
      end
      DTHETA: begin
        shift_op = 1'b1;
        operand_a = 48'(u0);
        operand_c = 48'($signed(p_theta));
        offset = 6'd9;
      end
      C1: begin
        negate = 1'b1;
        operand_a = 48'(s);
        operand_b = 48'(dtheta);
        operand_c = 48'(c);
        shift = 6'd24;
      end
      S1: begin
        operand_a = 48'(c);
        operand_b = 48'(dtheta);
        operand_c = 48'(s);
        shift = 6'd24;
      end
      N_C: begin
        operand_a = 48'(c1);
        operand_b = 48'(c1);
        shift = 6'd8;
      end
      N_S: begin
        operand_a = 48'(s1);
        operand_b = 48'(s1);
        operand_c = 48'(n);
        shift = 6'd8;
      end
      F: begin
        operand_a = 48'(n);
        operand_b = '1;
        operand_c = ONE_AND_HALF;
        shift = 6'd3;
      end
      C: begin
        operand_a = 48'(c1);
        operand_b = 48'(f);
        shift = 6'd22;
        saturation = 2'd2;
      end
      default: begin
        operand_a = 48'(s1);
        operand_b = 48'(f);
        shift = 6'd22;
        saturation = 2'd2;
      end
    endcase
  end

endmodule
