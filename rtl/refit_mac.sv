module refit_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        shift_op,
  input  logic        exponent_op,
  input  logic [47:0] operand_a,
  input  logic [47:0] operand_b,
  input  logic [47:0] operand_c,
  input  logic [5:0]  offset,
  input  logic [5:0]  shift,
  input  logic        negate,
  input  logic [1:0]  saturation,
  input  logic [6:0]  destination,
  output logic        busy,
  output logic        write_next,
  output logic [6:0]  address_next,
  output logic [47:0] result
);

  logic [4:0] valid;
  logic [6:0] destination_stage [4];
  logic       gclk;

  // stage valids on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[3:0], issue};
  end

  assign busy = |valid;

  sawyer_clock_gate u_gate (
    .clk          (clk),
    .enable       (issue | (|valid[3:0])),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (gclk)
  );

  always_ff @(posedge gclk) begin
    destination_stage[0] <= destination;
    destination_stage[1] <= destination_stage[0];
    destination_stage[2] <= destination_stage[1];
    destination_stage[3] <= destination_stage[2];
  end

  // the register file enables are taken one stage ahead of the write
  assign write_next = valid[3];
  assign address_next = destination_stage[3];

  // operands, b saturated to 24 bits
  logic signed [23:0] operand_b_saturated;

  always_comb begin
    if (shift_op)
      operand_b_saturated = 24'sd4194304;
    else if ($signed(operand_b) > 48'sd8388607)
      operand_b_saturated = 24'sd8388607;
    else if ($signed(operand_b) < -48'sd8388608)
      operand_b_saturated = -24'sd8388608;
    else
      operand_b_saturated = 24'(operand_b);
  end

  logic signed [47:0] a0;
  logic signed [23:0] b0;
  logic signed [47:0] c0;
  logic [5:0]         offset0;
  logic [5:0]         shift0;
  logic               negate0;
  logic [1:0]         saturation0;
  logic               shift_op0;
  logic               exponent_op0;

  always_ff @(posedge gclk) begin
    a0 <= operand_a;
    b0 <= operand_b_saturated;
    c0 <= operand_c;
    offset0 <= offset;
    shift0 <= shift;
    negate0 <= negate;
    saturation0 <= saturation;
    shift_op0 <= shift_op;
    exponent_op0 <= exponent_op;
  end

  // partial products of 12-bit slices of a
  logic signed [36:0] partial [4];
  logic signed [47:0] addend1;
  logic [5:0]         shift1;
  logic               negate1;
  logic [1:0]         saturation1;
  logic               exponent_op1;
  logic [5:0]         exponent1;
  logic signed [49:0] amount;
  logic [47:0]        magnitude;
  logic [5:0]         bit_length;

  always_comb begin
    amount = 50'(c0) + 50'(offset0) + 50'sd22;
    magnitude = a0[47] ? 48'(-a0) : 48'(a0);
    bit_length = 6'd0;
    for (int index = 0; index < 48; index++) begin
      if (magnitude[index])
        bit_length = 6'(index + 1);
    end
    if (a0 == {1'b1, 47'd0})
      bit_length = 6'd48;
  end

  always_ff @(posedge gclk) begin
    partial[0] <= $signed({1'b0, a0[11:0]}) * b0;
    partial[1] <= $signed({1'b0, a0[23:12]}) * b0;
    partial[2] <= $signed({1'b0, a0[35:24]}) * b0;
    partial[3] <= $signed(a0[47:36]) * b0;
    addend1 <= shift_op0 ? 48'sd0 : c0;
    negate1 <= negate0;
    saturation1 <= saturation0;
    exponent_op1 <= exponent_op0;
    exponent1 <= bit_length;
    if (!shift_op0)
      shift1 <= shift0;
    else if (amount < 0)
      shift1 <= 6'd0;
    else if (amount > 63)
      shift1 <= 6'd63;
    else
      shift1 <= amount[5:0];
  end

  // full product
  logic signed [71:0] product2;
  logic signed [47:0] addend2;
  logic [5:0]         shift2;
  logic               negate2;
  logic [1:0]         saturation2;
  logic               exponent_op2;
  logic [5:0]         exponent2;

  always_ff @(posedge gclk) begin
    product2 <= 72'(partial[0]) + (72'(partial[1]) <<< 12) + (72'(partial[2]) <<< 24)
              + (72'(partial[3]) <<< 36);
    addend2 <= addend1;
    shift2 <= shift1;
    negate2 <= negate1;
    saturation2 <= saturation1;
    exponent_op2 <= exponent_op1;
    exponent2 <= exponent1;
  end

  // sign, round half up, shift
  logic signed [71:0] rounded3;
  logic signed [47:0] addend3;
  logic [1:0]         saturation3;
  logic               exponent_op3;
  logic [5:0]         exponent3;
  logic signed [72:0] biased;
  logic [72:0]        half;

  always_comb begin
    half = (shift2 == 6'd0) ? 73'd0 : (73'd1 << (shift2 - 6'd1));
    biased = (negate2 ? ~73'(product2) : 73'(product2)) + $signed(half) + 73'(negate2);
  end

  always_ff @(posedge gclk) begin
    rounded3 <= 72'(biased >>> shift2);
    addend3 <= addend2;
    saturation3 <= saturation2;
    exponent_op3 <= exponent_op2;
    exponent3 <= exponent2;
  end

  // add and saturate
  logic signed [72:0] sum;
  logic signed [72:0] high;

  always_comb begin
    sum = 73'(rounded3) + 73'(addend3);
    case (saturation3)
      2'd1:    high = 73'sd524287;
      2'd2:    high = 73'sd131071;
      2'd3:    high = 73'sd2147483647;
      default: high = 73'sd140737488355327;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (exponent_op3)
      result <= 48'(exponent3);
    else if (sum > high)
      result <= 48'(high);
    else if (sum < -high - 73'sd1)
      result <= 48'(-high - 73'sd1);
    else
      result <= 48'(sum);
  end

endmodule
