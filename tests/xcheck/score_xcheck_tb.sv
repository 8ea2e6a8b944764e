`timescale 1ns/1ps

module score_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         load_valid;
  logic [2:0]   load_kind;
  logic [127:0] load_data;
  logic         ctl_start;
  logic         ctl_decide;
  logic         ctl_stop;
  logic         ctl_collect;
  logic         cnt_valid;
  logic [9:0]   cnt_lane0;
  logic [9:0]   cnt_lane1;
  logic         cnt_error;
  logic         inl_valid;
  logic         inl_done;
  logic [127:0] inl_data;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  localparam int IDLE_CYCLES = 64;
  localparam int BATCH_TIMEOUT = 256;
  localparam int MESSAGE_LIMIT = 20;
  localparam int MATCHES = 8;
  localparam int INLIERS = 4;
  localparam logic [47:0] AXIS = 48'hFEC4_3EC3_F387;
  localparam logic [11:0] TAU = 12'h100;
  localparam logic [95:0] HYPOTHESIS = 96'h01BE_6017_9600_493E_D228_F4A0;

  // from the lane model: even slots lie on the hypothesis, odd ones are off it by noise
  localparam logic [127:0] MATCH_WORDS [MATCHES] = '{
    128'h0AE0_12FF_E22B_3B47_00C9_C3F6_D88E_3D9B,
    128'h23D9_2FF5_636D_5582_DF45_8F47_B645_5DD4,
    128'h1AF8_509B_A557_3E37_6251_1EC5_6A57_0C38,
    128'hD1F5_4BE6_8FEC_32B5_52CF_3451_05D7_68F7,
    128'h413C_21E2_18CA_3ED7_CB2C_D7B4_9DE7_7F9B,
    128'hEA46_A883_A61B_314E_0750_88D4_3C12_1DC3,
    128'h9D3C_F94E_FCB3_3E7F_A4F1_5FD7_7AAB_048C,
    128'h0B3C_F60F_4DB9_4D4B_8D18_6306_A5ED_1B84
  };
  localparam logic [2:0] KIND_FRAME = 3'd0;
  localparam logic [2:0] KIND_MATCH = 3'd1;
  localparam logic [2:0] KIND_COUNT = 3'd2;
  localparam logic [2:0] KIND_HYP0 = 3'd3;
  localparam logic [2:0] KIND_HYP1 = 3'd4;

  int reset_cycles;
  int errors;
  int samples;
  int inliers;
  bit running;

  sawyer_score dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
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

  // control outputs in every cycle from the release of the reset, data while their valids are high
  initial begin
    running = 1'b0;
    samples = 0;
    inliers = 0;
    forever begin
      @(negedge clk);
      #0.1;
      if (running) begin
        samples++;
        expect_known("cnt_valid", cnt_valid);
        expect_known("cnt_error", cnt_error);
        expect_known("inl_valid", inl_valid);
        expect_known("inl_done", inl_done);
        if (cnt_valid === 1'b1) begin
          expect_known("cnt_lane0", cnt_lane0);
          expect_known("cnt_lane1", cnt_lane1);
        end
        if (inl_valid === 1'b1) begin
          expect_known("inl_data", inl_data);
          inliers++;
        end
      end
    end
  end

  task automatic load(input logic [2:0] kind, input logic [127:0] data);
    @(negedge clk);
    load_valid = 1'b1;
    load_kind = kind;
    load_data = data;
    @(negedge clk);
    load_valid = 1'b0;
    load_data = '0;
  endtask

  task automatic pulse(ref logic control);
    @(negedge clk);
    control = 1'b1;
    @(negedge clk);
    control = 1'b0;
  endtask

  task automatic wait_for(ref logic flag, input string name);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      #0.1;
      waited++;
    end while (flag !== 1'b1 && waited < BATCH_TIMEOUT);
    if (flag !== 1'b1)
      fail($sformatf("no %s within %0d cycles", name, BATCH_TIMEOUT));
    else
      $display("XCHECK %s after %0d cycles", name, waited);
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 16;
    errors = 0;

    rst_n = 1'b0;
    load_valid = 1'b0;
    load_kind = '0;
    load_data = '0;
    ctl_start = 1'b0;
    ctl_decide = 1'b0;
    ctl_stop = 1'b0;
    ctl_collect = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // the spine's reset length; 0 gives no reset at all
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    running = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // a short frame, every slot written and scored
    load(KIND_FRAME, {68'd0, TAU, AXIS});
    for (int k = 0; k < MATCHES; k++)
      load(KIND_MATCH, MATCH_WORDS[k]);
    load(KIND_COUNT, (128'(MATCHES) << 16) | 128'(MATCHES));
    load(KIND_HYP0, 128'(HYPOTHESIS));
    load(KIND_HYP1, 128'(HYPOTHESIS));
    pulse(ctl_start);
    wait_for(cnt_valid, "counts");
    $display("XCHECK lane counts %0d and %0d of %0d matches", cnt_lane0, cnt_lane1, MATCHES);
    if (cnt_lane0 !== 10'(INLIERS) || cnt_lane1 !== 10'(INLIERS))
      fail($sformatf("lane counts %0d and %0d, the model gives %0d", cnt_lane0, cnt_lane1, INLIERS));
    pulse(ctl_collect);
    wait_for(inl_done, "end of the inlier stream");
    $display("XCHECK %0d inliers streamed", inliers);
    if (inliers != INLIERS)
      fail($sformatf("%0d inliers streamed, the model gives %0d", inliers, INLIERS));
    repeat (16) @(posedge clk);

    if (errors == 0 && samples > 0)
      $display("XCHECK PASS control outputs known in %0d cycles after %0d reset cycles", samples, reset_cycles);
    else
      $error("XCHECK FAIL %0d unknown samples or missing answers in %0d cycles", errors, samples);
    $finish;
  end

endmodule
