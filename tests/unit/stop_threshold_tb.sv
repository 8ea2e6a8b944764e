`timescale 1ns / 1ps

module stop_threshold_tb;

  localparam int MAX_VECTORS = 8192;
  localparam int TIMEOUT = 400;
  localparam int LATENCY = 53;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] confidence = '0;
  logic [11:0] match_count = '0;
  logic [16:0] samples = '0;
  logic        done;
  logic [11:0] threshold;

  logic [59:0] vectors [0:MAX_VECTORS];
  string       path;
  int          total;
  int          errors = 0;
  int          checked = 0;
  int          latency_min = 1 << 30;
  int          latency_max = 0;
  int          extra_done = 0;

  always #0.5 clk = ~clk;

  stop_threshold dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .confidence  (confidence),
    .match_count (match_count),
    .samples     (samples),
    .done        (done),
    .threshold   (threshold)
  );

  // done is a single pulse per start that runs to the end
  int pending = 0;

  always @(posedge clk) begin
    if (rst_n && done) begin
      if (pending == 0) begin
        extra_done++;
        $error("done without a start in progress");
      end
      pending = 0;
    end
    if (rst_n && start)
      pending = 1;
  end

  task automatic run_vector(input logic [59:0] vector, input bit restart);
    logic [11:0] expected;
    int          cycles;

    // an abandoned start first, with other operands
    if (restart) begin
      @(negedge clk);
      confidence  = 16'($urandom);
      match_count = 12'($urandom);
      samples     = 17'($urandom);
      start       = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat ($urandom_range(1, LATENCY - 2)) @(negedge clk);
    end

    @(negedge clk);
    confidence  = vector[59:44];
    match_count = vector[43:32];
    samples     = vector[28:12];
    expected    = vector[11:0];
    start       = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // operands may change once sampled
    confidence  = 16'($urandom);
    match_count = 12'($urandom);
    samples     = 17'($urandom);

    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      errors++;
      $error("no done for K %0d N %0d s %0d", vector[59:44], vector[43:32], vector[28:12]);
      return;
    end

    latency_min = (cycles < latency_min) ? cycles : latency_min;
    latency_max = (cycles > latency_max) ? cycles : latency_max;
    if (cycles != LATENCY) begin
      errors++;
      if (errors <= 20)
        $error("K %0d N %0d s %0d: done after %0d cycles, expected %0d",
               vector[59:44], vector[43:32], vector[28:12], cycles, LATENCY);
    end
    checked++;
    if (threshold !== expected) begin
      errors++;
      if (errors <= 20)
        $error("K %0d N %0d s %0d: threshold %0d, expected %0d",
               vector[59:44], vector[43:32], vector[28:12], threshold, expected);
    end

    // held after done
    repeat ($urandom_range(0, 3)) @(negedge clk);
    if (threshold !== expected) begin
      errors++;
      $error("threshold did not hold after done");
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit/stop_threshold/vectors.hex";
    $readmemh(path, vectors);
    total = int'(vectors[0]);
    if (total <= 0 || total > MAX_VECTORS) begin
      $error("no vectors in %s", path);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (threshold !== 12'hFFF || done !== 1'b0) begin
      errors++;
      $error("reset state: threshold %0h done %0b", threshold, done);
    end

    for (int index = 1; index <= total; index++)
      run_vector(vectors[index], (index % 97) == 0);

    repeat (4) @(negedge clk);
    $display("stop_threshold: %0d of %0d vectors checked, %0d errors, latency %0d to %0d cycles",
             checked, total, errors + extra_done, latency_min, latency_max);
    if (errors + extra_done != 0 || checked != total)
      $error("stop_threshold: FAIL");
    else
      $display("stop_threshold: PASS");
    $finish;
  end

endmodule
