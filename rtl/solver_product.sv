module solver_product (
  input  logic               clk,
  input  logic signed [27:0] first_a,
  input  logic signed [24:0] first_b,
  input  logic               first_negate,
  input  logic signed [27:0] second_a,
  input  logic signed [24:0] second_b,
  input  logic               second_negate,
  input  logic [3:0]         forward,
  input  logic signed [27:0] addend,
  input  logic [5:0]         amount,
  output logic signed [55:0] sum,
  output logic signed [27:0] result
);

  logic signed [27:0] early;

  // operand stage, negation on the narrow operand; a forwarded operand is the result as it
  // leaves (first_a, first_b, second_a, second_b in forward[0] to forward[3])
  logic signed [27:0] first_a_held;
  logic signed [25:0] first_b_held;
  logic signed [27:0] second_a_held;
  logic signed [25:0] second_b_held;
  logic signed [27:0] addend_held;
  logic [5:0]         amount_held;

  always_ff @(posedge clk) begin
    first_a_held <= forward[0] ? early : first_a;
    first_b_held <= forward[1] ? 26'($signed(early[24:0])) : (first_negate ? -26'(first_b) : 26'(first_b));
    second_a_held <= forward[2] ? early : second_a;
    second_b_held <= forward[3] ? 26'($signed(early[24:0])) : (second_negate ? -26'(second_b) : 26'(second_b));
    addend_held <= addend;
    amount_held <= amount;
  end

  // partial products, split at bit 14 of the wide operand, and the addend with the
  // rounding bit
  logic signed [39:0] first_low;
  logic signed [39:0] first_high;
  logic signed [39:0] second_low;
  logic signed [39:0] second_high;
  logic signed [55:0] rounding;
  logic signed [55:0] offset;
  logic [5:0]         amount_partial;

  always_comb begin
    rounding = '0;
    if (amount_held >= 6'd10) rounding[amount_held - 6'd10] = 1'b1;
  end

  always_ff @(posedge clk) begin
    first_low <= $signed({1'b0, first_a_held[13:0]}) * first_b_held;
    first_high <= $signed(first_a_held[27:14]) * first_b_held;
    second_low <= $signed({1'b0, second_a_held[13:0]}) * second_b_held;
    second_high <= $signed(second_a_held[27:14]) * second_b_held;
    offset <= (56'(addend_held) <<< 16) + rounding;
    amount_partial <= amount_held;
  end

  // sum; the result is shifted from 9 bits below the sum, so that an amount under 9 is a
  // left shift
  logic [5:0] amount_sum;

  always_ff @(posedge clk) begin
    sum <= 56'(first_low) + (56'(first_high) <<< 14)
         + 56'(second_low) + (56'(second_high) <<< 14) + offset;
    amount_sum <= amount_partial;
  end

  assign result = 28'($signed({sum, 9'b0}) >>> amount_sum);

  // forwarded results take a short path, as no forwarded operation has the variable shift
  always_comb begin
    case (amount_sum)
      6'd19: early = 28'(sum >>> 10);
      6'd20: early = 28'(sum >>> 11);
      6'd23: early = 28'(sum >>> 14);
      6'd25: early = 28'(sum >>> 16);
      6'd26: early = 28'(sum >>> 17);
      6'd35: early = 28'(sum >>> 26);
      default: early = sum[27:0];
    endcase
  end

endmodule
