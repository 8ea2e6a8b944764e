`timescale 1ns/1ps

module spine_smoke_tb;

  import sawyer_pkg::*;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_BEATS = 4096;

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

  // aclk rises with every second clk edge
  always #0.5 clk = !clk;

  // the solver holds the refit's terms and wide multiply-adds only while the refit is idle;
  // checked from the first core reset on, since the state before it is arbitrary
  bit core_reset_seen = 1'b0;
  int shared_overlaps = 0;

  always @(posedge clk) begin
    if (u_dut.core_rst_n === 1'b0)
      core_reset_seen <= 1'b1;
    else if (core_reset_seen && u_dut.u_refit.shared && u_dut.u_refit.running) begin
      if (shared_overlaps == 0)
        $error("the solver holds the shared multiply-adds while the refit runs");
      shared_overlaps++;
    end
  end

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

  logic [129:0] beats [MAX_BEATS];
  logic [31:0]  frame_table [MAX_FRAMES + 1];
  logic [31:0]  registers [6 * MAX_FRAMES];
  logic [127:0] expected [MAX_FRAMES];
  logic [31:0]  expected_hyps [MAX_FRAMES];
  int           frame_total;
  int           errors = 0;

  // AXI4-Lite
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    @(negedge aclk);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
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
    if (axi_bresp !== response) begin
      $error("write %02h: response %0d, expected %0d", address, axi_bresp, response);
      errors++;
    end
    @(negedge aclk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    @(negedge aclk);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do @(posedge aclk); while (!axi_arready);
    @(negedge aclk);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do @(posedge aclk); while (!axi_rvalid);
    data     = axi_rdata;
    response = axi_rresp;
    @(negedge aclk);
    axi_rready = 1'b0;
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value,
                                input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  got;
    axi_read(address, data, got);
    if (data !== value || got !== response) begin
      $error("read %02h: %08h response %0d, expected %08h response %0d",
             address, data, got, value, response);
      errors++;
    end
  endtask

  // match stream
  task automatic send_frame(input int frame, input int limit = MAX_BEATS);
    int first_beat = int'(frame_table[frame + 1][31:16]);
    int count = (limit < int'(frame_table[frame + 1][15:0])) ? limit : int'(frame_table[frame + 1][15:0]);
    for (int b = 0; b < count; b++) begin
      @(negedge clk);
      match_valid = 1'b1;
      match_first = beats[first_beat + b][129];
      match_last  = beats[first_beat + b][128];
      match_data  = beats[first_beat + b][127:0];
      do @(posedge clk); while (!match_ready);
    end
    @(negedge clk);
    match_valid = 1'b0;
    match_first = 1'b0;
    match_last  = 1'b0;
  endtask

  // match_ready is low from match_last until the record is taken, and high one cycle later
  bit closed = 0;
  bit reopen = 0;
  int reset_cycles = 0;

  // the reset reaches the logic through the two-flop synchronizer
  always @(posedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (!rst_n) begin
      if (reset_cycles > 3 && (match_ready || pose_valid)) begin
        $error("match_ready or pose_valid high during reset");
        errors++;
      end
      closed = 0;
      reopen = 0;
    end else begin
      if (closed && match_ready) begin
        $error("match_ready high before the record was taken");
        errors++;
      end
      if (reopen && !match_ready) begin
        $error("match_ready low in the cycle after the record was taken");
        errors++;
      end
      reopen = 0;
      if (match_valid && match_ready && match_last)
        closed = 1;
      if (pose_valid && pose_ready) begin
        closed = 0;
        reopen = 1;
      end
    end
  end

  // pose records, held for a while before they are taken
  task automatic take_record(input int frame);
    logic [127:0] held;
    do @(posedge clk); while (!pose_valid);
    held = pose_data;
    repeat (5) begin
      @(posedge clk);
      if (!pose_valid || pose_data !== held) begin
        $error("pose record not held while pose_ready is low");
        errors++;
      end
    end
    @(negedge clk);
    pose_ready = 1'b1;
    @(posedge clk);
    @(negedge clk);
    pose_ready = 1'b0;
    if (held[109:108] !== expected[frame][109:108] || held[127:116] !== expected[frame][127:116]) begin
      $error("frame %0d: status %0d frame %03h, expected status %0d frame %03h", frame,
             held[109:108], held[127:116], expected[frame][109:108], expected[frame][127:116]);
      errors++;
    end
    if (held !== expected[frame]) begin
      $error("frame %0d: record %032h, expected %032h", frame, held, expected[frame]);
      errors++;
    end
    $display("frame %0d: record %032h", frame, held);
  endtask

  initial begin
    #200000;
    $fatal(1, "spine_smoke: time-out");
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    $readmemh("build/unit/spine_smoke/beats.hex", beats);
    $readmemh("build/unit/spine_smoke/frames.hex", frame_table);
    $readmemh("build/unit/spine_smoke/regs.hex", registers);
    $readmemh("build/unit/spine_smoke/expect.hex", expected);
    $readmemh("build/unit/spine_smoke/counters.hex", expected_hyps);
    frame_total = int'(frame_table[0]);
    if (frame_total < 2 || frame_total > MAX_FRAMES)
      $fatal(1, "spine_smoke: no vectors");

    // reset
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge clk);
    if (!match_ready) begin
      $error("match_ready low after reset");
      errors++;
    end

    // register file
    check_register(ADDR_THRESHOLD, 32'h0000_00C8, 2'b00);
    check_register(ADDR_CONFIDENCE, 32'h0000_49AF, 2'b00);
    check_register(ADDR_BATCH_LIMIT, 32'h0000_0040, 2'b00);
    check_register(ADDR_REFIT_ITERS, 32'h0000_0003, 2'b00);
    check_register(ADDR_PAIR_DISTANCE, 32'h0000_0004, 2'b00);
    check_register(ADDR_FRAMES, 32'd0, 2'b00);
    check_register(8'h1C, 32'd0, 2'b10);
    check_register(8'h02, 32'd0, 2'b10);
    axi_write(ADDR_THRESHOLD, 32'hFFFF_FF55, 4'b0001, 2'b00);
    check_register(ADDR_THRESHOLD, 32'h0000_0055, 2'b00);
    axi_write(8'h1C, 32'hFFFF_FFFF, 4'b1111, 2'b10);
    axi_write(ADDR_THRESHOLD + 8'h1, 32'hFFFF_FFFF, 4'b1111, 2'b10);
    check_register(ADDR_THRESHOLD, 32'h0000_0055, 2'b00);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111, 2'b00);
    check_register(ADDR_STATUS, 32'd0, 2'b00);

    // frames
    for (int frame = 0; frame < frame_total; frame++) begin
      for (int r = 0; r < 6; r++)
        axi_write(8'(4 * r), registers[6 * frame + r], 4'b1111, 2'b00);
      fork
        send_frame(frame);
        take_record(frame);
      join
      repeat (4) @(posedge clk);
      check_register(ADDR_FRAMES, 32'(frame + 1), 2'b00);
      check_register(ADDR_PARITY_ERRORS, 32'd0, 2'b00);
      check_register(ADDR_STATUS, {4'd0, expected[frame][127:116], 10'd0,
                                   expected[frame][109:108], 4'd0}, 2'b00);
    end
    check_register(ADDR_HYPS_SCORED, expected_hyps[0] + expected_hyps[1], 2'b00);
    axi_read(ADDR_SEARCH_CYCLES, data, response);
    if (data == 32'd0 || response != 2'b00) begin
      $error("SEARCH_CYCLES %0d after a search", data);
      errors++;
    end

    // counters clear once a command
    axi_write(ADDR_COMMAND, 32'd1, 4'b0001, 2'b00);
    repeat (4) @(posedge clk);
    check_register(ADDR_FRAMES, 32'd0, 2'b00);
    check_register(ADDR_HYPS_SCORED, 32'd0, 2'b00);
    check_register(ADDR_SEARCH_CYCLES, 32'd0, 2'b00);

    // a register-file reset alone neither clears nor repeats the command
    fork
      send_frame(1);
      take_record(1);
    join
    axi_write(ADDR_SEED, 32'h0000_0099, 4'b1111, 2'b00);
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (8) @(posedge aclk);
    @(negedge aclk);
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    check_register(ADDR_SEED, 32'd0, 2'b00);
    check_register(ADDR_FRAMES, 32'd1, 2'b00);

    // a core reset abandons the frame in progress
    send_frame(0, 100);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_register(ADDR_FRAMES, 32'd0, 2'b00);
    for (int r = 0; r < 6; r++)
      axi_write(8'(4 * r), registers[6 + r], 4'b1111, 2'b00);
    fork
      send_frame(1);
      take_record(1);
    join
    repeat (4) @(posedge clk);
    check_register(ADDR_FRAMES, 32'd1, 2'b00);

    if (shared_overlaps != 0)
      errors++;
    if (errors == 0)
      $display("spine_smoke: 1 passed, 0 failed");
    else
      $error("spine_smoke: %0d errors", errors);
    $finish;
  end

endmodule
