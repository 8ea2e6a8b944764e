module refit_mac #(
  parameter int A_WIDTH = 48,
  parameter int SUM_WIDTH = 82,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    running,
  input  logic                    issue,
  input  logic                    shift_op,
  input  logic                    exponent_op,
  input  logic [A_WIDTH-1:0]      operand_a,
  input  logic [47:0]             operand_b,
  input  logic [47:0]             operand_c,
  input  logic [5:0]              offset,
  input  logic [5:0]              shift,
  input  logic                    negate,
  input  logic [1:0]              saturation,
  input  logic [ADDRESS_BITS-1:0] destination,
  output logic                    busy,
  output logic                    write_next,
  output logic [ADDRESS_BITS-1:0] address_next,
  output logic [47:0]             result,
  input  logic                    shared,
  input  logic                    shared_enable,
  input  logic [27:0]             shared_a,
  input  logic [25:0]             shared_b,
  output logic [155:0]            shared_partial
);

  localparam int SLICE = 12;
  localparam int SLICES = (A_WIDTH + SLICE - 2) / SLICE;
  localparam int TOP = A_WIDTH - SLICE * (SLICES - 1);

  logic [3:0]              valid;
  logic [ADDRESS_BITS-1:0] destination_stage [3];
  logic                    gclk;

  // stage valids on the free clock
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

  // the register enables are taken one stage ahead of the write
  assign write_next = valid[2];
  assign address_next = destination_stage[2];

  // operands: b saturated to 24 bits, then negated, so that the sign is part of the product
  logic signed [23:0] operand_b_saturated;
  logic signed [25:0] operand_b_signed;

  always_comb begin
    if (shift_op)
      operand_b_saturated = 24'sd4194304;
    else if ($signed(operand_b) > 48'sd8388607)
      operand_b_saturated = 24'sd8388607;
    else if ($signed(operand_b) < -48'sd8388608)
      operand_b_saturated = -24'sd8388608;
    else
      operand_b_saturated = 24'(operand_b);
    operand_b_signed = negate ? -26'(operand_b_saturated) : 26'(operand_b_saturated);
  end

  logic signed [A_WIDTH-1:0] a0;
  logic signed [25:0]        b0;
  logic signed [47:0]        c0;
  logic [5:0]                offset0;
  logic [5:0]                shift0;
  logic [1:0]                saturation0;
  logic                      shift_op0;
  logic                      exponent_op0;

  always_ff @(posedge gclk) begin
    a0 <= shared ? A_WIDTH'($signed(shared_a)) : operand_a;
    b0 <= shared ? shared_b : operand_b_signed;
    c0 <= operand_c;
    offset0 <= offset;
    shift0 <= shift;
    saturation0 <= saturation;
    shift_op0 <= shift_op;
    exponent_op0 <= exponent_op;
  end

  // partial products of slices of a; the addend enters above the rounding bit,
  // rs(p, n) + c = (p + 2^(n-1) + c 2^n) >> n
  logic signed [38:0]          partial [SLICES];
  logic signed [SUM_WIDTH-1:0] addend1;
  logic [5:0]                  shift1;
  logic [1:0]                  saturation1;
  logic                        exponent_op1;
  logic [5:0]                  exponent1;
  logic signed [49:0]          amount;
  logic [5:0]                  clamped;
  logic [5:0]                  shift_next;
  logic [SUM_WIDTH-1:0]        half;
  logic [A_WIDTH-1:0]          magnitude;
  logic [5:0]                  bit_length;

  always_comb begin
    amount = 50'(c0) + 50'(offset0) + 50'sd22;
    if (amount < 0)
      clamped = 6'd0;
    else if (amount > 63)
      clamped = 6'd63;
    else
      clamped = amount[5:0];
    shift_next = shift_op0 ? clamped : shift0;
    half = (shift_next == 6'd0) ? '0 : (SUM_WIDTH'(1) << (shift_next - 6'd1));
    magnitude = a0[A_WIDTH-1] ? A_WIDTH'(-a0) : A_WIDTH'(a0);
    bit_length = 6'd0;
    for (int index = 0; index < A_WIDTH; index++) begin
      if (magnitude[index])
        bit_length = 6'(index + 1);
    end
  end

  for (genvar index = 0; index < SLICES; index++) begin : g_slice
    if (index == SLICES - 1) begin : g_top
      logic signed [TOP-1:0] slice;

      assign slice = a0[A_WIDTH-1:SLICE*index];

      always_ff @(posedge gclk) begin
        partial[index] <= 39'(slice * b0);
      end
    end else begin : g_low
      logic signed [SLICE:0] slice;

      assign slice = {1'b0, a0[SLICE*index+SLICE-1:SLICE*index]};

      always_ff @(posedge gclk) begin
        partial[index] <= 39'(slice * b0);
      end
    end
  end

  // the solver's products while it holds the unit
  always_comb begin
    shared_partial = '0;
    for (int index = 0; index < SLICES; index++)
      shared_partial[39*index +: 39] = partial[index];
  end

  always_ff @(posedge gclk) begin
    addend1 <= (shift_op0 ? '0 : (SUM_WIDTH'(c0) <<< shift0)) | $signed(half);
    shift1 <= shift_next;
    saturation1 <= saturation0;
    exponent_op1 <= exponent_op0;
    exponent1 <= bit_length;
  end

  // full sum
  logic signed [SUM_WIDTH-1:0] sum2;
  logic signed [SUM_WIDTH-1:0] total;
  logic [5:0]                  shift2;
  logic [1:0]                  saturation2;
  logic                        exponent_op2;
  logic [5:0]                  exponent2;

  always_comb begin
    total = addend1;
    for (int index = 0; index < SLICES; index++)
      total = total + (SUM_WIDTH'(partial[index]) <<< (SLICE * index));
  end

  always_ff @(posedge gclk) begin
    sum2 <= total;
    shift2 <= shift1;
    saturation2 <= saturation1;
    exponent_op2 <= exponent_op1;
    exponent2 <= exponent1;
  end

  // shift and saturate
  logic signed [SUM_WIDTH-1:0] shifted;
  logic signed [SUM_WIDTH-1:0] high;

  always_comb begin
    shifted = sum2 >>> shift2;
    case (saturation2)
      2'd1:    high = SUM_WIDTH'(20'sh7ffff);
      2'd2:    high = SUM_WIDTH'(18'sh1ffff);
      2'd3:    high = SUM_WIDTH'(32'sh7fffffff);
      default: high = SUM_WIDTH'(48'sh7fffffffffff);
    endcase
  end

  always_ff @(posedge gclk) begin
    if (exponent_op2)
      result <= 48'(exponent2);
    else if (shifted > high)
      result <= 48'(high);
    else if (shifted < -high - 1)
      result <= 48'(-high - 1);
    else
      result <= 48'(shifted);
  end

endmodule
