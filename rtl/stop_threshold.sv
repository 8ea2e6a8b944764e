module stop_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] confidence,
  input  logic [11:0] match_count,
  input  logic [16:0] samples,
  output logic        done,
  output logic [11:0] threshold
);

  localparam logic [31:0] LN2 = 32'hB172_17F7;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    RANGE,
    REFLECT,
    LOG,
    ROUND,
    ROOT,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [4:0]  count;
  logic        last_count;
  logic        zero_confidence;
  logic        zero_samples;

  logic        gated_clk;
  logic [16:0] divisor;
  logic [18:0] divisor_triple;
  logic [35:0] quotient;
  logic [16:0] remainder;
  logic [11:0] multiplicand;
  logic [23:0] square;
  logic [39:0] power;
  logic [11:0] root;

  // datapath clock
  sawyer_clock_gate u_gate (
    .clk          (clk),
    .enable       (start | (phase != IDLE)),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (gated_clk)
  );

  // sequence
  always_comb begin
    unique case (phase)
      DIVIDE:  last_count = (count == 5'd17);
      RANGE:   last_count = (count == 5'd4);
      LOG:     last_count = (count == 5'd31);
      ROOT:    last_count = (count == 5'd5);
      default: last_count = 1'b1;
    endcase
  end

  // log steps from 16 on, four a cycle
  logic grouped;

  assign grouped = (phase == LOG) && (count >= 5'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
    end else if (start) begin
      phase <= DIVIDE;
      count <= '0;
    end else if (phase != IDLE) begin
      if (last_count) begin
        phase <= (phase == FINISH) ? IDLE : phase_t'(phase + 3'd1);
        count <= '0;
      end else begin
        count <= count + (grouped ? 5'd4 : 5'd1);
      end
    end
  end

  // q = K / s, radix 4; the low dividend bits hold s - 1, so the quotient rounds up
  logic [18:0] partial;
  logic [16:0] less_single;
  logic [16:0] less_double;
  logic [16:0] less_triple;

  assign partial     = {remainder, quotient[35:34]};
  assign less_single = partial[16:0] - divisor;
  assign less_double = partial[16:0] - {divisor[15:0], 1'b0};
  assign less_triple = partial[16:0] - divisor_triple[16:0];

  // N^2, lsb first
  logic [12:0] square_sum;

  assign square_sum = {1'b0, square[23:12]} + (square[0] ? {1'b0, multiplicand} : 13'd0);

  // q = k ln2 + r
  logic [35:0] range_step;

  assign range_step = {4'd0, LN2} << (5'd4 - count);

  // ln(1 + 2^-i) rounded up, 32 fraction bits, for i = count + 1
  logic [31:0] log_entry;

  always_comb begin
    unique case (count)
      5'd0:    log_entry = 32'h67CC_8FB3;
      5'd1:    log_entry = 32'h391F_EF90;
      5'd2:    log_entry = 32'h1E27_076F;
      5'd3:    log_entry = 32'h0F85_1861;
      5'd4:    log_entry = 32'h07E0_A6C4;
      5'd5:    log_entry = 32'h03F8_1517;
      5'd6:    log_entry = 32'h01FE_02A7;
      5'd7:    log_entry = 32'h00FF_8056;
      5'd8:    log_entry = 32'h007F_E00B;
      5'd9:    log_entry = 32'h003F_F802;
      5'd10:   log_entry = 32'h001F_FE01;
      5'd11:   log_entry = 32'h000F_FF81;
      5'd12:   log_entry = 32'h0007_FFE1;
      5'd13:   log_entry = 32'h0003_FFF9;
      5'd14:   log_entry = 32'h0001_FFFF;
      default: log_entry = 32'd0;
    endcase
  end

  // power times (1 + 2^-i), one step a cycle
  logic [39:0] log_term;
  logic [39:0] log_sum;

  assign log_term = (power >> 1) >> count[3:0];
  assign log_sum  = power + log_term;

  // from step 16 the entries are 2^16 down to 2^0, so the residual's bits 16 to 13 select the
  // steps of a group; every term of a group is taken from the power before it, as in the model
  logic [39:0] group_term;
  logic [39:0] group_sum;

  always_comb begin
    unique case (count)
      5'd15:   group_term = power >> 16;
      5'd19:   group_term = power >> 20;
      5'd23:   group_term = power >> 24;
      5'd27:   group_term = power >> 28;
      default: group_term = power >> 32;
    endcase
  end

  assign group_sum = power
                   + (quotient[16] ? group_term : 40'd0)
                   + (quotient[15] ? (group_term >> 1) : 40'd0)
                   + (quotient[14] ? (group_term >> 2) : 40'd0)
                   + (quotient[13] ? (group_term >> 3) : 40'd0);

  // square root, two bits a cycle, each from two radicand bits
  logic [15:0] root_partial;
  logic [13:0] root_trial;
  logic [13:0] root_less;
  logic        root_bit;
  logic [13:0] root_remainder;
  logic [11:0] root_first;
  logic [15:0] root_partial_next;
  logic [13:0] root_trial_next;
  logic [13:0] root_less_next;
  logic        root_bit_next;

  assign root_partial   = {remainder[13:0], square[23:22]};
  assign root_trial     = {root, 2'b01};
  assign root_less      = root_partial[13:0] - root_trial;
  assign root_bit       = (root_partial >= {2'b00, root_trial});
  assign root_remainder = root_bit ? root_less : root_partial[13:0];
  assign root_first     = {root[10:0], root_bit};

  assign root_partial_next = {root_remainder, square[21:20]};
  assign root_trial_next   = {root_first, 2'b01};
  assign root_less_next    = root_partial_next[13:0] - root_trial_next;
  assign root_bit_next     = (root_partial_next >= {2'b00, root_trial_next});

  // datapath
  always_ff @(posedge gated_clk) begin
    if (start) begin
      divisor         <= samples;
      divisor_triple  <= {2'b00, samples} + {1'b0, samples, 1'b0};
      quotient        <= {confidence, 3'b000, samples - 17'd1};
      remainder       <= '0;
      multiplicand    <= match_count;
      square          <= {12'd0, match_count};
      zero_confidence <= (confidence == 16'd0);
      zero_samples    <= (samples == 17'd0);
    end else begin
      unique case (phase)
        DIVIDE: begin
          if (partial >= divisor_triple) begin
            remainder <= less_triple;
            quotient  <= {quotient[33:0], 2'd3};
          end else if (partial >= {1'b0, divisor, 1'b0}) begin
            remainder <= less_double;
            quotient  <= {quotient[33:0], 2'd2};
          end else if (partial >= {2'b00, divisor}) begin
            remainder <= less_single;
            quotient  <= {quotient[33:0], 2'd1};
          end else begin
            remainder <= partial[16:0];
            quotient  <= {quotient[33:0], 2'd0};
          end
          if (count < 5'd12)
            square <= {square_sum, square[11:1]};
          if (last_count)
            power <= {1'b0, square, 15'd0};
        end

        RANGE: begin
          if (quotient >= range_step) begin
            quotient <= quotient - range_step;
            power    <= power >> (6'd1 << (5'd4 - count));
          end
        end

        REFLECT: begin
          quotient <= {4'd0, LN2 - quotient[31:0]};
        end

        LOG: begin
          if (grouped) begin
            quotient <= {quotient[31:0], 4'd0};
            power    <= group_sum;
          end else if (quotient[31:0] >= log_entry) begin
            quotient <= {4'd0, quotient[31:0] - log_entry};
            power    <= log_sum;
          end
        end

        ROUND: begin
          square    <= square - power[39:16];
          remainder <= '0;
          root      <= '0;
        end

        ROOT: begin
          square    <= {square[19:0], 4'd0};
          remainder <= {3'd0, root_bit_next ? root_less_next : root_partial_next[13:0]};
          root      <= {root_first[10:0], root_bit_next};
        end

        default: begin
        end
      endcase
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done      <= 1'b0;
      threshold <= 12'hFFF;
    end else begin
      done <= (phase == FINISH) && !start;
      if ((phase == FINISH) && !start) begin
        if (zero_samples)
          threshold <= 12'hFFF;
        else if (zero_confidence)
          threshold <= 12'd0;
        else
          threshold <= root + {11'd0, (remainder != 17'd0)};
      end
    end
  end

endmodule
