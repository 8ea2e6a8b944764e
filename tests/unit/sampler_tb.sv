`timescale 1ns / 1ps

module sampler_tb;

  localparam int MAX_CASES = 64;
  localparam int MAX_PAIRS = 16384;
  localparam int IDLE_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sample_write = 1'b0;
  logic [7:0]   sample_address = '0;
  logic [127:0] sample_data = '0;
  logic         frame_start = 1'b0;
  logic [31:0]  seed = '0;
  logic [11:0]  match_count = '0;
  logic [7:0]   pair_distance = '0;
  logic         draw_enable = 1'b0;
  logic         pair_valid;
  logic         pair_ready = 1'b0;
  logic [127:0] pair_first;
  logic [127:0] pair_second;
  logic         pair_screened;

  always #0.5 clk = ~clk;

  sampler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sample_write   (sample_write),
    .sample_address (sample_address),
    .sample_data    (sample_data),
    .frame_start    (frame_start),
    .seed           (seed),
    .match_count    (match_count),
    .pair_distance  (pair_distance),
    .draw_enable    (draw_enable),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_first     (pair_first),
    .pair_second    (pair_second),
    .pair_screened  (pair_screened)
  );

  logic [75:0]  cases [0:MAX_CASES];
  logic [127:0] records [0:MAX_CASES * 256 - 1];
  logic [19:0]  pairs [0:MAX_PAIRS - 1];
  string        folder;

  int errors = 0;
  int checked = 0;
  int expected_total = 0;
  int screened_seen = 0;
  int drops = 0;
  int case_base;
  int pair_base;
  int pair_index;
  int pair_count;
  int first_latency_min = 1 << 30;
  int first_latency_max = 0;
  int interval_min = 1 << 30;
  int interval_max = 0;
  bit measure_interval;
  int last_take;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // handshake checks, sampled at the edge
  logic         held_valid = 1'b0;
  logic [256:0] held_pair;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(pair_valid && {pair_screened, pair_first, pair_second} === held_pair)) begin
        errors++;
        $error("offered pair changed or withdrawn before it was taken");
      end
      held_valid <= pair_valid && !pair_ready && draw_enable;
      held_pair  <= {pair_screened, pair_first, pair_second};

      if (pair_valid && pair_ready) begin
        if (pair_index >= pair_count) begin
          errors++;
          $error("pair beyond the %0d expected", pair_count);
        end else begin
          logic [19:0]  expected;
          logic [127:0] expected_first;
          logic [127:0] expected_second;
          expected        = pairs[pair_base + pair_index];
          expected_first  = records[case_base + int'(expected[19:12])];
          expected_second = records[case_base + int'(expected[11:4])];
          if (pair_first !== expected_first || pair_second !== expected_second ||
              pair_screened !== expected[0]) begin
            errors++;
            if (errors <= 20)
              $error("pair %0d: got i-record %0h j-record %0h screened %0b, expected pair (%0d, %0d) screened %0b",
                     pair_index, pair_first[125:115], pair_second[125:115], pair_screened,
                     expected[19:12], expected[11:4], expected[0]);
          end
          screened_seen += int'(pair_screened);
          if (measure_interval && pair_index > 0) begin
            interval_min = (cycle - last_take < interval_min) ? cycle - last_take : interval_min;
            interval_max = (cycle - last_take > interval_max) ? cycle - last_take : interval_max;
          end
          last_take = cycle;
          checked++;
        end
        pair_index++;
      end
    end
  end

  // a low draw_enable drops the offer
  logic enable_seen;

  always @(posedge clk) begin
    enable_seen <= draw_enable;
    if (rst_n && !enable_seen && pair_valid && cycle > 1) begin
      errors++;
      $error("pair offered after draw_enable was low");
    end
  end

  task automatic load_case(input int index);
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      sample_write   = 1'b1;
      sample_address = 8'(address);
      sample_data    = records[index * 256 + address];
    end
    @(negedge clk);
    sample_write = 1'b0;
    sample_data  = '0;
  endtask

  task automatic run_case(input int index);
    logic [75:0] settings;
    bit          random_ready;
    bit          random_drop;
    int          start_cycle;
    int          drops_before;
    bit          first_offered;
    int          timeout;

    settings     = cases[index + 1];
    random_ready = settings[4];
    random_drop  = settings[0];
    load_case(index);

    @(negedge clk);
    seed          = settings[75:44];
    match_count   = settings[43:32];
    pair_distance = settings[31:24];
    frame_start   = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    seed        = $urandom;

    case_base        = index * 256;
    pair_index       = 0;
    pair_count       = int'(settings[23:8]);
    measure_interval = !random_ready && !random_drop;

    // N < 2 never draws
    if (pair_count == 0) begin
      draw_enable = 1'b1;
      pair_ready  = 1'b1;
      repeat (IDLE_CYCLES) begin
        @(negedge clk);
        if (pair_valid) begin
          errors++;
          $error("a pair was offered at N = %0d", match_count);
        end
      end
      draw_enable = 1'b0;
      pair_ready  = 1'b0;
      return;
    end

    draw_enable   = 1'b1;
    start_cycle   = cycle;
    drops_before  = drops;
    first_offered = 1'b0;
    timeout       = 100 * pair_count + 1000;
    while (pair_index < pair_count && timeout > 0) begin
      pair_ready = random_ready ? ($urandom_range(0, 2) != 0) : 1'b1;
      if (random_drop && $urandom_range(0, 39) == 0) begin
        draw_enable = 1'b0;
        drops++;
      end else if (!draw_enable && $urandom_range(0, 3) == 0) begin
        draw_enable = 1'b1;
      end
      @(negedge clk);
      if (pair_valid && !first_offered && drops == drops_before) begin
        first_latency_min = (cycle - start_cycle < first_latency_min) ? cycle - start_cycle : first_latency_min;
        first_latency_max = (cycle - start_cycle > first_latency_max) ? cycle - start_cycle : first_latency_max;
      end
      first_offered |= pair_valid;
      timeout--;
    end
    if (pair_index < pair_count) begin
      errors++;
      $error("case %0d: %0d of %0d pairs before the time-out", index, pair_index, pair_count);
    end
    draw_enable = 1'b0;
    pair_ready  = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int total;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit/sampler";
    $readmemh({folder, "/cases.hex"}, cases);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/pairs.hex"}, pairs);
    total = int'(cases[0]);
    if (total <= 0 || total > MAX_CASES) begin
      $error("no cases in %s", folder);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    pair_base = 0;
    for (int index = 0; index < total; index++) begin
      run_case(index);
      expected_total += int'(cases[index + 1][23:8]);
      pair_base += int'(cases[index + 1][23:8]);
    end

    $display("sampler: %0d cases, %0d of %0d pairs checked (%0d screened), %0d drops, %0d errors",
             total, checked, expected_total, screened_seen, drops, errors);
    $display("sampler: first pair %0d to %0d cycles after draw_enable, interval %0d to %0d cycles when always ready",
             first_latency_min, first_latency_max, interval_min, interval_max);
    if (errors != 0 || checked != expected_total)
      $error("sampler: FAIL");
    else
      $display("sampler: PASS");
    $finish;
  end

endmodule
