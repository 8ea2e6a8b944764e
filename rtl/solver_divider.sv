module solver_divider (
  input  logic        clk,
  input  logic        start,
  input  logic [37:0] divisor,
  output logic [22:0] quotient
);

  // floor(2^56 / divisor) for divisor in [2^34, 2^38), two quotient bits a cycle
  logic [38:0] remainder;
  logic [37:0] divisor_held;
  logic [23:0] bits;
  logic [3:0]  steps;
  logic [39:0] first_shifted;
  logic [39:0] first_difference;
  logic        first_bit;
  logic [38:0] first_remainder;
  logic [39:0] second_shifted;
  logic [39:0] second_difference;
  logic        second_bit;
  logic [38:0] second_remainder;

  always_comb begin
    first_shifted = {remainder, 1'b0};
    first_difference = first_shifted - {2'b0, divisor_held};
    first_bit = !first_difference[39];
    first_remainder = first_bit ? first_difference[38:0] : first_shifted[38:0];
    second_shifted = {first_remainder, 1'b0};
    second_difference = second_shifted - {2'b0, divisor_held};
    second_bit = !second_difference[39];
    second_remainder = second_bit ? second_difference[38:0] : second_shifted[38:0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 39'd1 << 32;
      divisor_held <= divisor;
      steps <= 4'd12;
    end else if (steps != 4'd0) begin
      remainder <= second_remainder;
      bits <= {bits[21:0], first_bit, second_bit};
      steps <= steps - 4'd1;
    end
  end

  assign quotient = bits[22:0];

endmodule
