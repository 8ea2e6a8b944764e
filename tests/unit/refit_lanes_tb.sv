module refit_lanes_tb;

  import refit_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  issue = '0;
  logic        shift_op = 1'b0;
  logic        exponent_op = 1'b0;
  logic [47:0] operand_a = '0;
  logic [47:0] operand_b = '0;
  logic [47:0] operand_c = '0;
  logic [5:0]  offset = '0;
  logic [5:0]  shift = '0;
  logic        negate = 1'b0;
  logic [1:0]  saturation = '0;
  logic [3:0]  left = '0;
  logic [2:0]  busy;
  logic [2:0]  write_next;
  logic [6:0]  address_next [3];
  logic [47:0] result [3];

  always #0.5 clk = ~clk;

  refit_mac #(
    .A_WIDTH      (M0_WIDTH),
    .SUM_WIDTH    (M0_SUM_WIDTH)
  ) u_multiplier_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .running      (1'b1),
    .issue        (issue[0]),
    .shift_op     (shift_op),
    .exponent_op  (exponent_op),
    .operand_a    (operand_a[M0_WIDTH-1:0]),
    .operand_b    (operand_b),
    .operand_c    (operand_c),
    .offset       (offset),
    .shift        (shift),
    .negate       (negate),
    .saturation   (saturation),
    .destination  (7'd0),
    .busy         (busy[0]),
    .write_next   (write_next[0]),
    .address_next (address_next[0]),
    .result       (result[0])
  );

  refit_mac #(
    .A_WIDTH      (M1_WIDTH),
    .SUM_WIDTH    (M1_SUM_WIDTH)
  ) u_multiplier_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .running      (1'b1),
    .issue        (issue[1]),
    .shift_op     (1'b0),
    .exponent_op  (1'b0),
    .operand_a    (operand_a[M1_WIDTH-1:0]),
    .operand_b    (operand_b),
    .operand_c    (operand_c),
    .offset       (6'd0),
    .shift        (shift),
    .negate       (negate),
    .saturation   (saturation),
    .destination  (7'd1),
    .busy         (busy[1]),
    .write_next   (write_next[1]),
    .address_next (address_next[1]),
    .result       (result[1])
  );

  refit_adder u_adder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .running      (1'b1),
    .issue        (issue[2]),
    .operand_a    (operand_a),
    .operand_c    (operand_c),
    .left         (left),
    .shift        (shift[3:0]),
    .negate       (negate),
    .saturation   (saturation),
    .destination  (7'd2),
    .busy         (busy[2]),
    .write_next   (write_next[2]),
    .address_next (address_next[2]),
    .result       (result[2])
  );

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
  int          case_left;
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
      void'($fscanf(file, "%d %d %h %h %h %d %d %d %d %d %h\n", unit, kind, a, b, c, case_shift, case_offset,
                    case_negate, case_saturation, case_left, expected));

      // one operation, then its result the cycle after its write enable
      issue <= 3'(1 << unit);
      shift_op <= (kind == 1);
      exponent_op <= (kind == 2);
      operand_a <= a;
      operand_b <= b;
      operand_c <= c;
      offset <= 6'(case_offset);
      shift <= 6'(case_shift);
      negate <= 1'(case_negate);
      saturation <= 2'(case_saturation);
      left <= 4'(case_left);
      @(negedge clk);
      issue <= '0;
      while (!write_next[unit])
        @(negedge clk);
      @(negedge clk);
      if (result[unit] == expected && address_next[unit] == 7'(unit)) begin
        passed++;
      end else begin
        failed++;
        $error("operation %0d unit %0d kind %0d: a %h b %h c %h shift %0d negate %0d left %0d: %h, expected %h",
               index, unit, kind, a, b, c, case_shift, case_negate, case_left, result[unit], expected);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
