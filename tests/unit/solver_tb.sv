`timescale 1ns/1ps

module solver_tb;

  localparam int MAX_PAIRS = 4096;
  localparam int FLUSH_PAIR = 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         pair_valid = 1'b0;
  logic         pair_ready;
  logic [127:0] pair_first = '0;
  logic [127:0] pair_second = '0;
  logic         pair_screened = 1'b0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic         result_hypothesis;
  logic         result_last;
  logic [95:0]  result_pose;

  always #0.5 clk = !clk;

  // the refit's terms and wide multiply-adds, idle but for the solver's products
  logic         product_shared;
  logic         product_enable;
  logic [27:0]  product_first_a;
  logic [25:0]  product_first_b;
  logic [27:0]  product_second_a;
  logic [25:0]  product_second_b;
  logic [155:0] product_first_partial;
  logic [155:0] product_second_partial;

  solver u_solver (
    .clk,
    .rst_n,
    .scan_en           (1'b0),
    .flush,
    .pair_valid,
    .pair_ready,
    .pair_first,
    .pair_second,
    .pair_screened,
    .result_valid,
    .result_ready,
    .result_hypothesis,
    .result_last,
    .result_pose,
    .shared            (product_shared),
    .shared_enable     (product_enable),
    .shared_first_a    (product_first_a),
    .shared_first_b    (product_first_b),
    .shared_second_a   (product_second_a),
    .shared_second_b   (product_second_b),
    .first_partial     (product_first_partial),
    .second_partial    (product_second_partial)
  );

  // the refit's terms and wide multiply-adds, idle but for the solver's products
  refit_multiply_add #(
    .A_WIDTH      (32),
    .B_WIDTH      (32),
    .C_WIDTH      (32),
    .RESULT_WIDTH (37),
    .SHIFTS       ((32'd1 << 20) | (32'd1 << 15) | (32'd1 << 14) | (32'd1 << 10) | 32'd1),
    .ADDRESS_BITS (4),
    .SHARED       (1'b1)
  ) u_terms (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .running        (1'b0),
    .issue          (1'b0),
    .operand_a      (32'd0),
    .operand_b      (32'd0),
    .operand_c      (32'd0),
    .shift          (5'd0),
    .negate         (1'b0),
    .saturate       (1'b0),
    .destination    (4'd0),
    .busy           (),
    .write_next     (),
    .address_next   (),
    .result         (),
    .shared         (product_shared),
    .shared_enable  (product_enable),
    .shared_a       (product_first_a),
    .shared_b       (product_first_b),
    .shared_partial (product_first_partial)
  );

  refit_mac #(
    .A_WIDTH (48)
  ) u_wide (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .running        (1'b0),
    .issue          (1'b0),
    .shift_op       (1'b0),
    .exponent_op    (1'b0),
    .operand_a      (48'd0),
    .operand_b      (48'd0),
    .operand_c      (48'd0),
    .offset         (6'd0),
    .shift          (6'd0),
    .negate         (1'b0),
    .saturation     (2'd0),
    .destination    (7'd0),
    .busy           (),
    .write_next     (),
    .address_next   (),
    .result         (),
    .shared         (product_shared),
    .shared_enable  (product_enable),
    .shared_a       (product_second_a),
    .shared_b       (product_second_b),
    .shared_partial (product_second_partial)
  );

  logic [256:0] pairs [MAX_PAIRS];
  logic [3:0]   counts [MAX_PAIRS];
  logic [97:0]  expected [2 * MAX_PAIRS];
  logic [31:0]  sizes [2];
  int           pair_total;
  int           result_total;

  // results in order
  int  result_index = 0;
  int  mismatches = 0;
  int  skip_results = 0;
  bit  random_ready = 1'b1;

  always @(posedge clk) begin
    if (rst_n && result_valid && result_ready) begin
      if (skip_results > 0) begin
        $error("result after a flush: %h", result_pose);
        mismatches++;
      end else if (result_index >= result_total) begin
        $error("unexpected result %0d", result_index);
        mismatches++;
      end else begin
        if ({result_hypothesis, result_last, result_pose} !== expected[result_index]) begin
          $error("result %0d: got %b %b %h, expected %b %b %h", result_index,
                 result_hypothesis, result_last, result_pose, expected[result_index][97],
                 expected[result_index][96], expected[result_index][95:0]);
          mismatches++;
        end
        result_index++;
      end
    end
  end

  // results refused now and then for long enough to hold the next pair
  int stall_cycles = 0;
  int hold_cycles = 0;

  always @(negedge clk) begin
    if (stall_cycles > 0) stall_cycles--;
    else if (random_ready && $urandom_range(0, 299) == 0) stall_cycles = $urandom_range(20, 150);
    result_ready <= random_ready ? (stall_cycles == 0 && $urandom_range(0, 3) != 0) : 1'b1;
  end

  always @(posedge clk) begin
    if (u_solver.hold) hold_cycles++;
  end

  // initiation interval
  int  last_accept = -1;
  int  cycle = 0;
  int  worst_interval = 0;
  bit  measure = 1'b0;
  bit  last_screened = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (pair_valid && pair_ready) begin
      if (measure && last_accept >= 0 && !last_screened && cycle - last_accept > worst_interval)
        worst_interval = cycle - last_accept;
      last_accept = cycle;
      last_screened = pair_screened;
    end
  end

  // inputs change at the falling edge, away from the gated clock
  task automatic send(int index, bit gaps);
    if (gaps) repeat ($urandom_range(0, 2) == 0 ? $urandom_range(1, 80) : 0) @(negedge clk);
    pair_valid = 1'b1;
    {pair_screened, pair_first, pair_second} = pairs[index];
    #0.1;
    while (!pair_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    pair_valid = 1'b0;
  endtask

  // a pass that stops giving results must not hang
  initial begin
    #(2000 * MAX_PAIRS * 1ns);
    $fatal(1, "solver: time-out after %0d of %0d results", result_index, result_total);
  end

  initial begin
    $readmemh("build/unit/solver/pairs.hex", pairs);
    $readmemh("build/unit/solver/counts.hex", counts);
    $readmemh("build/unit/solver/expect.hex", expected);
    $readmemh("build/unit/solver/sizes.hex", sizes);
    pair_total = sizes[0];
    result_total = sizes[1];
    if (pair_total < 2 || pair_total > MAX_PAIRS) $fatal(1, "no vectors");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // a pair dropped by a flush, then every pair with back-pressure and gaps
    send(FLUSH_PAIR, 1'b0);
    repeat (30) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    for (int index = 0; index < pair_total; index++) send(index, 1'b1);
    wait (result_index == result_total);

    // back to back with the results always taken
    random_ready = 1'b0;
    result_index = 0;
    repeat (4) @(negedge clk);
    last_accept = -1;
    measure = 1'b1;
    for (int index = 0; index < pair_total; index++) send(index, 1'b0);
    fork
      wait (result_index == result_total);
      repeat (200) @(posedge clk);
    join_any
    repeat (100) @(posedge clk);

    if (result_index != result_total) $error("%0d of %0d results seen", result_index, result_total);
    if (worst_interval > 64) $error("initiation interval %0d cycles", worst_interval);
    if (hold_cycles == 0) $error("no pair was held for its results");
    $display("solver: %0d pairs twice, %0d results a pass, %0d mismatches, worst initiation interval %0d cycles, %0d cycles held",
             pair_total, result_total, mismatches, worst_interval, hold_cycles);
    if (mismatches == 0 && result_index == result_total && worst_interval <= 64 && worst_interval > 0
        && hold_cycles > 0)
      $display("solver: 1 passed, 0 failed");
    else
      $error("solver: 0 passed, 1 failed");
    $finish;
  end

endmodule
