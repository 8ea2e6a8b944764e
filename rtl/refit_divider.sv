module refit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [47:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [47:0] quotient
);

  localparam logic [23:0] LIMIT = 24'h7FFFFF;

  typedef enum logic [1:0] {IDLE, SETUP, DIVIDE, RESULT} state_t;

  state_t      state;
  logic [4:0]  count;
  logic        gclk;
  logic [48:0] remainder;
  logic [47:0] denominator;
  logic [47:0] numerator;
  logic [23:0] bits;
  logic        negative;
  logic        saturate;
  logic        zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= SETUP;
        SETUP: begin
          count <= 5'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          count <= count + 5'd1;
          if (count == 5'd23)
            state <= RESULT;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign done = (state == RESULT);

  sawyer_clock_gate u_gate (
    .clk          (clk),
    .enable       (start | busy),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (gclk)
  );

  logic [47:0] magnitude;
  logic [48:0] doubled;
  logic [48:0] difference;

  assign magnitude = numerator[47] ? -numerator : numerator;
  assign doubled = {remainder[47:0], 1'b0};
  assign difference = doubled - {1'b0, denominator};

  always_ff @(posedge gclk) begin
    case (state)
      IDLE: begin
        numerator <= dividend;
        denominator <= divisor;
      end
      SETUP: begin
        negative <= numerator[47];
        zero <= denominator[47] | (denominator == 48'd0);
        saturate <= ({1'b0, magnitude} >= {1'b0, denominator});
        remainder <= {1'b0, magnitude};
        bits <= '0;
      end
      DIVIDE: begin
        if (!difference[48]) begin
          remainder <= difference;
          bits <= {bits[22:0], 1'b1};
        end else begin
          remainder <= doubled;
          bits <= {bits[22:0], 1'b0};
        end
      end
      default: ;
    endcase
  end

  logic [23:0] clipped;

  always_comb begin
    if (zero)
      clipped = '0;
    else if (saturate || bits[23])
      clipped = LIMIT;
    else
      clipped = bits;
    quotient = negative ? -48'(clipped) : 48'(clipped);
  end

endmodule
