`timescale 1ns/1ps

module roundtrip_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_FRAMES = 64;
  localparam int REGISTERS = 6;
  localparam int MAX_DECISIONS = 256;
  localparam int RUN_LIMIT = 400000;
  localparam int AXI_TIMEOUT = 64;

  // frame sizes of tests/roundtrip/frames, in folder order
  localparam int SIZES = 10;
  localparam int MATCH_COUNTS [SIZES] = '{2, 3, 8, 64, 128, 200, 255, 256, 257, 2048};

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic         match_valid;
  logic         match_ready;
  logic [127:0] match_data;
  logic         match_first;
  logic         match_last;
  logic         pose_valid;
  logic         pose_ready;
  logic [127:0] pose_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         scan_mode;

  sawyer_ransac dut (
    .*,
    .scan_in  ('0),
    .scan_out ()
  );

  // aclk rises with every second clk edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // settings
  string folder;
  string path;
  int frame;
  int limit;
  bit verbose;
  int errors = 0;

  task automatic fail(input string text);
    $display("ROUNDTRIP ERROR %s", text);
    errors++;
  endtask

  // case files
  logic [131:0] beats [MAX_BEATS];
  logic [31:0]  frame_table [MAX_FRAMES + 1];
  logic [31:0]  settings [MAX_FRAMES * REGISTERS];
  logic [127:0] records [MAX_FRAMES];

  // ports are driven at the falling edge of clk and read 100 ps later, well away from either clock
  task automatic sample_point();
    @(negedge clk);
    #0.1;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;

    // aclk is low at the falling clk edge just before its own rising edge
    while (!(address_done && data_done)) begin
      do
        @(negedge clk);
      while (aclk !== 1'b0);
      #0.1;
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%02h not accepted", address));
        return;
      end
    end
    do begin
      do
        @(negedge clk);
      while (aclk !== 1'b0);
      #0.1;
      waited++;
    end while (axi_bvalid !== 1'b1 && waited <= AXI_TIMEOUT);
    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00)
      fail($sformatf("write to 0x%02h answered %b", address, axi_bresp));
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic send_beat(input logic [131:0] beat);
    bit taken;
    match_data = beat[127:0];
    match_first = beat[129];
    match_last = beat[128];
    match_valid = 1'b1;
    do begin
      #0.1;
      taken = match_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    match_valid = 1'b0;
  endtask

  // loop measurement, cycles counted at the sample point
  longint cycle = 0;
  longint count_cycles [$];
  longint decision_start [MAX_DECISIONS];
  bit decision_stop [MAX_DECISIONS];
  longint decision_held [MAX_DECISIONS];
  int decisions = 0;
  int held [4];
  bit stop_check [4];
  bit discard_counts = 1'b0;
  logic [127:0] record;
  bit record_seen = 1'b0;

  logic [3:0] count_final;
  logic [3:0] decide_in;
  logic [3:0] stop_in;
  logic [3:0] lane_marks_clear;

  // the final count of a batch stands in the lane count registers unless a stop discards it
  assign count_final[0] = dut.u_score0.u_lane_ctl.count_done && !dut.u_score0.abort;
  assign count_final[1] = dut.u_score1.u_lane_ctl.count_done && !dut.u_score1.abort;
  assign count_final[2] = dut.u_score2.u_lane_ctl.count_done && !dut.u_score2.abort;
  assign count_final[3] = dut.u_score3.u_lane_ctl.count_done && !dut.u_score3.abort;

  assign decide_in = {dut.u_score3.decide, dut.u_score2.decide, dut.u_score1.decide, dut.u_score0.decide};
  assign stop_in   = {dut.u_score3.stop, dut.u_score2.stop, dut.u_score1.stop, dut.u_score0.stop};

  assign lane_marks_clear[0] = dut.u_score0.u_lane_ctl.stage_valid == '0 && !dut.u_score0.u_lane_ctl.count_done;
  assign lane_marks_clear[1] = dut.u_score1.u_lane_ctl.stage_valid == '0 && !dut.u_score1.u_lane_ctl.count_done;
  assign lane_marks_clear[2] = dut.u_score2.u_lane_ctl.stage_valid == '0 && !dut.u_score2.u_lane_ctl.count_done;
  assign lane_marks_clear[3] = dut.u_score3.u_lane_ctl.stage_valid == '0 && !dut.u_score3.u_lane_ctl.count_done;

  task automatic observe();
    cycle++;

    // counts, taken from the farthest partition
    if (count_final != '0 && count_final != '1)
      fail($sformatf("cycle %0d: final counts out of step across partitions (%b)", cycle, count_final));
    if (count_final[3] && !discard_counts)
      count_cycles.push_back(cycle);

    // the tally's decision, on a batch when it adds scored hypotheses
    if (dut.u_tally.decide === 1'b1) begin
      if (decisions == MAX_DECISIONS) begin
        fail("too many decisions");
      end else begin
        if (dut.u_tally.hyps_scored != 0) begin
          if (count_cycles.size() == 0) begin
            fail($sformatf("cycle %0d: decision without a final count", cycle));
            decision_start[decisions] = -1;
          end else begin
            decision_start[decisions] = count_cycles.pop_front();
          end
        end else begin
          decision_start[decisions] = -1;
        end
        decision_stop[decisions] = dut.u_tally.decide_stop;
        decision_held[decisions] = -1;
        decisions++;
      end
      if (dut.u_tally.decide_stop === 1'b1) begin
        count_cycles.delete();
        discard_counts = 1'b1;
      end
    end

    // a stop must have cleared the lane marks in the cycle after the input register
    for (int p = 0; p < 4; p++) begin
      if (stop_check[p] && !lane_marks_clear[p])
        fail($sformatf("cycle %0d: partition %0d lane control still holds marks after a stop", cycle, p));
      stop_check[p] = 1'b0;
    end

    // the partition input register, acted on by lane control at the next edge
    for (int p = 0; p < 4; p++) begin
      if (decide_in[p] === 1'b1) begin
        if (held[p] >= decisions) begin
          fail($sformatf("cycle %0d: partition %0d received a decision that the tally did not make", cycle, p));
        end else begin
          if (stop_in[p] !== decision_stop[held[p]])
            fail($sformatf("cycle %0d: partition %0d received the wrong stop flag", cycle, p));
          if (cycle + 1 > decision_held[held[p]])
            decision_held[held[p]] = cycle + 1;
          held[p]++;
        end
        if (stop_in[p] === 1'b1) begin
          stop_check[p] = 1'b1;
          if (p == 3)
            discard_counts = 1'b0;
        end
      end
    end

    if (pose_valid === 1'b1 && pose_ready === 1'b1 && !record_seen) begin
      record = pose_data;
      record_seen = 1'b1;
    end
  endtask

  initial begin
    forever begin
      sample_point();
      observe();
    end
  end

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fail($sformatf("no record after %0d cycles", RUN_LIMIT));
    $error("ROUNDTRIP FAIL");
    $finish;
  end

  task automatic clear_measurement();
    count_cycles.delete();
    decisions = 0;
    discard_counts = 1'b0;
    record_seen = 1'b0;
    foreach (held[p]) begin
      held[p] = 0;
      stop_check[p] = 1'b0;
    end
  endtask

  int frame_count;
  int first_frame;
  int last_frame;
  int first_beat;
  int beat_count;
  int match_count;
  int measured;
  longint worst;
  longint worst_all = 0;
  longint loop;

  // one frame: settings, beats, record, then every decision's loop
  task automatic run_frame(input int k);
    clear_measurement();
    first_beat = int'(frame_table[k + 1][31:16]);
    beat_count = int'(frame_table[k + 1][15:0]);
    match_count = beat_count - 1;

    for (int r = 0; r < REGISTERS; r++)
      axi_write(8'(4 * r), settings[k * REGISTERS + r]);
    @(negedge clk);
    for (int b = 0; b < beat_count; b++)
      send_beat(beats[first_beat + b]);

    wait (record_seen);
    repeat (4) @(negedge clk);

    if (record !== records[k])
      fail($sformatf("frame %0d: record 0x%032h, model 0x%032h", k, record, records[k]));
    for (int p = 0; p < 4; p++)
      if (held[p] != decisions)
        fail($sformatf("frame %0d: partition %0d received %0d of %0d decisions", k, p, held[p], decisions));

    measured = 0;
    worst = 0;
    for (int d = 0; d < decisions; d++) begin
      if (decision_start[d] < 0) begin
        if (verbose)
          $display("  decision %0d (%s): no batch", d, decision_stop[d] ? "stop" : "keep");
        continue;
      end
      loop = decision_held[d] - decision_start[d];
      if (verbose)
        $display("  decision %0d (%s): final count in cycle %0d, held in lane control in cycle %0d, loop %0d cycles",
                 d, decision_stop[d] ? "stop" : "keep", decision_start[d], decision_held[d], loop);
      if (decision_held[d] < 0)
        fail($sformatf("frame %0d: decision %0d never reached lane control", k, d));
      else if (loop > limit)
        fail($sformatf("frame %0d: decision %0d: loop of %0d cycles exceeds %0d", k, d, loop, limit));
      if (loop > worst)
        worst = loop;
      measured++;
    end
    if (measured == 0)
      fail($sformatf("frame %0d: no decision on a batch was measured", k));
    if (worst > worst_all)
      worst_all = worst;
    $display("ROUNDTRIP FRAME %0d: N %0d, %0d decisions, worst loop %0d cycles", k, match_count, measured, worst);
  endtask

  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("limit=%d", limit))
      limit = 8;

    // the sizes of the list by default, or one frame of a case folder
    if ($value$plusargs("folder=%s", folder)) begin
      path = {"tests/cases/", folder};
      if (!$value$plusargs("frame=%d", frame))
        frame = 5;
    end else begin
      folder = "roundtrip";
      path = "tests/roundtrip/frames";
      frame = -1;
    end

    foreach (frame_table[k])
      frame_table[k] = '1;
    $readmemh({path, "/frames.hex"}, frame_table);
    $readmemh({path, "/beats.hex"}, beats);
    $readmemh({path, "/regs.hex"}, settings);
    $readmemh({path, "/expect.hex"}, records);
    frame_count = int'(frame_table[0]);
    if (frame_table[0] === '1 || frame >= frame_count) begin
      fail($sformatf("frame %0d not in %s", frame, path));
      $error("ROUNDTRIP FAIL");
      $finish;
    end
    if (frame < 0) begin
      first_frame = 0;
      last_frame = frame_count - 1;
      if (frame_count != SIZES)
        fail($sformatf("%s holds %0d frames, not %0d", path, frame_count, SIZES));
      for (int k = 0; k < SIZES && k < frame_count; k++)
        if (int'(frame_table[k + 1][15:0]) != MATCH_COUNTS[k] + 1)
          fail($sformatf("frame %0d of %s has %0d beats, not N = %0d", k, path,
                         int'(frame_table[k + 1][15:0]), MATCH_COUNTS[k]));
    end else begin
      first_frame = frame;
      last_frame = frame;
    end

    rst_n = 1'b0;
    aresetn = 1'b0;
    match_valid = 1'b0;
    match_data = '0;
    match_first = 1'b0;
    match_last = 1'b0;
    pose_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // both resets for their minimum lengths
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);

    // frames back to back, each with its own settings
    for (int k = first_frame; k <= last_frame; k++)
      run_frame(k);

    $display("FIGURE keep_stop_loop_cycles %0d", worst_all);
    if (errors == 0)
      $display("ROUNDTRIP PASS %s: %0d frames, longest loop %0d cycles, limit %0d",
               folder, last_frame - first_frame + 1, worst_all, limit);
    else
      $error("ROUNDTRIP FAIL %s: %0d errors, longest loop %0d cycles, limit %0d",
             folder, errors, worst_all, limit);
    $finish;
  end

endmodule
