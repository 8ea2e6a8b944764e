module refit_adder #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    running,
  input  logic                    issue,
  input  logic [47:0]             operand_a,
  input  logic [47:0]             operand_c,
  input  logic [3:0]              left,
  input  logic [3:0]              shift,
  input  logic                    negate,
  input  logic [1:0]              saturation,
  input  logic [ADDRESS_BITS-1:0] destination,
  output logic                    busy,
  output logic                    write_next,
  output logic [ADDRESS_BITS-1:0] address_next,
  output logic [47:0]             result
);

  logic [2:0]              valid;
  logic [ADDRESS_BITS-1:0] destination_stage [2];
  logic                    gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[1:0], issue};
  end

  assign busy = |valid;

  sawyer_clock_gate u_gate (
    .clk          (clk),
    .enable       (running | busy),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (gclk)
  );

  always_ff @(posedge gclk) begin
    destination_stage[0] <= destination;
    destination_stage[1] <= destination_stage[0];
  end

  assign write_next = valid[1];
  assign address_next = destination_stage[1];

  // operands
  logic signed [47:0] a0;
  logic signed [47:0] c0;
  logic [3:0]         left0;
  logic [3:0]         shift0;
  logic               negate0;
  logic [1:0]         saturation0;

  always_ff @(posedge gclk) begin
    a0 <= operand_a;
    c0 <= operand_c;
    left0 <= left;
    shift0 <= shift;
    negate0 <= negate;
    saturation0 <= saturation;
  end

  // scale by a power of two (at most 2^9) and round half up towards the sign taken below,
  // rs(-v, n) = -((v + 2^(n-1) - 1) >> n), so that the negation moves into the final add
  logic signed [57:0] scaled;
  logic [57:0]        half;
  logic signed [57:0] magnitude1;
  logic signed [47:0] addend1;
  logic               negate1;
  logic [1:0]         saturation1;

  always_comb begin
    scaled = 58'(a0) <<< left0;
    half = (shift0 == 4'd0) ? 58'd0 : (58'd1 << (shift0 - 4'd1));
    if (negate0 && shift0 != 4'd0)
      half = half - 58'd1;
  end

  always_ff @(posedge gclk) begin
    magnitude1 <= (scaled + $signed(half)) >>> shift0;
    addend1 <= c0;
    negate1 <= negate0;
    saturation1 <= saturation0;
  end

  // sign, add and saturate
  logic signed [58:0] sum;
  logic signed [58:0] high;

  always_comb begin
    sum = 59'(addend1) + (negate1 ? ~59'(magnitude1) : 59'(magnitude1)) + 59'(negate1);
    case (saturation1)
      2'd1:    high = 59'sd524287;
      2'd2:    high = 59'sd131071;
      2'd3:    high = 59'sd2147483647;
      default: high = 59'sd140737488355327;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (sum > high)
      result <= 48'(high);
    else if (sum < -high - 59'sd1)
      result <= 48'(-high - 59'sd1);
    else
      result <= 48'(sum);
  end

endmodule
