`timescale 1ns/1ps

module xcheck_tb;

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
  logic [28:0]  scan_in;
  logic [28:0]  scan_out;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_FRAMES = 64;
  localparam int REGISTERS = 6;
  localparam int MESSAGE_LIMIT = 20;
  localparam int RUN_LIMIT = 100000;
  localparam int AXI_TIMEOUT = 64;
  localparam int STATUS = 8'h20;
  localparam int LAST_REGISTER = 8'h34;

  int reset_cycles;
  int frame;
  int errors;
  bit running;
  bit skip_scan_out;
  logic [31:0] value;

  sawyer_ransac dut (.*);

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

  task automatic fail(input string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("XCHECK FAIL %s", text);
  endtask

  task automatic expect_known(input string name, input logic [127:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown at %0t", name, $realtime));
  endtask

  // every control output, and the data that a valid qualifies, once a cycle after the reset
  initial begin
    running = 1'b0;
    forever begin
      @(negedge clk);
      #0.1;
      if (running) begin
        expect_known("match_ready", match_ready);
        expect_known("pose_valid", pose_valid);
        expect_known("axi_awready", axi_awready);
        expect_known("axi_wready", axi_wready);
        expect_known("axi_bvalid", axi_bvalid);
        expect_known("axi_arready", axi_arready);
        expect_known("axi_rvalid", axi_rvalid);
        if (!skip_scan_out)
          expect_known("scan_out", scan_out);
        if (pose_valid === 1'b1)
          expect_known("pose_data", pose_data);
        if (axi_bvalid === 1'b1)
          expect_known("axi_bresp", axi_bresp);
        if (axi_rvalid === 1'b1) begin
          expect_known("axi_rresp", axi_rresp);
          expect_known("axi_rdata", axi_rdata);
        end
      end
    end
  end

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fail("no record from the frame");
    $error("XCHECK FAIL watchdog");
    $finish;
  end

  // one frame from the test cases
  logic [131:0] beats [MAX_BEATS];
  logic [31:0]  frame_table [MAX_FRAMES + 1];
  logic [31:0]  settings [MAX_FRAMES * REGISTERS];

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
    while (!(address_done && data_done) && waited <= AXI_TIMEOUT) begin
      do
        @(negedge clk);
      while (aclk !== 1'b0);
      #0.1;
      address_done = address_done || axi_awready === 1'b1;
      data_done = data_done || axi_wready === 1'b1;
      @(negedge clk);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      waited++;
    end
    while (axi_bvalid !== 1'b1 && waited <= AXI_TIMEOUT) begin
      @(negedge clk);
      #0.1;
      waited++;
    end
    if (waited > AXI_TIMEOUT)
      fail($sformatf("write to 0x%02h not completed", address));
    do
      @(negedge clk);
    while (aclk !== 1'b1);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit address_done;
    bit response;
    int waited;
    address_done = 1'b0;
    response = 1'b0;
    waited = 0;
    data = 'x;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (!address_done && waited <= AXI_TIMEOUT) begin
      do
        @(negedge clk);
      while (aclk !== 1'b0);
      #0.1;
      address_done = axi_arready === 1'b1;
      @(negedge clk);
      waited++;
    end
    axi_arvalid = 1'b0;
    while (!response && waited <= AXI_TIMEOUT) begin
      do
        @(negedge clk);
      while (aclk !== 1'b0);
      #0.1;
      response = axi_rvalid === 1'b1;
      data = axi_rdata;
      @(negedge clk);
      waited++;
    end
    axi_rready = 1'b0;
    if (!response)
      fail($sformatf("read of 0x%02h not completed", address));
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

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("frame=%d", frame))
      frame = 5;

    // a netlist's scan_out shows the last flop of each chain, which need not have a reset
    skip_scan_out = $test$plusargs("skip_scan_out");
    errors = 0;

    rst_n = 1'b0;
    aresetn = 1'b0;
    match_valid = 1'b0;
    match_data = '0;
    match_first = 1'b0;
    match_last = 1'b0;
    pose_ready = 1'b0;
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
    scan_in = '0;

    foreach (frame_table[k])
      frame_table[k] = '1;
    $readmemh("tests/cases/edges/frames.hex", frame_table);
    $readmemh("tests/cases/edges/beats.hex", beats);
    $readmemh("tests/cases/edges/regs.hex", settings);
    if (frame_table[0] === '1 || frame >= int'(frame_table[0])) begin
      $error("XCHECK FAIL frame %0d not in tests/cases/edges", frame);
      $finish;
    end

    // both resets for their minimum length, counted in clk cycles; 0 gives no reset at all
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;

    // the synchronizers still hold the reset for two cycles of each clock
    repeat (4) @(posedge clk);
    running = 1'b1;
    repeat (64) @(posedge clk);

    for (int r = 0; r < REGISTERS; r++)
      axi_write(8'(4 * r), settings[frame * REGISTERS + r]);
    pose_ready = 1'b1;
    for (int k = 0; k < int'(frame_table[frame + 1][15:0]); k++)
      send_beat(beats[int'(frame_table[frame + 1][31:16]) + k]);
    do begin
      @(negedge clk);
      #0.1;
    end while (pose_valid !== 1'b1 && errors < MESSAGE_LIMIT);
    repeat (16) @(posedge clk);

    // status and event counters
    for (int address = STATUS; address <= LAST_REGISTER; address += 4) begin
      axi_read(8'(address), value);
      $display("XCHECK register 0x%02h reads 0x%08h", address, value);
    end

    if (errors == 0)
      $display("XCHECK PASS outputs known after %0d reset cycles and through edges frame %0d",
               reset_cycles, frame);
    else
      $error("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
