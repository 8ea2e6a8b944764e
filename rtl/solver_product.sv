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
  output logic [27:0]        shared_first_a,
  output logic [25:0]        shared_first_b,
  output logic [27:0]        shared_second_a,
  output logic [25:0]        shared_second_b,
  input  logic [155:0]       first_partial,
  input  logic [155:0]       second_partial,
  output logic signed [55:0] sum,
  output logic signed [27:0] result
);

  logic signed [27:0] early;

  // operands for the refit's terms multiply-add (first product) and wide multiply-add
  // (second product), which hold them in their operand stage; negation on the narrow
  // operand, and a forwarded operand is the result as it leaves (first_a, first_b, second_a,
  // second_b in forward[0] to forward[3])
  assign shared_first_a = forward[0] ? early : first_a;
  assign shared_first_b = forward[1] ? 26'($signed(early[24:0])) : (first_negate ? -26'(first_b) : 26'(first_b));
  assign shared_second_a = forward[2] ? early : second_a;
  assign shared_second_b = forward[3] ? 26'($signed(early[24:0])) : (second_negate ? -26'(second_b) : 26'(second_b));

  logic signed [27:0] addend_held;
  logic [5:0]         amount_held;

  always_ff @(posedge clk) begin
    addend_held <= addend;
    amount_held <= amount;
  end

  // the addend with the rounding bit, beside the units' partial products
  logic signed [55:0] rounding;
  logic signed [55:0] offset;
  logic [5:0]         amount_partial;

  always_comb begin
    rounding = '0;
    if (amount_held >= 6'd10) rounding[amount_held - 6'd10] = 1'b1;
  end

  always_ff @(posedge clk) begin
    offset <= (56'(addend_held) <<< 16) + rounding;
    amount_partial <= amount_held;
  end

  // sum of the units' partial products, slices of a at 12 bits: three of the terms
  // multiply-add and four of the wide one; the result is shifted from 9 bits below the
  // sum, so that an amount under 9 is a left shift
  logic signed [55:0] total;
  logic [5:0]         amount_sum;

  always_comb begin
    total = offset;
    for (int index = 0; index < 3; index++)
      total = total + (56'($signed(first_partial[39*index +: 39])) <<< (12 * index));
    for (int index = 0; index < 4; index++)
      total = total + (56'($signed(second_partial[39*index +: 39])) <<< (12 * index));
  end

  always_ff @(posedge clk) begin
    sum <= total;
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
