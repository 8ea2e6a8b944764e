module refit_divider #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    running,
  input  logic                    start,
  input  logic [47:0]             dividend,
  input  logic [47:0]             divisor,
  input  logic [ADDRESS_BITS-1:0] destination,
  output logic                    busy,
  output logic                    write_next,
  output logic [ADDRESS_BITS-1:0] address_next,
  output logic [23:0]             quotient
);

  localparam logic [23:0] LIMIT = 24'h7FFFFF;

  typedef enum logic [1:0] {IDLE, SETUP, DIVIDE, RESULT} state_t;

  state_t      state;
  logic [3:0]  count;
  logic        gclk;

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
          count <= 4'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          count <= count + 4'd1;
          if (count == 4'd11)
            state <= RESULT;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);

  // the quotient is complete after the last DIVIDE cycle and is written at the end of RESULT
  assign write_next = (state == DIVIDE) && (count == 4'd11);

  sawyer_clock_gate u_gate (
    .clk          (clk),
    .enable       (running | busy),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (gclk)
  );

  // radix 4: two quotient bits a cycle from 4r - d, 4r - 2d and 4r - 3d
  logic [47:0] denominator;
  logic [49:0] triple;
  logic [47:0] remainder;
  logic [23:0] bits;
  logic        negative;
  logic        saturate;
  logic        zero;
  logic [47:0] magnitude;
  logic [49:0] shifted;
  logic [50:0] minus_one;
  logic [50:0] minus_two;
  logic [50:0] minus_three;

  assign magnitude = remainder[47] ? -remainder : remainder;
  assign shifted = {remainder, 2'b00};
  assign minus_one = {1'b0, shifted} - {3'b000, denominator};
  assign minus_two = {1'b0, shifted} - {2'b00, denominator, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, triple};

  always_ff @(posedge gclk) begin
    case (state)
      IDLE: begin
        remainder <= dividend;
        denominator <= divisor;
        address_next <= destination;
      end
      SETUP: begin
        negative <= remainder[47];
        zero <= denominator[47] | (denominator == 48'd0);
        saturate <= ({1'b0, magnitude} >= {1'b0, denominator});
        remainder <= magnitude;
        triple <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
        bits <= '0;
      end
      DIVIDE: begin
        if (minus_three[50:48] == 3'b000) begin
          remainder <= minus_three[47:0];
          bits <= {bits[21:0], 2'd3};
        end else if (minus_two[50:48] == 3'b000) begin
          remainder <= minus_two[47:0];
          bits <= {bits[21:0], 2'd2};
        end else if (minus_one[50:48] == 3'b000) begin
          remainder <= minus_one[47:0];
          bits <= {bits[21:0], 2'd1};
        end else begin
          remainder <= shifted[47:0];
          bits <= {bits[21:0], 2'd0};
        end
      end
      default: ;
    endcase
  end

  // result, written to its register at the end of RESULT
  logic [23:0] clipped;

  always_comb begin
    if (zero)
      clipped = '0;
    else if (saturate || bits[23])
      clipped = LIMIT;
    else
      clipped = bits;
    quotient = negative ? -clipped : clipped;
  end

endmodule
