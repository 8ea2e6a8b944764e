module sawyer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_FRAMES = 256;
  localparam int FOLDERS = 10;
  localparam int REGISTERS = 6;
  localparam int COUNTER_WORDS = 3;
  localparam int MAX_MATCHES = 2048;

  localparam int RESET_LATENCY = 4;
  localparam int CORE_RESET_MINIMUM = 16;
  localparam int AXI_RESET_MINIMUM = 8;
  localparam int AXI_TIMEOUT = 64;
  localparam int RUN_LIMIT = 3000000;
  localparam int MESSAGE_LIMIT = 40;

  localparam real BATCH_CYCLES_LIMIT = 520.0;
  localparam longint FRAME_CYCLES_LIMIT = 132000;
  localparam real CROSS_CHECK_TOLERANCE = 0.03;

  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIDENCE = 8'h04;
  localparam logic [7:0] ADDRESS_SEED = 8'h08;
  localparam logic [7:0] ADDRESS_BATCH_LIMIT = 8'h0C;
  localparam logic [7:0] ADDRESS_REFIT_ITERS = 8'h10;
  localparam logic [7:0] ADDRESS_PAIR_DISTANCE = 8'h14;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h18;
  localparam logic [7:0] ADDRESS_STATUS = 8'h20;
  localparam logic [7:0] ADDRESS_SEARCH_CYCLES = 8'h24;
  localparam logic [7:0] ADDRESS_HYPS_SCORED = 8'h28;
  localparam logic [7:0] ADDRESS_PAIRS_REJECTED = 8'h2C;
  localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h30;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h34;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  localparam int PARITY_FLAG = 112;
  localparam int CUT_FLAG = 115;

  localparam int HYPS_WORD = 0;
  localparam int REJECTED_WORD = 1;
  localparam int PARITY_WORD = 2;

  localparam int PHASE_SEARCH = 2;
  localparam int PHASE_COLLECT = 3;
  localparam int PHASE_REFIT = 4;

  localparam int WORKLOAD = 0;
  localparam int EDGES = 1;
  localparam int ERRORS = 2;
  localparam int SEARCH = 3;
  localparam int CORNERS = 4;
  localparam int BOUNDARY = 5;
  localparam int SCREEN = 6;
  localparam int STOP = 7;
  localparam int LIMITS = 8;
  localparam int FAR = 9;

  // ports

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  logic match_valid;
  logic match_ready;
  logic [127:0] match_data;
  logic match_first;
  logic match_last;

  logic pose_valid;
  logic pose_ready;
  logic [127:0] pose_data;

  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic scan_mode;
  logic [28:0] scan_in;
  logic [28:0] scan_out;

  sawyer_ransac dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data),
    .match_first (match_first),
    .match_last  (match_last),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings

  string test_name = "";
  int seed = 1;
  real period_ns = 1.0;
  real quarter_ns = 0.25;

  // clocks

  // inputs change on the falling edge of clk and outputs are sampled a
  // quarter period later, so neither races a rising edge of clk or aclk
  event clk_sample;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      quarter_ns = period_ns / 4.0;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // case data

  logic [131:0] beat_memory [MAX_BEATS];
  logic [31:0] table_memory [MAX_FRAMES + 1];
  logic [31:0] register_memory [MAX_FRAMES * REGISTERS];
  logic [127:0] expect_memory [MAX_FRAMES];
  logic [31:0] counter_memory [MAX_FRAMES * COUNTER_WORDS];

  int frames_loaded = 0;
  int beats_loaded = 0;
  int folder_base [FOLDERS];
  int folder_count [FOLDERS];

  int frame_folder [MAX_FRAMES];
  int frame_start [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  int frame_good [MAX_FRAMES];
  int frame_bad [MAX_FRAMES];
  bit frame_header_bad [MAX_FRAMES];
  bit frame_ends [MAX_FRAMES];
  longint frame_cycles [MAX_FRAMES];

  // scoreboard and counts

  logic [127:0] expected_records [$];
  int expected_frames [$];
  int expected_extra_parity [$];
  longint header_cycles [$];

  int records_checked = 0;
  int record_mismatches = 0;
  int counter_mismatches = 0;
  int register_mismatches = 0;
  int protocol_errors = 0;
  int other_errors = 0;
  int messages = 0;

  longint expected_hyps = 0;
  longint expected_frame_count = 0;
  longint expected_rejected = 0;
  longint expected_parity = 0;
  int command_writes = 0;

  logic [31:0] shadow [REGISTERS];

`ifdef SRAM_PROBES
  // SRAM enables, probed at the wrappers for the enable rule alone
  localparam int SRAMS = 11;
  localparam int ACCESS_WORDS = 12;
  localparam int SAMPLE_SRAM = 0;
  localparam int REFIT_SRAM = 1;
  localparam int MATCH_SRAM = 3;

  logic [SRAMS-1:0] sram_enable;
  logic [SRAMS-1:0] sram_write;

  assign sram_enable[0]  = dut.u_sampler.u_memory.ce;
  assign sram_write[0]   = dut.u_sampler.u_memory.we;
  assign sram_enable[1]  = dut.u_refit.g_bank[0].u_sram.ce;
  assign sram_write[1]   = dut.u_refit.g_bank[0].u_sram.we;
  assign sram_enable[2]  = dut.u_refit.g_bank[1].u_sram.ce;
  assign sram_write[2]   = dut.u_refit.g_bank[1].u_sram.we;
  assign sram_enable[3]  = dut.u_score0.u_match_mem.g_bank[0].u_sram.ce;
  assign sram_write[3]   = dut.u_score0.u_match_mem.g_bank[0].u_sram.we;
  assign sram_enable[4]  = dut.u_score0.u_match_mem.g_bank[1].u_sram.ce;
  assign sram_write[4]   = dut.u_score0.u_match_mem.g_bank[1].u_sram.we;
  assign sram_enable[5]  = dut.u_score1.u_match_mem.g_bank[0].u_sram.ce;
  assign sram_write[5]   = dut.u_score1.u_match_mem.g_bank[0].u_sram.we;
  assign sram_enable[6]  = dut.u_score1.u_match_mem.g_bank[1].u_sram.ce;
  assign sram_write[6]   = dut.u_score1.u_match_mem.g_bank[1].u_sram.we;
  assign sram_enable[7]  = dut.u_score2.u_match_mem.g_bank[0].u_sram.ce;
  assign sram_write[7]   = dut.u_score2.u_match_mem.g_bank[0].u_sram.we;
  assign sram_enable[8]  = dut.u_score2.u_match_mem.g_bank[1].u_sram.ce;
  assign sram_write[8]   = dut.u_score2.u_match_mem.g_bank[1].u_sram.we;
  assign sram_enable[9]  = dut.u_score3.u_match_mem.g_bank[0].u_sram.ce;
  assign sram_write[9]   = dut.u_score3.u_match_mem.g_bank[0].u_sram.we;
  assign sram_enable[10] = dut.u_score3.u_match_mem.g_bank[1].u_sram.ce;
  assign sram_write[10]  = dut.u_score3.u_match_mem.g_bank[1].u_sram.we;

  logic [31:0] access_memory [MAX_FRAMES * ACCESS_WORDS];

  int sram_writes [SRAMS];
  int sram_reads [SRAMS];
  int idle_enables [SRAMS];
  int memory_frames = 0;
  int memory_mismatches = 0;
`endif

  // monitor state

  longint cycle = 0;
  bit checking = 1'b0;
  int core_low = 0;
  int axi_low = 0;
  bit frame_open = 1'b0;
  int records_pending = 0;
  int ready_due = 0;
  int ready_late = 0;
  bit pose_pending = 1'b0;
  logic [127:0] pose_held = '0;
  int headers_accepted = 0;
  int records_accepted = 0;
  logic [127:0] last_record = '0;

  // stimulus knobs

  int gap_percent = 0;
  int gap_max = 4;
  int pose_ready_mode = 0;
  int pose_ready_percent = 100;

  // messages and the end of a run

  task automatic report(input string text);
    messages++;
    if (messages <= MESSAGE_LIMIT)
      $display("ERROR %0t, cycle %0d: %s", $realtime, cycle, text);
    else if (messages == MESSAGE_LIMIT + 1)
      $display("ERROR further messages suppressed");
  endtask

  task automatic protocol_error(input string text);
    protocol_errors++;
    report(text);
  endtask

  task automatic note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  task automatic bench_error(input string text);
    other_errors++;
    report(text);
  endtask

  function automatic int failures();
    int total;
    total = record_mismatches + counter_mismatches + register_mismatches + protocol_errors
            + other_errors;
`ifdef SRAM_PROBES
    total += memory_mismatches;
    foreach (idle_enables[s])
      total += idle_enables[s];
`endif
    return total;
  endfunction

  task automatic finish_run();
`ifdef SRAM_PROBES
    foreach (idle_enables[s])
      if (idle_enables[s] != 0)
        $display("%s enabled in %0d cycles while no frame was in progress or its record waited",
                 sram_name(s), idle_enables[s]);
    $display("memories %s: %0d frames judged, %0d count mismatches", test_name, memory_frames,
             memory_mismatches);
`endif
    $display("summary %s: %0d records checked, %0d record mismatches, %0d counter mismatches,",
             test_name, records_checked, record_mismatches, counter_mismatches,
             " %0d register mismatches, %0d protocol errors, %0d other errors",
             register_mismatches, protocol_errors, other_errors);
    if (failures() == 0 && records_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(input string text);
    bench_error(text);
    finish_run();
  endtask

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fatal($sformatf("watchdog: run exceeded %0d clk cycles", RUN_LIMIT));
  end

  // records

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      0: return 32'h0000_0FFF;
      1: return 32'h0000_FFFF;
      2: return 32'hFFFF_FFFF;
      3: return 32'h0000_FFFF;
      4: return 32'h0000_0007;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0: return 32'h0000_00C8;
      1: return 32'h0000_49AF;
      2: return 32'h0000_0000;
      3: return 32'h0000_0040;
      4: return 32'h0000_0003;
      default: return 32'h0000_0004;
    endcase
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDRESS_THRESHOLD: return "THRESHOLD";
      ADDRESS_CONFIDENCE: return "CONFIDENCE";
      ADDRESS_SEED: return "SEED";
      ADDRESS_BATCH_LIMIT: return "BATCH_LIMIT";
      ADDRESS_REFIT_ITERS: return "REFIT_ITERS";
      ADDRESS_PAIR_DISTANCE: return "PAIR_DISTANCE";
      ADDRESS_COMMAND: return "COMMAND";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_SEARCH_CYCLES: return "SEARCH_CYCLES";
      ADDRESS_HYPS_SCORED: return "HYPS_SCORED";
      ADDRESS_PAIRS_REJECTED: return "PAIRS_REJECTED";
      ADDRESS_PARITY_ERRORS: return "PARITY_ERRORS";
      ADDRESS_FRAMES: return "FRAMES";
      default: return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  function automatic bit parity_good(input logic [127:0] word);
    return ((^word[63:0]) ^ word[126]) == 1'b0 && ((^word[125:64]) ^ word[127]) == 1'b0;
  endfunction

  function automatic string field_differences(input logic [127:0] expected,
                                              input logic [127:0] got);
    string text = "";
    if (expected[17:0] !== got[17:0])
      text = {text, $sformatf(" cos %0d/%0d", $signed(expected[17:0]), $signed(got[17:0]))};
    if (expected[35:18] !== got[35:18])
      text = {text, $sformatf(" sin %0d/%0d", $signed(expected[35:18]), $signed(got[35:18]))};
    if (expected[55:36] !== got[55:36])
      text = {text, $sformatf(" tx %0d/%0d", $signed(expected[55:36]), $signed(got[55:36]))};
    if (expected[75:56] !== got[75:56])
      text = {text, $sformatf(" ty %0d/%0d", $signed(expected[75:56]), $signed(got[75:56]))};
    if (expected[95:76] !== got[95:76])
      text = {text, $sformatf(" tz %0d/%0d", $signed(expected[95:76]), $signed(got[95:76]))};
    if (expected[107:96] !== got[107:96])
      text = {text, $sformatf(" count %0d/%0d", expected[107:96], got[107:96])};
    if (expected[109:108] !== got[109:108])
      text = {text, $sformatf(" status %0d/%0d", expected[109:108], got[109:108])};
    if (expected[110] !== got[110])
      text = {text, $sformatf(" refined %0d/%0d", expected[110], got[110])};
    if (expected[111] !== got[111])
      text = {text, $sformatf(" truncated %0d/%0d", expected[111], got[111])};
    if (expected[112] !== got[112])
      text = {text, $sformatf(" parity %0d/%0d", expected[112], got[112])};
    if (expected[113] !== got[113])
      text = {text, $sformatf(" header %0d/%0d", expected[113], got[113])};
    if (expected[114] !== got[114])
      text = {text, $sformatf(" overflow %0d/%0d", expected[114], got[114])};
    if (expected[115] !== got[115])
      text = {text, $sformatf(" cut %0d/%0d", expected[115], got[115])};
    if (expected[127:116] !== got[127:116])
      text = {text, $sformatf(" frame %0d/%0d", expected[127:116], got[127:116])};
    return text;
  endfunction

  function automatic string frame_label(input int id);
    string folder;
    case (frame_folder[id])
      WORKLOAD: folder = "workload";
      EDGES: folder = "edges";
      ERRORS: folder = "errors";
      SEARCH: folder = "search";
      CORNERS: folder = "corners";
      SCREEN: folder = "screen";
      STOP: folder = "stop";
      LIMITS: folder = "limits";
      FAR: folder = "far";
      default: folder = "boundary";
    endcase
    return $sformatf("%s frame %0d", folder, id - folder_base[frame_folder[id]]);
  endfunction

  function automatic logic [31:0] frame_register(input int id, input int index);
    return register_memory[id * REGISTERS + index];
  endfunction

  function automatic logic [31:0] frame_counter(input int id, input int index);
    return counter_memory[id * COUNTER_WORDS + index];
  endfunction

  function automatic int frame_matches(input int id);
    if (frame_header_bad[id])
      return 0;
    return frame_good[id] < MAX_MATCHES ? frame_good[id] : MAX_MATCHES;
  endfunction

  function automatic logic [127:0] frame_header(input int id);
    return beat_memory[frame_start[id]][127:0];
  endfunction

  // case loading

  function automatic string folder_name(input int folder);
    case (folder)
      WORKLOAD: return "workload";
      EDGES: return "edges";
      ERRORS: return "errors";
      SEARCH: return "search";
      CORNERS: return "corners";
      SCREEN: return "screen";
      STOP: return "stop";
      LIMITS: return "limits";
      FAR: return "far";
      default: return "boundary";
    endcase
  endfunction

  task automatic load_folder(input int folder);
    string path;
    int count;
    int base;
    int beat_base;
    int span;
    path = {"tests/cases/", folder_name(folder), "/"};
    base = frames_loaded;
    beat_base = beats_loaded;

    foreach (table_memory[k])
      table_memory[k] = '1;
    $readmemh({path, "frames.hex"}, table_memory);
    count = int'(table_memory[0]);
    if (table_memory[0] == '1 || count == 0 || base + count > MAX_FRAMES)
      fatal({"cannot read a frame table from ", path, "frames.hex"});

    span = 0;
    for (int k = 0; k < count; k++) begin
      frame_folder[base + k] = folder;
      frame_start[base + k] = beat_base + int'(table_memory[k + 1][31:16]);
      frame_length[base + k] = int'(table_memory[k + 1][15:0]);
      if (int'(table_memory[k + 1][31:16]) + frame_length[base + k] > span)
        span = int'(table_memory[k + 1][31:16]) + frame_length[base + k];
    end
    if (beat_base + span > MAX_BEATS)
      fatal({"too many beats in ", path});

    // sentinels show lines missing from a file
    for (int k = beat_base; k < beat_base + span; k++)
      beat_memory[k] = '1;
    for (int k = base; k < base + count; k++) begin
      expect_memory[k] = '1;
      for (int c = 0; c < COUNTER_WORDS; c++)
        counter_memory[k * COUNTER_WORDS + c] = '1;
      for (int r = 0; r < REGISTERS; r++)
        register_memory[k * REGISTERS + r] = '1;
    end
    $readmemh({path, "beats.hex"}, beat_memory, beat_base);
    $readmemh({path, "regs.hex"}, register_memory, base * REGISTERS);
    $readmemh({path, "expect.hex"}, expect_memory, base);
    $readmemh({path, "counters.hex"}, counter_memory, base * COUNTER_WORDS);
`ifdef SRAM_PROBES
    for (int k = base * ACCESS_WORDS; k < (base + count) * ACCESS_WORDS; k++)
      access_memory[k] = '1;
    $readmemh({path, "memories.hex"}, access_memory, base * ACCESS_WORDS);
    for (int k = base * ACCESS_WORDS; k < (base + count) * ACCESS_WORDS; k++)
      if (access_memory[k] == '1)
        fatal($sformatf("%s: line %0d of memories.hex missing", path, k - base * ACCESS_WORDS));
`endif

    for (int id = base; id < base + count; id++) begin
      frame_good[id] = 0;
      frame_bad[id] = 0;
      frame_ends[id] = 1'b0;
      frame_cycles[id] = -1;
      for (int k = 0; k < frame_length[id]; k++) begin
        logic [131:0] beat;
        beat = beat_memory[frame_start[id] + k];
        if (beat[131:130] != 2'b00)
          fatal($sformatf("%s: beat %0d of frame %0d missing", path, k, id - base));
        if (beat[129] != (k == 0))
          fatal($sformatf("%s: match_first misplaced in frame %0d", path, id - base));
        if (beat[128] && k != frame_length[id] - 1)
          fatal($sformatf("%s: match_last inside frame %0d", path, id - base));
        if (k == 0)
          frame_header_bad[id] = !parity_good(beat[127:0]);
        else if (parity_good(beat[127:0]))
          frame_good[id]++;
        else
          frame_bad[id]++;
      end
      frame_ends[id] = beat_memory[frame_start[id] + frame_length[id] - 1][128];
      if (expect_memory[id] == '1)
        fatal($sformatf("%s: expected record missing for frame %0d", path, id - base));
      for (int c = 0; c < COUNTER_WORDS; c++)
        if (frame_counter(id, c) == '1)
          fatal($sformatf("%s: counter line %0d of frame %0d missing", path, c, id - base));

      // the model's parity count must agree with the beats themselves
      if (frame_counter(id, PARITY_WORD) != frame_bad[id] + int'(frame_header_bad[id]))
        fatal($sformatf("%s: PARITY_ERRORS of frame %0d is %0d, its beats give %0d", path,
                        id - base, frame_counter(id, PARITY_WORD),
                        frame_bad[id] + int'(frame_header_bad[id])));
      for (int r = 0; r < REGISTERS; r++)
        if ((frame_register(id, r) & ~field_mask(r)) != 0)
          fatal($sformatf("%s: register line %0d of frame %0d out of range", path, r, id - base));
    end

    folder_base[folder] = base;
    folder_count[folder] = count;
    frames_loaded = base + count;
    beats_loaded = beat_base + span;
    $display("loaded %s: %0d frames, %0d beats", path, count, span);
  endtask

`ifdef SRAM_PROBES
  // SRAM enable rule

  function automatic string sram_name(input int s);
    if (s == SAMPLE_SRAM)
      return "sample memory";
    if (s < MATCH_SRAM)
      return $sformatf("refit buffer SRAM %0d", s - REFIT_SRAM);
    return $sformatf("partition %0d SRAM %0d", (s - MATCH_SRAM) / 2, (s - MATCH_SRAM) % 2);
  endfunction

  function automatic int frame_access(input int id, input int index);
    return int'(access_memory[id * ACCESS_WORDS + index]);
  endfunction

  // no frame in progress, or its record offered: no SRAM may be enabled
  task automatic sram_step();
    bit idle;
    if (rst_n !== 1'b1) begin
      foreach (sram_writes[s]) begin
        sram_writes[s] = 0;
        sram_reads[s] = 0;
      end
      return;
    end
    idle = checking && (pose_valid === 1'b1 || (records_pending == 0 && !frame_open));
    for (int s = 0; s < SRAMS; s++) begin
      if (sram_enable[s] !== 1'b1)
        continue;
      if (sram_write[s] === 1'b1)
        sram_writes[s]++;
      else
        sram_reads[s]++;
      if (idle) begin
        if (idle_enables[s] == 0)
          report($sformatf("%s enabled while idle or in output (we %b)", sram_name(s),
                           sram_write[s]));
        idle_enables[s]++;
      end
    end
  endtask

  task automatic check_count(input int id, input string what, input int got, input int least,
                             input int most);
    if (got >= least && got <= most)
      return;
    memory_mismatches++;
    if (least == most)
      report($sformatf("%s: %s %0d, expected %0d", frame_label(id), what, got, least));
    else
      report($sformatf("%s: %s %0d, expected %0d to %0d", frame_label(id), what, got, least,
                       most));
  endtask

  // the batch in flight at a stop may have read part of its slots, so a partition SRAM's reads
  // are given as a range
  task automatic check_accesses(input int id);
    int match_count;
    int sampled;
    int batches;
    int passes;
    int buffered;
    int refit_passes;
    int own;
    int words;
    int inliers;
    int bank_words [2];
    logic [1:0] flags;
    match_count = frame_matches(id);
    batches = frame_access(id, 0);
    flags = 2'(frame_access(id, 1));
    passes = batches + int'(flags[0]) + int'(flags[1]);
    buffered = frame_access(id, 2);
    refit_passes = frame_access(id, 3);
    memory_frames++;

    sampled = match_count < 256 ? match_count : 256;
    check_count(id, "sample memory writes", sram_writes[SAMPLE_SRAM], sampled, sampled);
    if (match_count < 2)
      check_count(id, "sample memory reads", sram_reads[SAMPLE_SRAM], 0, 0);

    bank_words[0] = buffered < 256 ? buffered : 256;
    bank_words[1] = buffered - bank_words[0];
    for (int b = 0; b < 2; b++) begin
      check_count(id, $sformatf("%s writes", sram_name(REFIT_SRAM + b)),
                  sram_writes[REFIT_SRAM + b], bank_words[b], bank_words[b]);
      check_count(id, $sformatf("%s reads", sram_name(REFIT_SRAM + b)),
                  sram_reads[REFIT_SRAM + b], refit_passes * bank_words[b],
                  refit_passes * bank_words[b]);
    end

    for (int p = 0; p < 4; p++) begin
      own = match_count > p ? (match_count - p + 3) / 4 : 0;
      for (int b = 0; b < 2; b++) begin
        words = own > b ? (own - b + 1) / 2 : 0;
        inliers = frame_access(id, 4 + 2 * p + b);
        check_count(id, $sformatf("%s writes", sram_name(MATCH_SRAM + 2 * p + b)),
                    sram_writes[MATCH_SRAM + 2 * p + b], words, words);
        check_count(id, $sformatf("%s reads", sram_name(MATCH_SRAM + 2 * p + b)),
                    sram_reads[MATCH_SRAM + 2 * p + b], passes * words + inliers,
                    (passes + 1) * words + inliers);
      end
    end

    foreach (sram_writes[s]) begin
      sram_writes[s] = 0;
      sram_reads[s] = 0;
    end
  endtask
`endif

  // monitor, once a clk cycle at the sample point

  task automatic accept_record();
    logic [127:0] expected;
    int id;
    records_accepted++;
    last_record = pose_data;
    if (expected_records.size() == 0) begin
      protocol_error($sformatf("pose record 0x%032h without a frame", pose_data));
    end else begin
      expected = expected_records.pop_front();
      id = expected_frames.pop_front();
      if (header_cycles.size() != 0)
        frame_cycles[id] = cycle - header_cycles.pop_front();
      records_checked++;
      if (pose_data !== expected) begin
        record_mismatches++;
        report($sformatf("%s record mismatch (expected/got):%s", frame_label(id),
                         field_differences(expected, pose_data)));
      end
`ifdef SRAM_PROBES
      check_accesses(id);
`endif
      expected_hyps += longint'(frame_counter(id, HYPS_WORD));
      expected_rejected += longint'(frame_counter(id, REJECTED_WORD));
      expected_parity += longint'(frame_counter(id, PARITY_WORD))
                         + longint'(expected_extra_parity.pop_front());
      expected_frame_count++;
    end
    if (records_pending > 0)
      records_pending--;
    else
      protocol_error("pose record before its frame ended");
    if (records_pending == 0)
      ready_due = frame_open ? RESET_LATENCY : 1;
  endtask

  task automatic monitor_step();
    cycle++;

    // core reset
    if (rst_n !== 1'b1) begin
      core_low++;
      if (core_low > RESET_LATENCY && (match_ready !== 1'b0 || pose_valid !== 1'b0))
        protocol_error("match_ready or pose_valid high during core reset");
      frame_open = 1'b0;
      records_pending = 0;
      ready_due = 0;
      pose_pending = 1'b0;
      header_cycles.delete();
    end else begin
      core_low = 0;
    end

    // register reset
    if (aclk === 1'b0) begin
      if (aresetn !== 1'b1) begin
        axi_low++;
        if (axi_low > RESET_LATENCY
            && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0
                || axi_arready !== 1'b0 || axi_rvalid !== 1'b0))
          protocol_error("AXI ready or valid high during register reset");
      end else begin
        axi_low = 0;
      end
    end

`ifdef SRAM_PROBES
    sram_step();
`endif

    if (!checking || rst_n !== 1'b1)
      return;

    // match input, judged from the cycle after a record is accepted
    if (records_pending > 0 && ready_due == 0 && match_ready === 1'b1)
      protocol_error("match_ready high while a frame waits for its record");
    if (ready_due > 0) begin
      if (match_ready === 1'b1) begin
        ready_due = 0;
      end else begin
        ready_due--;
        if (ready_due == 0) begin
          protocol_error("match_ready did not return in the cycle after the record was accepted");
          ready_late = 1;
        end
      end
    end else if (ready_late > 0) begin
      if (match_ready === 1'b1 || records_pending > 0) begin
        if (messages <= MESSAGE_LIMIT)
          $display("       match_ready returned %0d cycles late", ready_late);
        ready_late = 0;
      end else begin
        ready_late++;
      end
    end

    // pose output
    if (pose_pending && (pose_valid !== 1'b1 || pose_data !== pose_held))
      protocol_error("pose record withdrawn or changed before it was accepted");
    if (pose_valid === 1'b1 && pose_ready === 1'b1)
      accept_record();
    pose_pending = pose_valid === 1'b1 && pose_ready !== 1'b1;
    pose_held = pose_data;

    if (match_valid === 1'b1 && match_ready === 1'b1) begin
      if (match_first === 1'b1) begin
        headers_accepted++;
        header_cycles.push_back(cycle);
        if (frame_open)
          records_pending++;
        frame_open = 1'b1;
      end
      if (match_last === 1'b1 && frame_open) begin
        frame_open = 1'b0;
        records_pending++;
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      #(quarter_ns);
      monitor_step();
      ->clk_sample;
    end
  end

  // pose back-pressure

  initial begin
    pose_ready = 1'b0;
    forever begin
      @(negedge clk);
      case (pose_ready_mode)
        0: pose_ready = 1'b1;
        1: pose_ready = $urandom_range(99) < pose_ready_percent;
        default: pose_ready = 1'b0;
      endcase
    end
  end

  // AXI4-Lite master

  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (aclk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do
      @(clk_sample);
    while (aclk !== 1'b0);
  endtask

  // the master shares the register reset, so it drops every valid with it
  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic axi_address(input bit read, input logic [7:0] address, input int delay,
                             output bit done, output realtime accepted);
    int waited = 0;
    done = 1'b0;
    accepted = 0;
    repeat (delay)
      axi_drive_point();
    if (aresetn !== 1'b1)
      return;
    if (read) begin
      axi_araddr = address;
      axi_arvalid = 1'b1;
    end else begin
      axi_awaddr = address;
      axi_awvalid = 1'b1;
    end
    forever begin
      axi_sample_point();
      if (aresetn !== 1'b1)
        return;
      if ((read ? axi_arready : axi_awready) === 1'b1) begin
        done = 1'b1;
        accepted = $realtime;
        axi_drive_point();
        if (read)
          axi_arvalid = 1'b0;
        else
          axi_awvalid = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        protocol_error($sformatf("%s address of %s not accepted", read ? "read" : "write",
                                 register_name(address)));
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_data(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                          output bit done, output realtime accepted);
    int waited = 0;
    done = 1'b0;
    accepted = 0;
    repeat (delay)
      axi_drive_point();
    if (aresetn !== 1'b1)
      return;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    forever begin
      axi_sample_point();
      if (aresetn !== 1'b1)
        return;
      if (axi_wready === 1'b1) begin
        done = 1'b1;
        accepted = $realtime;
        axi_drive_point();
        axi_wvalid = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        protocol_error("write data not accepted");
        axi_idle();
        return;
      end
    end
  endtask

  realtime write_accepted;
  realtime read_accepted;

  // with now set, a transfer starts at once and must be called at a falling clk edge
  task automatic write_transfer(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int address_delay,
                                input int data_delay, input bit now,
                                output logic [1:0] response);
    bit address_done;
    bit data_done;
    realtime address_time;
    realtime data_time;
    int waited = 0;
    response = NO_RESPONSE;
    if (!now)
      axi_drive_point();
    fork
      axi_address(1'b0, address, address_delay, address_done, address_time);
      axi_data(data, strobe, data_delay, data_done, data_time);
    join
    if (!address_done || !data_done)
      return;
    write_accepted = address_time > data_time ? address_time : data_time;
    axi_bready = 1'b1;
    forever begin
      axi_sample_point();
      if (aresetn !== 1'b1)
        return;
      if (axi_bvalid === 1'b1)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        protocol_error($sformatf("no write response from %s", register_name(address)));
        axi_idle();
        return;
      end
    end
    response = axi_bresp;
    axi_drive_point();
    axi_bready = 1'b0;
    if (response == OKAY && address[1:0] == 2'b00 && address <= ADDRESS_PAIR_DISTANCE)
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow[address[4:2]][8 * b +: 8] = data[8 * b +: 8]
                                             & 8'(field_mask(int'(address[4:2])) >> (8 * b));
  endtask

  task automatic read_transfer(input logic [7:0] address, input int address_delay,
                               input bit now, output logic [31:0] data,
                               output logic [1:0] response);
    bit address_done;
    realtime address_time;
    int waited = 0;
    response = NO_RESPONSE;
    data = '0;
    if (!now)
      axi_drive_point();
    axi_address(1'b1, address, address_delay, address_done, address_time);
    if (!address_done)
      return;
    read_accepted = address_time;
    axi_rready = 1'b1;
    forever begin
      axi_sample_point();
      if (aresetn !== 1'b1)
        return;
      if (axi_rvalid === 1'b1)
        break;
      if (waited == 0)
        protocol_error($sformatf("read of %s not answered in the cycle after its address",
                                 register_name(address)));
      waited++;
      if (waited > AXI_TIMEOUT) begin
        protocol_error($sformatf("no read data from %s", register_name(address)));
        axi_idle();
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_drive_point();
    axi_rready = 1'b0;
  endtask

  // one engine a channel keeps the transfer code in one place; callers post
  // a request and wait for it to be taken down
  bit write_busy = 1'b0;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_address_delay;
  int write_data_delay;
  bit write_now;
  logic [1:0] write_response;

  initial begin
    forever begin
      wait (write_busy);
      write_transfer(write_address, write_data, write_strobe, write_address_delay,
                     write_data_delay, write_now, write_response);
      write_busy = 1'b0;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int address_delay,
                           input int data_delay, input bit now, output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_now = now;
    write_busy = 1'b1;
    wait (!write_busy);
    response = write_response;
  endtask

  bit read_busy = 1'b0;
  logic [7:0] read_address;
  int read_address_delay;
  bit read_now;
  logic [31:0] read_data;
  logic [1:0] read_response;

  initial begin
    forever begin
      wait (read_busy);
      read_transfer(read_address, read_address_delay, read_now, read_data, read_response);
      read_busy = 1'b0;
    end
  end

  task automatic axi_read(input logic [7:0] address, input int address_delay, input bit now,
                          output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_address_delay = address_delay;
    read_now = now;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, 1'b0, response);
    if (response !== OKAY)
      protocol_error($sformatf("write of %s answered %0d", register_name(address), response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, 0, 1'b0, data, response);
    if (response !== OKAY)
      protocol_error($sformatf("read of %s answered %0d", register_name(address), response));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input string context_text);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      register_mismatches++;
      report($sformatf("%s: %s reads 0x%08h, expected 0x%08h", context_text,
                       register_name(address), data, expected));
    end
  endtask

  task automatic check_settings_body(input string context_text);
    for (int r = 0; r < REGISTERS; r++)
      check_register(8'(4 * r), shadow[r], context_text);
  endtask

  // counters

  task automatic check_counter(input logic [7:0] address, inout longint expected,
                               input string context_text);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected[31:0]) begin
      counter_mismatches++;
      report($sformatf("%s: %s reads %0d, expected %0d", context_text, register_name(address),
                       data, expected[31:0]));
    end

    // one miss is reported once, not again at every later frame
    expected = longint'(data);
  endtask

  task automatic check_counters_body(input string context_text);
    check_counter(ADDRESS_HYPS_SCORED, expected_hyps, context_text);
    check_counter(ADDRESS_FRAMES, expected_frame_count, context_text);
    check_counter(ADDRESS_PAIRS_REJECTED, expected_rejected, context_text);
    check_counter(ADDRESS_PARITY_ERRORS, expected_parity, context_text);
  endtask

  task automatic check_counters_clear_body(input string context_text);
    longint zero;
    for (int a = int'(ADDRESS_SEARCH_CYCLES); a <= int'(ADDRESS_FRAMES); a += 4) begin
      zero = 0;
      check_counter(8'(a), zero, context_text);
    end
    expected_hyps = 0;
    expected_frame_count = 0;
    expected_rejected = 0;
    expected_parity = 0;
  endtask

  task automatic expect_counters_cleared();
    expected_hyps = 0;
    expected_frame_count = 0;
    expected_rejected = 0;
    expected_parity = 0;
  endtask

  // the clear crosses to clk as a toggle, so wait a few cycles before relying on it
  task automatic clear_counters();
    write_register(ADDRESS_COMMAND, 32'h1);
    command_writes++;
    repeat (4)
      axi_drive_point();
    expect_counters_cleared();
  endtask

  task automatic check_idle_status(input logic [127:0] record, input string context_text);
    logic [31:0] data;
    read_register(ADDRESS_STATUS, data);
    if (data[0] !== 1'b0 || data[3:1] !== 3'd0 || data[5:4] !== record[109:108]
        || data[27:16] !== record[127:116] || data[15:6] !== '0 || data[31:28] !== '0) begin
      register_mismatches++;
      report($sformatf("%s: STATUS reads 0x%08h, expected idle, status %0d, frame %0d",
                       context_text, data, record[109:108], record[127:116]));
    end
  endtask

  // match source

  bit beat_busy = 1'b0;
  logic [127:0] beat_data;
  bit beat_first;
  bit beat_last;

  initial begin
    forever begin
      wait (beat_busy);
      beat_transfer(beat_data, beat_first, beat_last);
      beat_busy = 1'b0;
    end
  end

  task automatic send_beat(input logic [127:0] data, input bit first, input bit last);
    beat_data = data;
    beat_first = first;
    beat_last = last;
    beat_busy = 1'b1;
    wait (!beat_busy);
  endtask

  task automatic beat_transfer(input logic [127:0] data, input bit first, input bit last);
    int waited = 0;
    int limit = 20000;

    // a beat may wait for the records of every frame before it
    foreach (expected_frames[k])
      limit += record_limit(expected_frames[k]);
    match_data = data;
    match_first = first;
    match_last = last;
    match_valid = 1'b1;
    forever begin
      @(clk_sample);
      if (match_ready === 1'b1)
        break;
      waited++;
      if (waited > limit)
        fatal($sformatf("match input stalled for %0d cycles (beat first %0d last %0d)", waited,
                      first, last));
    end
    @(negedge clk);
    match_valid = 1'b0;
  endtask

  task automatic gap();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      repeat ($urandom_range(gap_max, 1))
        @(negedge clk);
  endtask

  // injection 1 puts a beat with bad parity after the header, injection 2
  // moves match_last to a beat with bad parity after the last one
  task automatic send_frame(input int id, input bit cut, input int injection, input int from_beat,
                            input int to_beat, input bit now);
    logic [131:0] beat;
    logic [127:0] spoiled;
    bit last;
    int end_beat;
    if (!now)
      @(negedge clk);
    spoiled = frame_length[id] > 1 ? beat_memory[frame_start[id] + 1][127:0] : 128'h0;
    spoiled[0] = ~spoiled[0];
    end_beat = to_beat < 0 ? frame_length[id] : to_beat;
    for (int k = from_beat; k < end_beat; k++) begin
      beat = beat_memory[frame_start[id] + k];
      last = beat[128];
      if (k == frame_length[id] - 1 && (cut || injection == 2))
        last = 1'b0;
      if (k > 0)
        gap();
      send_beat(beat[127:0], beat[129], last);
      if (k == 0 && injection == 1)
        send_beat(spoiled, 1'b0, 1'b0);
      if (k == frame_length[id] - 1 && injection == 2)
        send_beat(spoiled, 1'b0, !cut);
    end
  endtask

  task automatic expect_frame(input int id, input bit cut, input int injection);
    logic [127:0] record;
    record = expect_memory[id];
    if (cut)
      record[CUT_FLAG] = 1'b1;
    if (injection != 0)
      record[PARITY_FLAG] = 1'b1;
    expected_records.push_back(record);
    expected_frames.push_back(id);
    expected_extra_parity.push_back(injection != 0 ? 1 : 0);
  endtask

  task automatic abandon_frames();
    expected_records.delete();
    expected_frames.delete();
    expected_extra_parity.delete();
  endtask

  task automatic set_frame_registers_body(input int id);
    for (int r = 0; r < REGISTERS; r++)
      write_register(8'(4 * r), frame_register(id, r));
  endtask

  // generous: the specification bounds the search, not collect and refit
  function automatic int record_limit(input int id);
    int limit;
    limit = frame_register(id, 3) == 0 ? 1 : int'(frame_register(id, 3));
    return 1000 * limit + 64 * frame_length[id] + 200000;
  endfunction

  task automatic wait_records(input string context_text);
    int waited = 0;
    int limit = 0;
    foreach (expected_frames[k])
      limit += record_limit(expected_frames[k]);
    while (expected_records.size() != 0) begin
      @(clk_sample);
      waited++;
      if (waited > limit)
        fatal($sformatf("%s: no record after %0d cycles, the match input is held", context_text,
                        waited));
    end
  endtask

  // writes other values to every setting while the frame runs
  task automatic scribble(input int id, input int headers_before);
    logic [31:0] value;
    while (headers_accepted == headers_before)
      @(clk_sample);
    repeat ($urandom_range(6))
      axi_drive_point();
    for (int r = 0; r < REGISTERS; r++) begin
      value = $urandom() & field_mask(r);
      if (value == frame_register(id, r))
        value = value ^ 32'h1;
      write_register(8'(4 * r), value);
    end
    check_settings_body("settings written during a frame");
  endtask

  task automatic play_frame_body(input int id, input bit cut, input bit scribbled,
                                 input int injection);
    int headers_before;
    if (injection == 1 && frame_length[id] == 1)
      injection = 2;
    set_frame_registers_body(id);
    expect_frame(id, cut, injection);
    headers_before = headers_accepted;
    fork
      send_frame(id, cut, injection, 0, -1, 1'b0);
      if (scribbled)
        scribble(id, headers_before);
    join
  endtask

  // plays frames in order, following a frame without match_last at once
  task automatic play_checked_body(input int id, input bit scribbled, input int injection);
    play_frame_body(id, 1'b0, scribbled, injection);
    if (!frame_ends[id])
      return;
    wait_records(frame_label(id));
    check_counters_body(frame_label(id));
    if (expected_records.size() == 0)
      check_idle_status(last_record, frame_label(id));
  endtask

  // frame-level work runs in one process, so that its code is not copied
  // into every test
  localparam int DO_REGISTERS = 1;
  localparam int DO_SETTINGS = 2;
  localparam int DO_COUNTERS = 3;
  localparam int DO_COUNTERS_CLEAR = 4;
  localparam int DO_FRAME = 5;
  localparam int DO_CHECKED = 6;

  int operation = 0;
  int operation_frame;
  bit operation_cut;
  bit operation_scribble;
  int operation_injection;
  string operation_text;

  initial begin
    forever begin
      wait (operation != 0);
      case (operation)
        DO_REGISTERS: set_frame_registers_body(operation_frame);
        DO_SETTINGS: check_settings_body(operation_text);
        DO_COUNTERS: check_counters_body(operation_text);
        DO_COUNTERS_CLEAR: check_counters_clear_body(operation_text);
        DO_FRAME: play_frame_body(operation_frame, operation_cut, operation_scribble,
                                  operation_injection);
        default: play_checked_body(operation_frame, operation_scribble, operation_injection);
      endcase
      operation = 0;
    end
  end

  task automatic run_operation(input int code, input int id, input bit cut, input bit scribbled,
                               input int injection, input string text);
    operation_frame = id;
    operation_cut = cut;
    operation_scribble = scribbled;
    operation_injection = injection;
    operation_text = text;
    operation = code;
    wait (operation == 0);
  endtask

  task automatic set_frame_registers(input int id);
    run_operation(DO_REGISTERS, id, 1'b0, 1'b0, 0, "");
  endtask

  task automatic check_settings(input string context_text);
    run_operation(DO_SETTINGS, 0, 1'b0, 1'b0, 0, context_text);
  endtask

  task automatic check_counters(input string context_text);
    run_operation(DO_COUNTERS, 0, 1'b0, 1'b0, 0, context_text);
  endtask

  task automatic check_counters_clear(input string context_text);
    run_operation(DO_COUNTERS_CLEAR, 0, 1'b0, 1'b0, 0, context_text);
  endtask

  task automatic play_frame(input int id, input bit cut, input bit scribbled, input int injection);
    run_operation(DO_FRAME, id, cut, scribbled, injection, "");
  endtask

  task automatic play_checked(input int id, input bit scribbled, input int injection);
    run_operation(DO_CHECKED, id, 1'b0, scribbled, injection, "");
  endtask

  task automatic play_folder(input int folder, input int scribble_percent);
    for (int id = folder_base[folder]; id < folder_base[folder] + folder_count[folder]; id++)
      play_checked(id, $urandom_range(99) < scribble_percent, 0);
  endtask

  // resets

  task automatic initial_reset(input int core_cycles, input int axi_cycles);
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (core_cycles)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles)
          @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
    join
    for (int r = 0; r < REGISTERS; r++)
      shadow[r] = reset_value(r);
    expect_counters_cleared();
    checking = 1'b1;
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    abandon_frames();
    repeat (length)
      @(negedge clk);
    rst_n = 1'b1;
    expect_counters_cleared();
  endtask

  task automatic axi_reset(input int length);
    aresetn = 1'b0;
    axi_idle();
    repeat (length)
      @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
    for (int r = 0; r < REGISTERS; r++)
      shadow[r] = reset_value(r);
  endtask

  task automatic wait_phase(input int phase, output bit seen);
    logic [31:0] data;
    int records_before;
    records_before = records_accepted;
    seen = 1'b0;
    while (records_accepted == records_before && !pose_valid) begin
      read_register(ADDRESS_STATUS, data);
      if (data[3:1] == 3'(phase)) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // frame choice

  function automatic int find_frame(input int folder, input int least, input int most,
                                    input bit refined);
    int best = -1;
    for (int id = folder_base[folder]; id < folder_base[folder] + folder_count[folder]; id++) begin
      if (!frame_ends[id] || frame_header_bad[id] || frame_bad[id] != 0)
        continue;
      if (frame_matches(id) < least || frame_matches(id) > most)
        continue;
      if (refined && !expect_memory[id][110])
        continue;
      if (best < 0 || expect_memory[id][107:96] > expect_memory[best][107:96])
        best = id;
    end
    return best;
  endfunction

  // a frame that searches but ends soon, for checks after a reset
  function automatic int find_quick_frame(input int folder, input int least);
    int best = -1;
    int cost;
    int best_cost = 0;
    for (int id = folder_base[folder]; id < folder_base[folder] + folder_count[folder]; id++) begin
      if (!frame_ends[id] || frame_header_bad[id] || frame_bad[id] != 0
          || frame_matches(id) < least || expect_memory[id][109] != 1'b0)
        continue;
      cost = frame_length[id] + 2 * 600 * int'(frame_counter(id, HYPS_WORD))
             + 64 * int'(frame_register(id, 4)) * int'(expect_memory[id][107:96]);
      if (best < 0 || cost < best_cost) begin
        best = id;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  function automatic bit differs_from_reset(input int id);
    for (int r = 0; r < REGISTERS; r++)
      if (frame_register(id, r) != reset_value(r))
        return 1'b1;
    return 1'b0;
  endfunction

  // workload

  function automatic bit same_but_limit(input int first, input int second);
    logic [127:0] a;
    logic [127:0] b;
    if (frame_length[first] != frame_length[second])
      return 1'b0;
    for (int r = 0; r < REGISTERS; r++)
      if (r != 3 && frame_register(first, r) != frame_register(second, r))
        return 1'b0;
    if (frame_register(first, 3) == frame_register(second, 3))
      return 1'b0;
    for (int k = 0; k < frame_length[first]; k++) begin
      a = beat_memory[frame_start[first] + k][127:0];
      b = beat_memory[frame_start[second] + k][127:0];
      if (k == 0) begin
        a[127:126] = '0;
        b[127:126] = '0;
        a[59:48] = '0;
        b[59:48] = '0;
      end
      if (a != b || beat_memory[frame_start[first] + k][131:128]
                    != beat_memory[frame_start[second] + k][131:128])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_workload();
    longint search_total;
    longint hyps_total;
    longint search_before;
    longint hyps_before;
    logic [31:0] data;
    real batch_cycles;
    real frame_batch_cycles [MAX_FRAMES];
    int low_frame = -1;
    int short_frame = -1;
    int long_frame = -1;
    int timed_frame = -1;

    load_folder(WORKLOAD);
    initial_reset(32, 16);
    clear_counters();

    // the frame with seven refit iterations is timed by its own run
    search_before = 0;
    hyps_before = 0;
    for (int id = folder_base[WORKLOAD]; id < frames_loaded; id++) begin
      if (frame_register(id, 4) == 32'd7) begin
        timed_frame = id;
        continue;
      end
      play_checked(id, 1'b0, 0);
      read_register(ADDRESS_SEARCH_CYCLES, data);
      search_total = longint'(data);
      read_register(ADDRESS_HYPS_SCORED, data);
      hyps_total = longint'(data);
      frame_batch_cycles[id] = 0.0;
      if (hyps_total > hyps_before) begin
        frame_batch_cycles[id] = real'(search_total - search_before)
                                 / (real'(hyps_total - hyps_before) / 2.0);
        $display("%s: N %0d, %0d hypotheses, %0d search cycles, %0.1f a batch, frame %0d cycles",
                 frame_label(id), frame_matches(id), hyps_total - hyps_before,
                 search_total - search_before, frame_batch_cycles[id], frame_cycles[id]);
        if (expect_memory[id][109:108] == 2'd1
            && (low_frame < 0 || expect_memory[id][107:96] < expect_memory[low_frame][107:96]))
          low_frame = id;
      end
      search_before = search_total;
      hyps_before = hyps_total;
    end

    if (hyps_total == 0)
      fatal("no hypotheses scored in the workload");
    batch_cycles = real'(search_total) / (real'(hyps_total) / 2.0);
    $display("FIGURE batch_cycles %0.1f", batch_cycles);
    if (batch_cycles > BATCH_CYCLES_LIMIT)
      bench_error($sformatf("batch_cycles %0.1f above %0.0f", batch_cycles, BATCH_CYCLES_LIMIT));

    // frame-time cross-check on the two frames that differ in the batch limit
    for (int a = folder_base[WORKLOAD]; a < frames_loaded; a++)
      for (int b = folder_base[WORKLOAD]; b < frames_loaded; b++)
        if (short_frame < 0 && a != timed_frame && b != timed_frame
            && frame_register(a, 3) < frame_register(b, 3) && same_but_limit(a, b)) begin
          short_frame = a;
          long_frame = b;
        end
    if (short_frame < 0 || frame_cycles[short_frame] < 0 || frame_cycles[long_frame] < 0) begin
      bench_error("no pair of workload frames for the frame-time cross-check");
    end else begin
      real batches;
      real per_batch;
      batches = real'(frame_counter(long_frame, HYPS_WORD) - frame_counter(short_frame, HYPS_WORD))
                / 2.0;
      if (batches != real'(frame_register(long_frame, 3) - frame_register(short_frame, 3)))
        bench_error("cross-check frames do not both run to their batch limit");
      per_batch = real'(frame_cycles[long_frame] - frame_cycles[short_frame]) / batches;
      $display("frame-time cross-check: %s %0d cycles, %s %0d cycles, %0.1f cycles a batch",
               frame_label(short_frame), frame_cycles[short_frame], frame_label(long_frame),
               frame_cycles[long_frame], per_batch);
      if (per_batch > batch_cycles * (1.0 + CROSS_CHECK_TOLERANCE)
          || per_batch < batch_cycles * (1.0 - CROSS_CHECK_TOLERANCE))
        bench_error($sformatf("frame time gives %0.1f cycles a batch, counters %0.1f",
                              per_batch, batch_cycles));
    end
    // the lowest count among frames that ran to their limit
    if (low_frame < 0)
      bench_error("no low-inlier frame in the workload");
    else if (frame_batch_cycles[low_frame] > BATCH_CYCLES_LIMIT)
      bench_error($sformatf("%s: %0.1f cycles a batch on the low-inlier frame",
                            frame_label(low_frame), frame_batch_cycles[low_frame]));

    if (timed_frame < 0)
      bench_error("no workload frame with seven refit iterations");
  endtask

  // frame time at N = 2,048 with seven refit iterations over a full buffer, in a run of its own
  task automatic test_frame_time();
    int timed_frame = -1;

    load_folder(WORKLOAD);
    initial_reset(32, 16);
    clear_counters();
    for (int id = folder_base[WORKLOAD]; id < frames_loaded; id++)
      if (frame_register(id, 4) == 32'd7)
        timed_frame = id;
    if (timed_frame < 0 || frame_matches(timed_frame) != MAX_MATCHES
        || !expect_memory[timed_frame][110]) begin
      bench_error("no refined workload frame of 2,048 matches with seven refit iterations");
    end else begin
      play_checked(timed_frame, 1'b0, 0);
      $display("frame time: %s, N %0d, REFIT_ITERS 7, %0d cycles from header to record",
               frame_label(timed_frame), frame_matches(timed_frame), frame_cycles[timed_frame]);
      if (frame_cycles[timed_frame] < 0 || frame_cycles[timed_frame] > FRAME_CYCLES_LIMIT)
        bench_error($sformatf("frame time %0d cycles, limit %0d", frame_cycles[timed_frame],
                              FRAME_CYCLES_LIMIT));
    end
  endtask

  // edges, errors and search

  task automatic play_stale_pair();
    int full = -1;
    int short_of_one = -1;
    for (int id = folder_base[EDGES]; id < folder_base[EDGES] + folder_count[EDGES]; id++) begin
      if (frame_ends[id] && !frame_header_bad[id] && frame_bad[id] == 0 && frame_good[id] == 2048)
        full = id;
      if (frame_ends[id] && !frame_header_bad[id] && frame_bad[id] == 0 && frame_good[id] == 2047)
        short_of_one = id;
    end
    if (full < 0 || short_of_one < 0)
      fatal("edges hold no frames of 2,048 and 2,047 matches");

    // 2,047 right after 2,048, so stale words would be read
    for (int id = folder_base[EDGES]; id < folder_base[EDGES] + folder_count[EDGES]; id++) begin
      if (id == short_of_one)
        continue;
      play_checked(id, id % 2 == 0, 0);
      if (id == full)
        play_checked(short_of_one, 1'b0, 0);
    end
  endtask

  task automatic test_edges();
    load_folder(EDGES);
    initial_reset(32, 16);
    clear_counters();
    gap_percent = 10;
    pose_ready_mode = 1;
    pose_ready_percent = 40;
    play_stale_pair();
  endtask

  task automatic play_cut_pair(input int first, input int second, input int injection);
    set_frame_registers(first);
    expect_frame(first, 1'b1, injection);
    send_frame(first, 1'b1, injection, 0, -1, 1'b0);
    play_checked(second, 1'b0, 0);
  endtask

  task automatic test_errors();
    int medium_frame;
    load_folder(ERRORS);
    load_folder(EDGES);
    initial_reset(32, 16);
    clear_counters();
    gap_percent = 5;
    pose_ready_mode = 1;
    pose_ready_percent = 70;
    play_folder(ERRORS, 100);

    // cuts and bad beats made from whole frames
    medium_frame = find_quick_frame(ERRORS, 30);
    for (int id = folder_base[ERRORS]; id < folder_base[ERRORS] + folder_count[ERRORS]; id++)
      if (frame_ends[id] && id != medium_frame && frame_length[id] <= 200)
        play_cut_pair(id, medium_frame, id % 3);
    play_cut_pair(folder_base[EDGES], folder_base[EDGES] + 1, 0);
    for (int id = folder_base[EDGES]; id < folder_base[EDGES] + 4; id++) begin
      play_checked(id, 1'b0, 1);
      play_checked(id, 1'b0, 2);
    end
  endtask

  task automatic test_search();
    load_folder(SEARCH);
    load_folder(CORNERS);
    load_folder(BOUNDARY);
    initial_reset(32, 16);
    clear_counters();
    gap_percent = 20;
    pose_ready_mode = 1;
    pose_ready_percent = 50;
    play_folder(SEARCH, 60);
    play_folder(CORNERS, 60);
    play_folder(BOUNDARY, 60);
  endtask

  task automatic test_thresholds();
    load_folder(SCREEN);
    load_folder(STOP);
    load_folder(LIMITS);
    load_folder(FAR);
    initial_reset(32, 16);
    clear_counters();
    gap_percent = 20;
    pose_ready_mode = 1;
    pose_ready_percent = 50;
    play_folder(SCREEN, 50);
    play_folder(LIMITS, 50);
    play_folder(FAR, 50);

    // slow loads, so that the hypothesis queue is full when the search begins
    gap_percent = 100;
    gap_max = 12;
    play_folder(STOP, 50);
  endtask

  // random mix with frames sent back to back

  task automatic test_stress();
    int order [$];
    int id;
    bit cut;
    load_folder(EDGES);
    load_folder(ERRORS);
    load_folder(SEARCH);
    initial_reset(32, 16);
    clear_counters();
    gap_percent = 15;
    pose_ready_mode = 1;
    pose_ready_percent = 60;

    for (int k = folder_base[EDGES]; k < frames_loaded; k++)
      if (frame_length[k] <= 201)
        order.push_back(k);
    order.shuffle();
    while (order.size() > 20)
      void'(order.pop_back());
    foreach (order[k]) begin
      int injection;
      bit scribbled;
      id = order[k];
      cut = frame_ends[id] && $urandom_range(99) < 25;
      injection = frame_ends[id] && !cut && $urandom_range(99) < 20 ? $urandom_range(2, 1) : 0;
      scribbled = injection == 0 && $urandom_range(99) < 30;
      note($sformatf("%s, cut %0d, bad beat %0d, writes %0d", frame_label(id), cut, injection,
                     scribbled));
      play_frame(id, cut, scribbled, injection);
    end

    // a frame that ends closes the stream
    id = find_frame(SEARCH, 2, 600, 1'b0);
    play_frame(id, 1'b0, 1'b0, 0);
    wait_records("stress");
    check_counters("stress");
  endtask

  // core reset

  task automatic check_after_core_reset(input string context_text);
    check_counters_clear(context_text);
    check_settings(context_text);
  endtask

  task automatic core_reset_in_phase(input int victim, input int next, input int phase,
                                     input string context_text);
    bit seen;
    note(context_text);
    set_frame_registers(victim);
    expect_frame(victim, 1'b0, 0);
    send_frame(victim, 1'b0, 0, 0, -1, 1'b0);
    set_frame_registers(next);
    wait_phase(phase, seen);
    if (!seen) begin
      bench_error($sformatf("%s: phase %0d not seen", context_text, phase));
      wait_records(context_text);
      return;
    end
    @(negedge clk);
    core_reset(CORE_RESET_MINIMUM);

    // the next header arrives in the first cycle after the reset
    expect_frame(next, 1'b0, 0);
    send_frame(next, 1'b0, 0, 0, -1, 1'b1);
    wait_records(context_text);
    check_counters(context_text);
  endtask

  task automatic test_reset_core();
    int victim;
    int quick;
    logic [1:0] response;
    logic [31:0] data;

    load_folder(EDGES);
    load_folder(SEARCH);
    initial_reset(32, 16);
    clear_counters();
    victim = find_frame(EDGES, 200, 300, 1'b1);
    quick = find_quick_frame(SEARCH, 40);
    if (victim < 0 || quick < 0)
      fatal("no frames for the reset tests");
    play_checked(quick, 1'b0, 0);

    core_reset_in_phase(victim, quick, PHASE_SEARCH, "core reset in search");
    core_reset_in_phase(victim, quick, PHASE_COLLECT, "core reset in collect");
    core_reset_in_phase(victim, quick, PHASE_REFIT, "core reset in refit");

    // output: the held record is withdrawn
    note("core reset in output");
    pose_ready_mode = 2;
    set_frame_registers(quick);
    expect_frame(quick, 1'b0, 0);
    send_frame(quick, 1'b0, 0, 0, -1, 1'b0);
    while (pose_valid !== 1'b1)
      @(clk_sample);
    repeat (20)
      @(negedge clk);
    fork
      core_reset(100);
      begin
        repeat (10)
          @(negedge clk);
        write_register(ADDRESS_SEED, 32'h2468_ACE0);
        check_settings("access during a core reset");
      end
    join
    pose_ready_mode = 0;
    repeat (50)
      @(clk_sample);
    check_after_core_reset("core reset in output");
    play_checked(quick, 1'b0, 0);

    // an AXI access in the first cycle after the core reset
    note("AXI access after a core reset");
    @(negedge clk);
    core_reset(CORE_RESET_MINIMUM);
    fork
      axi_write(ADDRESS_SEED, 32'h0BAD_CAFE, 4'hF, 0, 0, 1'b1, response);
      axi_read(ADDRESS_THRESHOLD, 0, 1'b1, data, response);
    join
    if (data !== shadow[0]) begin
      register_mismatches++;
      report("read in the first cycle after a core reset returned the wrong value");
    end
    check_settings("access after a core reset");

    // core reset from each clk cycle of an AXI write and read
    note("core reset across AXI transfers");
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] value;
      value = $urandom() & field_mask(offset % REGISTERS);
      fork
        axi_write(8'(4 * (offset % REGISTERS)), value, 4'hF, 0, 0, 1'b0, response);
        begin
          repeat (offset + 2)
            @(negedge clk);
          core_reset(CORE_RESET_MINIMUM);
        end
      join
      if (response !== OKAY)
        protocol_error($sformatf("write answered %0d across a core reset", response));
      fork
        axi_read(8'(4 * (offset % REGISTERS)), 0, 1'b0, data, response);
        begin
          repeat (offset + 2)
            @(negedge clk);
          core_reset(CORE_RESET_MINIMUM);
        end
      join
      if (response !== OKAY || data !== shadow[offset % REGISTERS]) begin
        register_mismatches++;
        report($sformatf("read across a core reset at offset %0d returned 0x%08h", offset, data));
      end
    end
    check_after_core_reset("core reset across AXI transfers");
    play_checked(quick, 1'b0, 0);

    // after an odd number of clears a core reset must not issue another
    note("core reset after an odd number of clears");
    if (command_writes % 2 == 0)
      clear_counters();
    play_checked(quick, 1'b0, 0);
    set_frame_registers(quick);
    @(negedge clk);
    core_reset(CORE_RESET_MINIMUM);
    expect_frame(quick, 1'b0, 1);
    send_frame(quick, 1'b0, 1, 0, -1, 1'b1);
    wait_records("core reset after an odd number of clears");
    check_counters("core reset after an odd number of clears");

    // load, last because a fault here holds the match input
    note("core reset in load");
    set_frame_registers(victim);
    expect_frame(victim, 1'b0, 0);
    send_frame(victim, 1'b0, 0, 0, frame_length[victim] / 2, 1'b0);
    @(negedge clk);
    core_reset(CORE_RESET_MINIMUM);
    send_frame(victim, 1'b0, 0, frame_length[victim] / 2, -1, 1'b1);
    check_after_core_reset("core reset in load");
    play_checked(quick, 1'b0, 0);
  endtask

  // register reset

  task automatic axi_reset_during_frame(input int id, input int phase, input string context_text);
    bit seen;
    logic [1:0] response;
    logic [31:0] data;
    set_frame_registers(id);
    expect_frame(id, 1'b0, 0);
    if (phase == 1) begin
      fork
        send_frame(id, 1'b0, 0, 0, -1, 1'b0);
        begin
          repeat (frame_length[id] / 2)
            @(negedge clk);
          axi_reset(AXI_RESET_MINIMUM);
        end
      join
    end else begin
      send_frame(id, 1'b0, 0, 0, -1, 1'b0);
      wait_phase(phase, seen);
      if (!seen)
        bench_error($sformatf("%s: phase %0d not seen", context_text, phase));
      @(negedge clk);
      axi_reset(AXI_RESET_MINIMUM);

      // accesses in the first cycle after the reset
      fork
        axi_write(ADDRESS_SEED, 32'h1357_9BDF, 4'hF, 0, 0, 1'b1, response);
        axi_read(ADDRESS_THRESHOLD, 0, 1'b1, data, response);
      join
      if (data !== reset_value(0)) begin
        register_mismatches++;
        report($sformatf("%s: THRESHOLD read in the first cycle after reset gave 0x%08h",
                         context_text, data));
      end
    end
    check_settings(context_text);
    wait_records(context_text);
    check_counters(context_text);
  endtask

  task automatic test_reset_axi();
    int quick;
    int collected;
    logic [1:0] response;
    logic [31:0] data;

    load_folder(SEARCH);
    initial_reset(32, 16);
    clear_counters();
    if (command_writes % 2 == 0)
      clear_counters();
    quick = find_quick_frame(SEARCH, 100);
    collected = find_frame(SEARCH, 100, 300, 1'b1);
    if (quick < 0 || collected < 0 || !differs_from_reset(quick)
        || !differs_from_reset(collected))
      fatal("no frames for the reset tests");
    play_checked(quick, 1'b0, 0);

    axi_reset_during_frame(quick, 1, "register reset in load");
    axi_reset_during_frame(quick, PHASE_SEARCH, "register reset in search");
    axi_reset_during_frame(collected, PHASE_COLLECT, "register reset in collect");

    // record held at the output
    pose_ready_mode = 2;
    set_frame_registers(quick);
    expect_frame(quick, 1'b0, 0);
    send_frame(quick, 1'b0, 0, 0, -1, 1'b0);
    while (pose_valid !== 1'b1)
      @(clk_sample);
    @(negedge clk);
    axi_reset(2 * AXI_RESET_MINIMUM);
    pose_ready_mode = 0;
    wait_records("register reset in output");
    check_settings("register reset in output");
    check_counters("register reset in output");

    // register reset from each clk cycle of an AXI write and read
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_write(8'(4 * (offset % REGISTERS)), ~reset_value(offset % REGISTERS)
                  & field_mask(offset % REGISTERS), 4'hF, 0, 0, 1'b0, response);
        begin
          repeat (offset + 2)
            @(negedge clk);
          axi_reset(AXI_RESET_MINIMUM);
        end
      join
      check_settings($sformatf("register reset at offset %0d of a write", offset));
      write_register(8'(4 * (offset % REGISTERS)), 32'h5A5A_5A5A & field_mask(offset % REGISTERS));
      fork
        axi_read(8'(4 * (offset % REGISTERS)), 0, 1'b0, data, response);
        begin
          repeat (offset + 2)
            @(negedge clk);
          axi_reset(AXI_RESET_MINIMUM);
        end
      join
      check_settings($sformatf("register reset at offset %0d of a read", offset));
    end
    check_counters("register reset across AXI transfers");

    // a third clear, then a register reset that must not issue another
    clear_counters();
    clear_counters();
    play_checked(quick, 1'b0, 0);
    @(negedge clk);
    axi_reset(AXI_RESET_MINIMUM);
    repeat (20)
      @(negedge clk);
    check_counters("register reset after an odd number of clears");
    play_checked(quick, 1'b0, 0);
  endtask

  // both resets

  task automatic both_resets(input int core_length, input int axi_length, input int axi_delay);
    fork
      begin
        repeat (axi_delay)
          @(negedge clk);
        axi_reset(axi_length);
      end
      core_reset(core_length);
    join
  endtask

  task automatic test_reset_both();
    int medium_frame;
    int small_frame;
    bit seen;
    logic [1:0] response;
    logic [31:0] data;

    load_folder(EDGES);
    load_folder(SEARCH);
    medium_frame = find_frame(EDGES, 200, 300, 1'b1);
    small_frame = find_quick_frame(SEARCH, 40);
    if (medium_frame < 0 || small_frame < 0)
      fatal("no frames for the reset tests");

    // minimum lengths from the start state
    initial_reset(CORE_RESET_MINIMUM, AXI_RESET_MINIMUM);
    check_settings("after the first reset");
    check_counters_clear("after the first reset");
    play_checked(medium_frame, 1'b0, 0);

    // both resets during a search, released in either order
    for (int order = 0; order < 3; order++) begin
      set_frame_registers(small_frame);
      expect_frame(small_frame, 1'b0, 0);
      send_frame(small_frame, 1'b0, 0, 0, -1, 1'b0);
      wait_phase(PHASE_SEARCH, seen);
      if (!seen)
        bench_error("both resets: search phase not seen");
      @(negedge clk);
      case (order)
        0: both_resets(CORE_RESET_MINIMUM, AXI_RESET_MINIMUM, 0);
        1: both_resets(3 * CORE_RESET_MINIMUM, AXI_RESET_MINIMUM, 3);
        default: both_resets(CORE_RESET_MINIMUM, 3 * AXI_RESET_MINIMUM, 1);
      endcase
      check_settings("both resets in search");
      check_counters_clear("both resets in search");
      play_checked(small_frame, 1'b0, 0);
    end

    // both resets from each clk cycle of an AXI write and read
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_write(ADDRESS_BATCH_LIMIT, 32'h0000_1234, 4'hF, 0, 0, 1'b0, response);
        begin
          repeat (offset + 2)
            @(negedge clk);
          both_resets(CORE_RESET_MINIMUM, AXI_RESET_MINIMUM, 0);
        end
      join
      check_settings($sformatf("both resets at offset %0d of a write", offset));
      write_register(ADDRESS_PAIR_DISTANCE, 32'h0000_0077);
      fork
        axi_read(ADDRESS_PAIR_DISTANCE, 0, 1'b0, data, response);
        begin
          repeat (offset + 2)
            @(negedge clk);
          both_resets(CORE_RESET_MINIMUM, AXI_RESET_MINIMUM, 0);
        end
      join
      check_settings($sformatf("both resets at offset %0d of a read", offset));
    end
    check_counters_clear("both resets across AXI transfers");

    // each alone at its minimum, with an access in the first cycle after
    @(negedge clk);
    axi_reset(AXI_RESET_MINIMUM);
    axi_read(ADDRESS_CONFIDENCE, 0, 1'b1, data, response);
    if (response !== OKAY || data !== reset_value(1)) begin
      register_mismatches++;
      report($sformatf("read in the first cycle after a register reset gave 0x%08h", data));
    end
    set_frame_registers(small_frame);
    @(negedge clk);
    core_reset(CORE_RESET_MINIMUM);
    expect_frame(small_frame, 1'b0, 0);
    send_frame(small_frame, 1'b0, 0, 0, -1, 1'b1);
    wait_records("core reset alone");
    check_counters("core reset alone");
    play_checked(small_frame, 1'b0, 0);
  endtask

  // registers

  task automatic test_registers();
    logic [1:0] response;
    logic [1:0] read_answer;
    logic [31:0] data;
    logic [31:0] old_value;
    int small_frame;
    int errors_frame;
    logic [7:0] bad_addresses [14] = '{8'h1C, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02,
                                       8'h03, 8'h05, 8'h0E, 8'h19, 8'h22, 8'h37};

    load_folder(SEARCH);
    load_folder(ERRORS);
    initial_reset(32, 16);
    small_frame = find_quick_frame(SEARCH, 40);
    errors_frame = folder_base[ERRORS];
    if (small_frame < 0)
      fatal("no frame for the register tests");

    // reset values
    check_settings("reset values");
    check_register(ADDRESS_COMMAND, 32'h0, "COMMAND reads 0");
    check_counters_clear("counters after reset");
    read_register(ADDRESS_STATUS, data);
    if (data[3:0] !== 4'h0 || data[15:6] !== '0 || data[31:28] !== '0) begin
      register_mismatches++;
      report($sformatf("STATUS after reset reads 0x%08h", data));
    end

    // fields and unused bits
    for (int r = 0; r < REGISTERS; r++) begin
      write_register(8'(4 * r), 32'hFFFF_FFFF);
      check_settings("all ones written");
      write_register(8'(4 * r), 32'h0);
      check_settings("zero written");
      write_register(8'(4 * r), 32'hA5C3_5A3C);
      check_settings("pattern written");
    end

    // byte enables
    for (int r = 0; r < REGISTERS; r++)
      for (int strobe = 0; strobe < 16; strobe++) begin
        logic [1:0] dummy;
        axi_write(8'(4 * r), $urandom(), 4'(strobe), 0, 0, 1'b0, dummy);
        if (dummy !== OKAY)
          protocol_error("write with byte enables not answered OKAY");
        check_register(8'(4 * r), shadow[r], $sformatf("byte enables %04b", strobe));
      end

    // read-only registers ignore writes
    play_checked(small_frame, 1'b0, 0);
    for (int a = int'(ADDRESS_STATUS); a <= int'(ADDRESS_FRAMES); a += 4) begin
      axi_write(8'(a), 32'hFFFF_FFFF, 4'hF, 0, 0, 1'b0, response);
      if (response !== OKAY)
        protocol_error($sformatf("write to %s answered %0d", register_name(8'(a)), response));
    end
    check_counters("writes to read-only registers");
    check_idle_status(last_record, "writes to read-only registers");
    check_settings("writes to read-only registers");

    // unmapped and unaligned addresses
    foreach (bad_addresses[k]) begin
      axi_write(bad_addresses[k], 32'hFFFF_FFFF, 4'hF, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        protocol_error($sformatf("write to 0x%02h answered %0d", bad_addresses[k], response));
      axi_read(bad_addresses[k], 0, 1'b0, data, response);
      if (response !== SLVERR || data !== 32'h0)
        protocol_error($sformatf("read of 0x%02h answered %0d with 0x%08h", bad_addresses[k],
                                 response, data));
    end
    check_settings("unmapped and unaligned accesses");
    check_counters("unmapped and unaligned accesses");

    // address and data in either order
    for (int k = 0; k < 8; k++) begin
      axi_write(ADDRESS_SEED, $urandom(), 4'hF, k % 4, (k / 4) * 3 + (k % 2), 1'b0, response);
      if (response !== OKAY)
        protocol_error("write with address and data apart not answered OKAY");
      check_settings($sformatf("address and data apart, case %0d", k));
    end

    // read and write of one register accepted together
    for (int r = 0; r < REGISTERS; r++) begin
      bit together = 1'b0;
      for (int attempt = 0; attempt < 4 && !together; attempt++) begin
        old_value = shadow[r];
        axi_drive_point();
        fork
          axi_write(8'(4 * r), ~old_value, 4'hF, 0, 0, 1'b1, response);
          axi_read(8'(4 * r), 0, 1'b1, data, read_answer);
        join
        together = write_accepted == read_accepted;
        if (together && data !== old_value) begin
          register_mismatches++;
          report($sformatf("%s read with a write in the same cycle gave 0x%08h, expected 0x%08h",
                           register_name(8'(4 * r)), data, old_value));
        end
      end
      if (!together)
        bench_error("read and write never accepted in the same cycle");
      check_settings("read and write together");
    end

    // counters clear
    play_checked(errors_frame, 1'b0, 0);
    play_checked(small_frame, 1'b0, 0);
    write_register(ADDRESS_COMMAND, 32'h0);
    repeat (4)
      axi_drive_point();
    check_counters("COMMAND written with 0");
    axi_write(ADDRESS_COMMAND + 8'h1, 32'hFFFF_FFFF, 4'hF, 0, 0, 1'b0, response);
    if (response !== SLVERR)
      protocol_error($sformatf("write to 0x%02h answered %0d", ADDRESS_COMMAND + 8'h1, response));
    repeat (4)
      axi_drive_point();
    check_counters("COMMAND at an unaligned address");
    clear_counters();
    check_counters_clear("after COMMAND");
    play_checked(errors_frame, 1'b0, 0);
    clear_counters();
    check_counters_clear("after a second COMMAND");
    play_checked(small_frame, 1'b0, 0);
  endtask

  // main

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    match_valid = 1'b0;
    match_data = '0;
    match_first = 1'b0;
    match_last = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    axi_idle();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    write_accepted = 0;
    read_accepted = 0;
    for (int r = 0; r < REGISTERS; r++)
      shadow[r] = reset_value(r);

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test_name)
      "workload": test_workload();
      "frame_time": test_frame_time();
      "edges": test_edges();
      "errors": test_errors();
      "search": test_search();
      "thresholds": test_thresholds();
      "stress": test_stress();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "registers": test_registers();
      default: fatal({"unknown test '", test_name, "'"});
    endcase

    // nothing may be left over
    repeat (100)
      @(clk_sample);
    if (expected_records.size() != 0)
      bench_error($sformatf("%0d records outstanding at the end", expected_records.size()));
    finish_run();
  end

endmodule
