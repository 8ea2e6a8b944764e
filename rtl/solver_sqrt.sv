module solver_sqrt (
  input  logic        clk,
  input  logic        start,
  input  logic [39:0] radicand,
  output logic [19:0] root
);

  // floor(sqrt(radicand)), two result bits a cycle
  logic [39:0] pending;
  logic [23:0] remainder;
  logic [19:0] result;
  logic [3:0]  steps;
  logic [23:0] first_shifted;
  logic [23:0] first_difference;
  logic        first_bit;
  logic [23:0] first_remainder;
  logic [19:0] first_result;
  logic [23:0] second_shifted;
  logic [23:0] second_difference;
  logic        second_bit;
  logic [23:0] second_remainder;
  logic [19:0] second_result;

  always_comb begin
    first_shifted = {remainder[21:0], pending[39:38]};
    first_difference = first_shifted - {2'b0, result, 2'b01};
    first_bit = !first_difference[23];
    first_remainder = first_bit ? first_difference : first_shifted;
    first_result = {result[18:0], first_bit};
    second_shifted = {first_remainder[21:0], pending[37:36]};
    second_difference = second_shifted - {2'b0, first_result, 2'b01};
    second_bit = !second_difference[23];
    second_remainder = second_bit ? second_difference : second_shifted;
    second_result = {first_result[18:0], second_bit};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending <= radicand;
      remainder <= '0;
      result <= '0;
      steps <= 4'd10;
    end else if (steps != 4'd0) begin
      pending <= {pending[35:0], 4'b0};
      remainder <= second_remainder;
      result <= second_result;
      steps <= steps - 4'd1;
    end
  end

  assign root = result;

endmodule
