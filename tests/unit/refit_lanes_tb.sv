module refit_lanes_tb;

  localparam int WIDE = 0;
  localparam int POINT = 1;
  localparam int TERMS = 2;
  localparam int DIVIDER = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  issue = '0;
  logic        shift_op = 1'b0;
  logic        exponent_op = 1'b0;
  logic [47:0] operand_a = '0;
  logic [47:0] operand_b = '0;
  logic [47:0] operand_c = '0;
  logic [5:0]  offset = '0;
  logic [5:0]  shift = '0;
  logic        negate = 1'b0;
  logic [1:0]  saturation = '0;
  logic [3:0]  write_next;
  logic [6:0]  wide_address;
  logic [6:0]  divider_address;
  logic [2:0]  point_address;
  logic [3:0]  terms_address;
  logic [47:0] wide_result;
  logic [26:0] point_result;
  logic [36:0] terms_result;
  logic [23:0] quotient;
  logic [47:0] result;
  logic        address_good;
  logic        divider_busy;

  always #0.5 clk = ~clk;

  refit_mac #(
    .A_WIDTH      (48)
  ) u_wide (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .running      (1'b1),
    .issue        (issue[WIDE]),
    .shift_op     (shift_op),
    .exponent_op  (exponent_op),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .operand_c    (operand_c),
    .offset       (offset),
    .shift        (shift),
    .negate       (negate),
    .saturation   (saturation),
    .destination  (7'd5),
    .busy         (),
    .write_next   (write_next[WIDE]),
    .address_next (wide_address),
    .result       (wide_result),
    .shared         (1'b0),
    .shared_enable  (1'b0),
    .shared_a       (28'd0),
    .shared_b       (26'd0),
    .shared_partial ()
  );

  refit_multiply_add #(
    .A_WIDTH      (25),
    .B_WIDTH      (18),
    .C_WIDTH      (27),
    .RESULT_WIDTH (27),
    .SHIFTS       ((32'd1 << 14) | (32'd1 << 12) | 32'd1),
    .ADDRESS_BITS (3)
  ) u_point (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .running      (1'b1),
    .issue        (issue[POINT]),
    .operand_a    (operand_a[24:0]),
    .operand_b    (operand_b[17:0]),
    .operand_c    (operand_c[26:0]),
    .shift        (shift[4:0]),
    .negate       (negate),
    .saturate     (1'b0),
    .destination  (3'd5),
    .busy         (),
    .write_next   (write_next[POINT]),
    .address_next (point_address),
    .result       (point_result),
    .shared         (1'b0),
    .shared_enable  (1'b0),
    .shared_a       (28'd0),
    .shared_b       (26'd0),
    .shared_partial ()
  );

  refit_multiply_add #(
    .A_WIDTH      (32),
    .B_WIDTH      (32),
    .C_WIDTH      (32),
    .RESULT_WIDTH (37),
    .SHIFTS       ((32'd1 << 20) | (32'd1 << 15) | (32'd1 << 14) | (32'd1 << 10) | 32'd1),
    .ADDRESS_BITS (4),
    .SHARED       (1'b1)
  ) u_terms (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .running      (1'b1),
    .issue        (issue[TERMS]),
    .operand_a    (operand_a[31:0]),
    .operand_b    (operand_b[31:0]),
    .operand_c    (operand_c[31:0]),
    .shift        (shift[4:0]),
    .negate       (negate),
    .saturate     (saturation == 2'd3),
    .destination  (4'd5),
    .busy         (),
    .write_next   (write_next[TERMS]),
    .address_next (terms_address),
    .result       (terms_result),
    .shared         (1'b0),
    .shared_enable  (1'b0),
    .shared_a       (28'd0),
    .shared_b       (26'd0),
    .shared_partial ()
  );

  refit_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .running      (1'b1),
    .start        (issue[DIVIDER]),
    .dividend     (operand_a),
    .divisor      (operand_b),
    .destination  (7'd5),
    .busy         (divider_busy),
    .write_next   (write_next[DIVIDER]),
    .address_next (divider_address),
    .quotient     (quotient)
  );

  always_comb begin
    case (unit)
      POINT:   result = 48'($signed(point_result));
      TERMS:   result = 48'($signed(terms_result));
      DIVIDER: result = 48'($signed(quotient));
      default: result = wide_result;
    endcase
    case (unit)
      POINT:   address_good = point_address == 3'd5;
      TERMS:   address_good = terms_address == 4'd5;
      DIVIDER: address_good = divider_address == 7'd5;
      default: address_good = wide_address == 7'd5;
    endcase
  end

  int          file;
  int          count;
  int          unit;
  int          kind;
  logic [47:0] a;
  logic [47:0] b;
  logic [47:0] c;
  int          case_shift;
  int          case_offset;
  int          case_negate;
  int          case_saturation;
  logic [47:0] expected;
  int          passed = 0;
  int          failed = 0;

  initial begin
    file = $fopen("build/unit/refit_lanes/cases.txt", "r");
    if (file == 0) begin
      $error("cannot open build/unit/refit_lanes/cases.txt");
      $finish;
    end
    void'($fscanf(file, "%d\n", count));

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    for (int index = 0; index < count; index++) begin
      void'($fscanf(file, "%d %d %h %h %h %d %d %d %d %h\n", unit, kind, a, b, c, case_shift, case_offset,
                    case_negate, case_saturation, expected));

      // one operation, then its result the cycle after its write enable; the divider takes a start only when idle
      while (divider_busy)
        @(negedge clk);
      issue <= 4'(1 << unit);
      shift_op <= (kind == 1);
      exponent_op <= (kind == 2);
      operand_a <= a;
      operand_b <= b;
      operand_c <= c;
      offset <= 6'(case_offset);
      shift <= 6'(case_shift);
      negate <= 1'(case_negate);
      saturation <= 2'(case_saturation);
      @(negedge clk);
      issue <= '0;
      for (int wait_cycles = 0; !write_next[unit]; wait_cycles++) begin
        if (wait_cycles == 64) begin
          $error("operation %0d unit %0d kind %0d: no result after 64 cycles", index, unit, kind);
          $finish;
        end
        @(negedge clk);
      end
      @(negedge clk);
      if (result == expected && address_good) begin
        passed++;
      end else begin
        failed++;
        $error("operation %0d unit %0d kind %0d: a %h b %h c %h shift %0d offset %0d negate %0d: %h, expected %h",
               index, unit, kind, a, b, c, case_shift, case_offset, case_negate, result, expected);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
