module solver_product (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cancel,
  input  logic               issue,
  input  logic signed [27:0] first_a,
  input  logic signed [24:0] first_b,
  input  logic               first_negate,
  input  logic signed [27:0] second_a,
  input  logic signed [24:0] second_b,
  input  logic               second_negate,
  input  logic signed [55:0] addend,
  input  logic [2:0]         shift,
  input  logic [5:0]         target,
  output logic               result_valid,
  output logic [5:0]         result_target,
  output logic signed [55:0] result
);

  // operand stage
  logic signed [27:0] first_a_held;
  logic signed [24:0] first_b_held;
  logic signed [27:0] second_a_held;
  logic signed [24:0] second_b_held;
  logic [1:0]         negate_held;
  logic signed [55:0] addend_held;
  logic [2:0]         shift_held;

  always_ff @(posedge clk) begin
    if (issue) begin
      first_a_held <= first_a;
      first_b_held <= first_b;
      second_a_held <= second_a;
      second_b_held <= second_b;
      negate_held <= {second_negate, first_negate};
      addend_held <= addend;
      shift_held <= shift;
    end
  end

  // partial products, split at bit 14 of the wide operand
  logic signed [39:0] first_low;
  logic signed [38:0] first_high;
  logic signed [39:0] second_low;
  logic signed [38:0] second_high;
  logic [1:0]         negate_partial;
  logic signed [55:0] addend_partial;
  logic [2:0]         shift_partial;

  always_ff @(posedge clk) begin
    first_low <= $signed({1'b0, first_a_held[13:0]}) * first_b_held;
    first_high <= $signed(first_a_held[27:14]) * first_b_held;
    second_low <= $signed({1'b0, second_a_held[13:0]}) * second_b_held;
    second_high <= $signed(second_a_held[27:14]) * second_b_held;
    negate_partial <= negate_held;
    addend_partial <= addend_held;
    shift_partial <= shift_held;
  end

  // sum with the rounding constant
  logic signed [55:0] first_product;
  logic signed [55:0] second_product;
  logic signed [55:0] rounding;
  logic signed [55:0] sum;
  logic [2:0]         shift_sum;

  always_comb begin
    first_product = 56'(first_low) + (56'(first_high) <<< 14);
    second_product = 56'(second_low) + (56'(second_high) <<< 14);
    case (shift_partial)
      3'd1: rounding = 56'sd1 <<< 9;
      3'd2: rounding = 56'sd1 <<< 10;
      3'd3: rounding = 56'sd1 <<< 13;
      3'd4: rounding = 56'sd1 <<< 14;
      3'd5: rounding = 56'sd1 <<< 15;
      3'd6: rounding = 56'sd1 <<< 16;
      3'd7: rounding = 56'sd1 <<< 25;
      default: rounding = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    sum <= (negate_partial[0] ? -first_product : first_product)
         + (negate_partial[1] ? -second_product : second_product)
         + addend_partial + rounding;
    shift_sum <= shift_partial;
  end

  always_comb begin
    case (shift_sum)
      3'd1: result = sum >>> 10;
      3'd2: result = sum >>> 11;
      3'd3: result = sum >>> 14;
      3'd4: result = sum >>> 15;
      3'd5: result = sum >>> 16;
      3'd6: result = sum >>> 17;
      3'd7: result = sum >>> 26;
      default: result = sum;
    endcase
  end

  // target of each operation in flight
  logic [2:0] valid_stages;
  logic [5:0] target_operand;
  logic [5:0] target_partial;
  logic [5:0] target_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      valid_stages <= '0;
    end else begin
      valid_stages <= {valid_stages[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    target_operand <= target;
    target_partial <= target_operand;
    target_sum <= target_partial;
  end

  assign result_valid = valid_stages[2];
  assign result_target = target_sum;

endmodule
