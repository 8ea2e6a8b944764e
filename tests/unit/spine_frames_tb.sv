`timescale 1ns/1ps

module spine_frames_tb;

  import sawyer_pkg::*;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_BEATS = 16384;
  localparam int SEQUENCES = 3;
  localparam int SEQUENCE_STOP = 1;
  localparam int SEQUENCE_LIMIT_UP = 2;
  localparam int SEQUENCE_LIMIT_DOWN = 3;
  localparam int READY_HIGH = 0;
  localparam int READY_LATE = 1;
  localparam int READY_RANDOM = 2;
  localparam int LATE_CYCLES = 20;

  // five solver pairs of 64 cycles
  localparam int MIN_EARLY_CYCLES = 320;
  localparam int MIN_EARLY_REJECTIONS = 4;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;

  logic         match_valid = 1'b0;
  logic         match_ready;
  logic [127:0] match_data = '0;
  logic         match_first = 1'b0;
  logic         match_last = 1'b0;
  logic         pose_valid;
  logic         pose_ready = 1'b0;
  logic [127:0] pose_data;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [28:0]  scan_out;

  always #0.5 clk = !clk;

  initial begin
    #0.5;
    forever begin
      aclk = 1'b1;
      #1;
      aclk = 1'b0;
      #1;
    end
  end

  sawyer_ransac u_dut (
    .clk,
    .rst_n,
    .aclk,
    .aresetn,
    .match_valid,
    .match_ready,
    .match_data,
    .match_first,
    .match_last,
    .pose_valid,
    .pose_ready,
    .pose_data,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (29'd0),
    .scan_out
  );

  logic [143:0] beats [MAX_BEATS];
  logic [47:0]  frame_table [MAX_FRAMES + 1];
  logic [31:0]  registers [6 * MAX_FRAMES];
  logic [127:0] expected [MAX_FRAMES];
  logic [31:0]  expected_counts [2 * MAX_FRAMES];
  int           frame_total;

  int           frame_now = -1;
  int           sequence_now = 0;
  int           ready_mode = READY_HIGH;
  int           errors [SEQUENCES + 1];
  int           frames_run [SEQUENCES + 1];
  int           collisions [SEQUENCES + 1];
  int           stops_on_hyp0 [SEQUENCES + 1];
  int           stops_on_load_start [SEQUENCES + 1];
  int           early_cycles [SEQUENCES + 1];
  int           early_rejections [SEQUENCES + 1];

  function automatic void fail(input string message);
    if (frame_now < 0)
      $error("sequence %0d: %s", sequence_now, message);
    else
      $error("frame %0d: %s", frame_now, message);
    errors[sequence_now]++;
  endfunction

  // load bus sources, one at a time, from the first core reset on
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    bit match_any;
    bit frame_any;
    bit batch_any;
    match_any = (|u_dut.u_port_regs.match_load_valid) === 1'b1;
    frame_any = (|u_dut.u_port_regs.frame_load_valid) === 1'b1;
    batch_any = (|u_dut.u_port_regs.batch_load_valid) === 1'b1;
    if (u_dut.core_rst_n === 1'b0)
      core_reset_seen <= 1'b1;
    else if (core_reset_seen && (int'(match_any) + int'(frame_any) + int'(batch_any) > 1)) begin
      collisions[sequence_now]++;
      fail($sformatf("load bus driven by%s%s%s in one cycle", match_any ? " match_in" : "",
                     frame_any ? " frame_ctl" : "", batch_any ? " batch_ctl" : ""));
    end
  end

  // stops in the cycle of a batch HYP0 or of a load start, and the draw in the load phase
  always @(posedge clk) begin
    if (core_reset_seen && u_dut.core_rst_n === 1'b1) begin
      if (u_dut.u_tally.decide && u_dut.u_tally.decide_stop) begin
        if (u_dut.u_batch_ctl.load_step == 2'd1)
          stops_on_hyp0[sequence_now]++;
        else if (u_dut.u_batch_ctl.load_step == 2'd0 && u_dut.u_batch_ctl.search_active
                 && !u_dut.u_batch_ctl.stopped && !u_dut.u_batch_ctl.loaded
                 && u_dut.u_batch_ctl.available && !u_dut.u_batch_ctl.limit_reached)
          stops_on_load_start[sequence_now]++;
      end
      if (u_dut.u_frame_ctl.draw_early && !u_dut.u_frame_ctl.search_active) begin
        early_cycles[sequence_now]++;
        if (u_dut.u_batch_ctl.reject)
          early_rejections[sequence_now]++;
      end
    end
  end

  // AXI4-Lite
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    @(negedge aclk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'b1111;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (axi_awvalid && axi_awready) address_done = 1;
      if (axi_wvalid && axi_wready) data_done = 1;
      @(negedge aclk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    do @(posedge aclk); while (!axi_bvalid);
    if (axi_bresp !== 2'b00)
      fail($sformatf("write %02h: response %0d", address, axi_bresp));
    @(negedge aclk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge aclk);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do @(posedge aclk); while (!axi_arready);
    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do @(posedge aclk); while (!axi_rvalid);
    data = axi_rdata;
    if (axi_rresp !== 2'b00)
      fail($sformatf("read %02h: response %0d", address, axi_rresp));
    @(negedge aclk);
    axi_rready = 1'b0;
  endtask

  // match stream with the idle cycles of each beat
  task automatic send_frame(input int frame);
    int first_beat = int'(frame_table[frame + 1][31:16]);
    int count = int'(frame_table[frame + 1][15:0]);
    for (int b = 0; b < count; b++) begin
      repeat (int'(beats[first_beat + b][143:132])) @(negedge clk);
      @(negedge clk);
      match_valid = 1'b1;
      match_first = beats[first_beat + b][129];
      match_last  = beats[first_beat + b][128];
      match_data  = beats[first_beat + b][127:0];
      do @(posedge clk); while (!match_ready);
      @(negedge clk);
      match_valid = 1'b0;
      match_first = 1'b0;
      match_last  = 1'b0;
    end
  endtask

  // pose records, taken by the frame's pose_ready pattern
  int           records_taken = 0;
  logic [127:0] taken;
  logic [127:0] offered;
  bit           waiting = 1'b0;
  int           waited = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (waiting && (!pose_valid || pose_data !== offered))
        fail("pose record withdrawn or changed before it was taken");
      waiting = pose_valid && !pose_ready;
      offered = pose_data;
      waited  = waiting ? waited + 1 : 0;
      if (pose_valid && pose_ready) begin
        taken = pose_data;
        records_taken++;
      end
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_LATE:   pose_ready = (waited >= LATE_CYCLES);
      READY_RANDOM: pose_ready = ($urandom_range(1) == 1);
      default:      pose_ready = 1'b1;
    endcase
  end

  task automatic check_record(input int frame);
    if (taken[109:108] !== expected[frame][109:108])
      fail($sformatf("status %0d, expected %0d", taken[109:108], expected[frame][109:108]));
    if (taken !== expected[frame])
      fail($sformatf("record %032h, expected %032h", taken, expected[frame]));
  endtask

  // counters against the model's sums since the reset
  logic [31:0] hyps_total = '0;
  logic [31:0] rejected_total = '0;

  task automatic check_counters(input int frame);
    logic [31:0] data;
    hyps_total += expected_counts[2 * frame];
    rejected_total += expected_counts[2 * frame + 1];
    axi_read(ADDR_PAIRS_REJECTED, data);
    if (data !== rejected_total) begin
      fail($sformatf("PAIRS_REJECTED %0d, expected %0d (frame's own %0d)", data, rejected_total,
                     expected_counts[2 * frame + 1]));
      rejected_total = data;
    end
    axi_read(ADDR_HYPS_SCORED, data);
    if (data !== hyps_total) begin
      fail($sformatf("HYPS_SCORED %0d, expected %0d (frame's own %0d)", data, hyps_total,
                     expected_counts[2 * frame]));
      hyps_total = data;
    end
  endtask

  initial begin
    #2000000;
    fail("time-out");
    $fatal(1, "spine_frames: time-out");
  end

  initial begin
    string names [SEQUENCES + 1];
    int    failed;

    names[SEQUENCE_STOP]       = "stop against lane loading";
    names[SEQUENCE_LIMIT_UP]   = "early draw, batch limit 0 then 64";
    names[SEQUENCE_LIMIT_DOWN] = "early draw, batch limit 64 then 1";
    for (int s = 0; s <= SEQUENCES; s++) begin
      errors[s] = 0;
      frames_run[s] = 0;
      collisions[s] = 0;
      stops_on_hyp0[s] = 0;
      stops_on_load_start[s] = 0;
      early_cycles[s] = 0;
      early_rejections[s] = 0;
    end

    $readmemh("build/unit/spine_frames/beats.hex", beats);
    $readmemh("build/unit/spine_frames/frames.hex", frame_table);
    $readmemh("build/unit/spine_frames/regs.hex", registers);
    $readmemh("build/unit/spine_frames/expect.hex", expected);
    $readmemh("build/unit/spine_frames/counters.hex", expected_counts);
    frame_total = int'(frame_table[0]);
    if (frame_total < 1 || frame_total > MAX_FRAMES)
      $fatal(1, "spine_frames: no vectors");
    if (int'(frame_table[frame_total][31:16]) + int'(frame_table[frame_total][15:0]) > MAX_BEATS)
      $fatal(1, "spine_frames: more beats than MAX_BEATS");

    // reset
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge clk);

    // frames, each with its settings written before the header
    for (int frame = 0; frame < frame_total; frame++) begin
      frame_now    = frame;
      sequence_now = int'(frame_table[frame + 1][47:40]);
      ready_mode   = int'(frame_table[frame + 1][39:32]);
      frames_run[sequence_now]++;
      for (int r = 0; r < 6; r++)
        axi_write(8'(4 * r), registers[6 * frame + r]);
      fork
        send_frame(frame);
        wait (records_taken == frame + 1);
      join
      $display("frame %0d (sequence %0d): record %032h", frame, sequence_now, taken);
      check_record(frame);
      check_counters(frame);
    end

    // a sequence that misses its timing cannot show its fault
    frame_now = -1;
    sequence_now = SEQUENCE_STOP;
    if (stops_on_hyp0[SEQUENCE_STOP] == 0 || stops_on_load_start[SEQUENCE_STOP] == 0)
      fail($sformatf("%0d stops met a batch HYP0 and %0d a load start, and each needs one at least",
                     stops_on_hyp0[SEQUENCE_STOP], stops_on_load_start[SEQUENCE_STOP]));
    for (int s = SEQUENCE_LIMIT_UP; s <= SEQUENCE_LIMIT_DOWN; s++) begin
      sequence_now = s;
      if (early_cycles[s] < MIN_EARLY_CYCLES || early_rejections[s] < MIN_EARLY_REJECTIONS)
        fail($sformatf("drew for %0d cycles of the load with %0d rejected pairs, below %0d and %0d",
                       early_cycles[s], early_rejections[s], MIN_EARLY_CYCLES, MIN_EARLY_REJECTIONS));
    end

    // summary
    failed = 0;
    for (int s = 1; s <= SEQUENCES; s++) begin
      $display("sequence %0d, %s: %0d frames, %0d errors, %0d load bus collisions", s, names[s],
               frames_run[s], errors[s], collisions[s]);
      $display("  stops on a batch HYP0 %0d, on a load start %0d, draw in the load %0d cycles, %0d rejections: %s",
               stops_on_hyp0[s], stops_on_load_start[s], early_cycles[s], early_rejections[s],
               (errors[s] == 0 && frames_run[s] != 0) ? "PASS" : "FAIL");
      if (errors[s] != 0 || frames_run[s] == 0)
        failed++;
    end
    if (failed == 0 && errors[0] == 0)
      $display("spine_frames: PASS, %0d passed, 0 failed", SEQUENCES);
    else
      $error("spine_frames: FAIL, %0d passed, %0d failed, %0d errors before the first frame",
             SEQUENCES - failed, failed, errors[0]);
    $finish;
  end

endmodule
