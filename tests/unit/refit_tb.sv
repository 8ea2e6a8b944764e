module refit_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         collect_start = 1'b0;
  logic         inlier_valid = 1'b0;
  logic [127:0] inlier_data = '0;
  logic [9:0]   inlier_count;
  logic         truncated;
  logic         start = 1'b0;
  logic [2:0]   iterations = '0;
  logic [47:0]  axis = '0;
  logic [95:0]  pose_in = '0;
  logic         done;
  logic         refined;
  logic [95:0]  pose_out;

  always #0.5 clk = ~clk;

  refit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .collect_start (collect_start),
    .inlier_valid  (inlier_valid),
    .inlier_data   (inlier_data),
    .inlier_count  (inlier_count),
    .truncated     (truncated),
    .start         (start),
    .iterations    (iterations),
    .axis          (axis),
    .pose_in       (pose_in),
    .done          (done),
    .refined       (refined),
    .pose_out      (pose_out),
    .shared          (1'b0),
    .shared_enable   (1'b0),
    .shared_first_a  (28'd0),
    .shared_first_b  (26'd0),
    .shared_second_a (28'd0),
    .shared_second_b (26'd0),
    .first_partial   (),
    .second_partial  ()
  );

  // the units' operand registers are clocked only while the refit runs, so no unit may start
  // outside it, and the pipeline and SOLVE never use the shared units at the same time
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (dut.u_mac.issue && !dut.u_mac.running)
        $error("multiply-add issued outside a refit");
      if (dut.u_divider.start && !dut.u_divider.running)
        $error("divider started outside a refit");
      if (dut.u_point.u_multiply_add.issue && !dut.running)
        $error("point stage issued outside a refit");
      if (dut.u_terms.u_multiply_add.issue && !dut.running)
        $error("terms stage issued outside a refit");
      if ((dut.u_solve.mac_issue || dut.u_solve.div_start) && dut.looping)
        $error("SOLVE issued while the pipeline runs");
      if ((dut.accumulate_issue || dut.divide_start) && dut.solve_busy)
        $error("the pipeline issued while SOLVE runs");
      if (dut.u_solve.start && (dut.u_solve.phase != 4'd0 || dut.u_solve.update_running))
        $error("SOLVE started while a solve runs");
      if (dut.u_solve.issue_mac && dut.u_solve.update_issue)
        $error("SOLVE and the update issued together");
    end
  end

  int          file;
  int          cases;
  int          passed = 0;
  int          failed = 0;
  string       name;
  int          case_iterations;
  logic [47:0] case_axis;
  logic [95:0] case_pose;
  int          stream_length;
  int          gaps;
  int          expected_refined;
  logic [95:0] expected_pose;
  int          expected_count;
  int          expected_truncated;
  logic [127:0] word;
  int          cycles;
  longint      total_cycles = 0;
  bit          good;

  initial begin
    file = $fopen("build/unit/refit/cases.txt", "r");
    if (file == 0) begin
      $error("cannot open build/unit/refit/cases.txt");
      $finish;
    end
    void'($fscanf(file, "%d\n", cases));

    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      void'($fscanf(file, "%s %d %h %h %d %d %d %h %d %d\n", name, case_iterations, case_axis,
                    case_pose, stream_length, gaps, expected_refined, expected_pose,
                    expected_count, expected_truncated));

      // collect
      collect_start <= 1'b1;
      @(negedge clk);
      collect_start <= 1'b0;
      for (int beat = 0; beat < stream_length; beat++) begin
        void'($fscanf(file, "%h\n", word));
        inlier_valid <= 1'b1;
        inlier_data <= word;
        @(negedge clk);
        inlier_valid <= 1'b0;
        if (gaps != 0)
          repeat (beat % (gaps + 1)) @(negedge clk);
      end
      inlier_valid <= 1'b0;
      @(negedge clk);

      // refit
      iterations <= 3'(case_iterations);
      axis <= case_axis;
      pose_in <= case_pose;
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!done && cycles < 2000000) begin
        @(negedge clk);
        cycles++;
      end
      total_cycles += cycles;

      good = done && (refined == 1'(expected_refined)) && (pose_out == expected_pose)
             && (inlier_count == 10'(expected_count)) && (truncated == 1'(expected_truncated));
      if (good) begin
        passed++;
      end else begin
        failed++;
        $error("%s: done %0d refined %0d/%0d pose %h/%h count %0d/%0d truncated %0d/%0d", name,
               done, refined, expected_refined, pose_out, expected_pose, inlier_count,
               expected_count, truncated, expected_truncated);
      end
      $display("%s %s iterations %0d inliers %3d cycles %7d", name, good ? "ok" : "MISS",
               case_iterations, expected_count, cycles);
      @(negedge clk);
    end

    $display("refit: %0d cycles in all", total_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
