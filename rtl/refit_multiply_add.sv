module refit_multiply_add #(
  parameter int          A_WIDTH = 32,
  parameter int          B_WIDTH = 32,
  parameter int          C_WIDTH = 32,
  parameter int          RESULT_WIDTH = 37,
  parameter logic [31:0] SHIFTS = 32'd1,
  parameter int          ADDRESS_BITS = 4,
  parameter bit          SHARED = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    running,
  input  logic                    issue,
  input  logic [A_WIDTH-1:0]      operand_a,
  input  logic [B_WIDTH-1:0]      operand_b,
  input  logic [C_WIDTH-1:0]      operand_c,
  input  logic [4:0]              shift,
  input  logic                    negate,
  input  logic                    saturate,
  input  logic [ADDRESS_BITS-1:0] destination,
  output logic                    busy,
  output logic                    write_next,
  output logic [ADDRESS_BITS-1:0] address_next,
  output logic [RESULT_WIDTH-1:0] result,
  input  logic                    shared,
  input  logic                    shared_enable,
  input  logic [27:0]             shared_a,
  input  logic [25:0]             shared_b,
  output logic [155:0]            shared_partial
);

  localparam int B_SATURATED = (B_WIDTH > 24) ? 24 : B_WIDTH;
  localparam int B_SIGNED = SHARED ? 26 : B_SATURATED + 1;
  localparam int SLICE = 12;
  localparam int SLICES = (A_WIDTH + SLICE - 2) / SLICE;
  localparam int TOP = A_WIDTH - SLICE * (SLICES - 1);
  localparam int PARTIAL = SLICE + 1 + B_SIGNED;
  localparam int LARGEST_SHIFT = $clog2(SHIFTS + 32'd1) - 1;
  localparam int PRODUCT = A_WIDTH + B_SIGNED;
  localparam int ADDEND = C_WIDTH + LARGEST_SHIFT;
  localparam int SUM_WIDTH = ((PRODUCT > ADDEND) ? PRODUCT : ADDEND) + 1;

  logic [3:0]              valid;
  logic [ADDRESS_BITS-1:0] destination_stage [3];
  logic                    gclk;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[2:0], issue};
  end

  assign busy = |valid;

  sawyer_clock_gate u_gate (
    .clk          (clk),
    .enable       (running | busy | (shared & shared_enable)),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (gclk)
  );

  always_ff @(posedge gclk) begin
    destination_stage[0] <= destination;
    destination_stage[1] <= destination_stage[0];
    destination_stage[2] <= destination_stage[1];
  end

  assign write_next = valid[2];
  assign address_next = destination_stage[2];

  // operands, b saturated to 24 bits and then negated
  logic signed [B_SATURATED-1:0] operand_b_saturated;
  logic signed [B_SIGNED-1:0]    operand_b_signed;

  if (B_WIDTH > 24) begin : g_saturate
    always_comb begin
      if ($signed(operand_b) > $signed(B_WIDTH'(24'sh7fffff)))
        operand_b_saturated = 24'sh7fffff;
      else if ($signed(operand_b) < $signed(B_WIDTH'(24'sh800000)))
        operand_b_saturated = 24'sh800000;
      else
        operand_b_saturated = 24'(operand_b);
    end
  end else begin : g_narrow
    assign operand_b_saturated = operand_b;
  end

  assign operand_b_signed = negate ? -B_SIGNED'(operand_b_saturated) : B_SIGNED'(operand_b_saturated);

  // the solver's products while it holds the unit, with b already negated
  logic [A_WIDTH-1:0]  operand_a_taken;
  logic [B_SIGNED-1:0] operand_b_taken;

  if (SHARED) begin : g_shared
    assign operand_a_taken = shared ? A_WIDTH'($signed(shared_a)) : operand_a;
    assign operand_b_taken = shared ? B_SIGNED'($signed(shared_b)) : operand_b_signed;
  end else begin : g_own
    assign operand_a_taken = operand_a;
    assign operand_b_taken = operand_b_signed;
  end

  logic signed [A_WIDTH-1:0]  a0;
  logic signed [B_SIGNED-1:0] b0;
  logic signed [C_WIDTH-1:0]  c0;
  logic [4:0]                 shift0;
  logic                       saturate0;

  always_ff @(posedge gclk) begin
    a0 <= operand_a_taken;
    b0 <= operand_b_taken;
    c0 <= operand_c;
    shift0 <= shift;
    saturate0 <= saturate;
  end

  // partial products of slices of a, and the addend above the rounding bit,
  // rs(p, n) + c = (p + 2^(n-1) + c 2^n) >> n
  logic signed [PARTIAL-1:0]   partial [SLICES];
  logic signed [SUM_WIDTH-1:0] addend;
  logic signed [SUM_WIDTH-1:0] addend1;
  logic [4:0]                  shift1;
  logic                        saturate1;

  always_comb begin
    addend = SUM_WIDTH'(c0);
    for (int amount = 1; amount < 32; amount++) begin
      if (SHIFTS[amount] && shift0 == 5'(amount))
        addend = (SUM_WIDTH'(c0) <<< amount) | (SUM_WIDTH'(1) << (amount - 1));
    end
  end

  for (genvar index = 0; index < SLICES; index++) begin : g_slice
    if (index == SLICES - 1) begin : g_top
      logic signed [TOP-1:0] slice;

      assign slice = a0[A_WIDTH-1:SLICE*index];

      always_ff @(posedge gclk) begin
        partial[index] <= PARTIAL'(slice * b0);
      end
    end else begin : g_low
      logic signed [SLICE:0] slice;

      assign slice = {1'b0, a0[SLICE*index+SLICE-1:SLICE*index]};

      always_ff @(posedge gclk) begin
        partial[index] <= PARTIAL'(slice * b0);
      end
    end
  end

  always_comb begin
    shared_partial = '0;
    for (int index = 0; index < SLICES; index++)
      shared_partial[39*index +: 39] = 39'(partial[index]);
  end

  always_ff @(posedge gclk) begin
    addend1 <= addend;
    shift1 <= shift0;
    saturate1 <= saturate0;
  end

  // full sum
  logic signed [SUM_WIDTH-1:0] total;
  logic signed [SUM_WIDTH-1:0] sum2;
  logic [4:0]                  shift2;
  logic                        saturate2;

  always_comb begin
    total = addend1;
    for (int index = 0; index < SLICES; index++)
      total = total + (SUM_WIDTH'(partial[index]) <<< (SLICE * index));
  end

  always_ff @(posedge gclk) begin
    sum2 <= total;
    shift2 <= shift1;
    saturate2 <= saturate1;
  end

  // shift and saturate to 32 bits
  logic signed [SUM_WIDTH-1:0] shifted;

  always_comb begin
    shifted = sum2;
    for (int amount = 1; amount < 32; amount++) begin
      if (SHIFTS[amount] && shift2 == 5'(amount))
        shifted = sum2 >>> amount;
    end
  end

  always_ff @(posedge gclk) begin
    if (saturate2 && shifted > SUM_WIDTH'(32'sh7fffffff))
      result <= RESULT_WIDTH'(32'sh7fffffff);
    else if (saturate2 && shifted < SUM_WIDTH'(32'sh80000000))
      result <= RESULT_WIDTH'(32'sh80000000);
    else
      result <= RESULT_WIDTH'(shifted);
  end

endmodule
