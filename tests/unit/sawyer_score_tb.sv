module sawyer_score_tb;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_EVENTS = 4096;

  localparam logic [3:0] EVENT_COUNT  = 4'd1;
  localparam logic [3:0] EVENT_RECORD = 4'd2;
  localparam logic [3:0] EVENT_DONE   = 4'd3;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         load_valid;
  logic [2:0]   load_kind;
  logic [127:0] load_data;
  logic         ctl_start;
  logic         ctl_decide;
  logic         ctl_stop;
  logic         ctl_collect;

  always #0.5 clk = !clk;

  // two lanes, and one lane on the same stimulus
  logic         cnt_valid   [2];
  logic [9:0]   cnt_lane0   [2];
  logic [9:0]   cnt_lane1   [2];
  logic         cnt_error   [2];
  logic         inl_valid   [2];
  logic         inl_done    [2];
  logic [127:0] inl_data    [2];
  logic [3:0]   scan_out    [2];

  sawyer_score #(.LANES(2)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_valid  (load_valid),
    .load_kind   (load_kind),
    .load_data   (load_data),
    .ctl_start   (ctl_start),
    .ctl_decide  (ctl_decide),
    .ctl_stop    (ctl_stop),
    .ctl_collect (ctl_collect),
    .cnt_valid   (cnt_valid[0]),
    .cnt_lane0   (cnt_lane0[0]),
    .cnt_lane1   (cnt_lane1[0]),
    .cnt_error   (cnt_error[0]),
    .inl_valid   (inl_valid[0]),
    .inl_done    (inl_done[0]),
    .inl_data    (inl_data[0]),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out[0])
  );

  sawyer_score #(.LANES(1)) dut_single (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_valid  (load_valid),
    .load_kind   (load_kind),
    .load_data   (load_data),
    .ctl_start   (ctl_start),
    .ctl_decide  (ctl_decide),
    .ctl_stop    (ctl_stop),
    .ctl_collect (ctl_collect),
    .cnt_valid   (cnt_valid[1]),
    .cnt_lane0   (cnt_lane0[1]),
    .cnt_lane1   (cnt_lane1[1]),
    .cnt_error   (cnt_error[1]),
    .inl_valid   (inl_valid[1]),
    .inl_done    (inl_done[1]),
    .inl_data    (inl_data[1]),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out[1])
  );

  // vectors
  logic [139:0] stimulus [MAX_CYCLES];
  logic [191:0] events   [MAX_EVENTS];
  logic [31:0]  sizes    [2];
  int           cycles;
  int           event_count;

  int checks;
  int errors;

  task automatic miss(string message);
    errors++;
    $error("sawyer_score: %s", message);
  endtask

  // outputs of one partition against the expected events of this cycle
  task automatic compare(int copy, int cycle, int first, int last);
    logic         want_count;
    logic         want_record;
    logic         want_done;
    logic [191:0] count_event;
    logic [191:0] record_event;

    want_count  = 1'b0;
    want_record = 1'b0;
    want_done   = 1'b0;
    for (int index = first; index < last; index++) begin
      case (events[index][159:156])
        EVENT_COUNT: begin
          want_count  = 1'b1;
          count_event = events[index];
        end
        EVENT_RECORD: begin
          want_record  = 1'b1;
          record_event = events[index];
        end
        EVENT_DONE: want_done = 1'b1;
        default: miss("bad event line");
      endcase
    end

    checks++;
    if (cnt_valid[copy] !== want_count) begin
      miss($sformatf("copy %0d cycle %0d: cnt_valid %b, expected %b", copy, cycle, cnt_valid[copy], want_count));
    end else if (want_count) begin
      if (cnt_lane0[copy] !== count_event[137:128])
        miss($sformatf("copy %0d cycle %0d: cnt_lane0 %0d, expected %0d", copy, cycle, cnt_lane0[copy], count_event[137:128]));
      if (cnt_lane1[copy] !== (copy == 0 ? count_event[147:138] : 10'd0))
        miss($sformatf("copy %0d cycle %0d: cnt_lane1 %0d, expected %0d", copy, cycle, cnt_lane1[copy], count_event[147:138]));
      if (cnt_error[copy] !== count_event[148])
        miss($sformatf("copy %0d cycle %0d: cnt_error %b, expected %b", copy, cycle, cnt_error[copy], count_event[148]));
    end
    if (inl_valid[copy] !== want_record) begin
      miss($sformatf("copy %0d cycle %0d: inl_valid %b, expected %b", copy, cycle, inl_valid[copy], want_record));
    end else if (want_record && inl_data[copy] !== record_event[127:0]) begin
      miss($sformatf("copy %0d cycle %0d: inl_data %h, expected %h", copy, cycle, inl_data[copy], record_event[127:0]));
    end
    if (inl_done[copy] !== want_done)
      miss($sformatf("copy %0d cycle %0d: inl_done %b, expected %b", copy, cycle, inl_done[copy], want_done));
    if (scan_out[copy] !== 4'b0)
      miss($sformatf("copy %0d cycle %0d: scan_out %b", copy, cycle, scan_out[copy]));
  endtask

  initial begin
    int next;
    int last;
    int counts_seen;
    int records_seen;
    int ends_seen;

    $readmemh("build/unit/sawyer_score/size.hex", sizes);
    cycles      = int'(sizes[0]);
    event_count = int'(sizes[1]);
    if (cycles <= 0 || cycles > MAX_CYCLES || event_count <= 0 || event_count > MAX_EVENTS)
      $fatal(1, "sawyer_score: bad vector sizes %0d %0d", cycles, event_count);
    $readmemh("build/unit/sawyer_score/stimulus.hex", stimulus, 0, cycles - 1);
    $readmemh("build/unit/sawyer_score/events.hex", events, 0, event_count - 1);

    checks       = 0;
    errors       = 0;
    counts_seen  = 0;
    records_seen = 0;
    ends_seen    = 0;
    next         = 0;

    rst_n       = 1'b0;
    load_valid  = 1'b0;
    load_kind   = '0;
    load_data   = '0;
    ctl_start   = 1'b0;
    ctl_decide  = 1'b0;
    ctl_stop    = 1'b0;
    ctl_collect = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // outputs, from cycle 20 on, after the first reset
      last = next;
      while (last < event_count && int'(events[last][191:160]) == cycle)
        last++;
      if (cycle >= 20) begin
        compare(0, cycle, next, last);
        compare(1, cycle, next, last);
      end else if (last != next) begin
        miss("event during the first reset");
      end
      for (int index = next; index < last; index++) begin
        case (events[index][159:156])
          EVENT_COUNT:  counts_seen++;
          EVENT_RECORD: records_seen++;
          default:      ends_seen++;
        endcase
      end
      next = last;

      // inputs
      load_data   = stimulus[cycle][127:0];
      load_kind   = stimulus[cycle][130:128];
      load_valid  = stimulus[cycle][131];
      rst_n       = stimulus[cycle][132];
      ctl_start   = stimulus[cycle][133];
      ctl_decide  = stimulus[cycle][134];
      ctl_stop    = stimulus[cycle][135];
      ctl_collect = stimulus[cycle][136];
    end

    if (next != event_count)
      miss($sformatf("%0d expected events after the last cycle", event_count - next));

    $display("sawyer_score: %0d cycles compared on two copies, %0d counts, %0d inlier records, %0d stream ends",
             checks / 2, counts_seen, records_seen, ends_seen);
    if (errors != 0 || counts_seen == 0 || records_seen == 0 || ends_seen == 0) begin
      $display("FAIL sawyer_score: %0d mismatches", errors);
      $error("sawyer_score: failed");
    end else begin
      $display("PASS sawyer_score");
    end
    $finish;
  end

endmodule
