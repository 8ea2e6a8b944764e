`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA = 256;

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

  sawyer_score dut (.*);

  // shift clock of 10 ns
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  int longest;
  int seed;
  int errors;
  int checked;
  bit pattern [CHAINS][];
  logic expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[longest + EXTRA];
      for (int k = 0; k < longest + EXTRA; k++)
        pattern[c][k] = 1'($urandom);
    end

    rst_n = 1'b0;
    load_valid = 1'b0;
    load_kind = '0;
    load_data = '0;
    ctl_start = 1'b0;
    ctl_decide = 1'b0;
    ctl_stop = 1'b0;
    ctl_collect = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    errors = 0;
    checked = 0;

    // bit k enters at rising edge k and reaches scan_out after CHAIN_LENGTH edges
    for (int k = 0; k < longest + EXTRA; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= CHAIN_LENGTH[c]) begin
          expected = pattern[c][k - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c];
          if (scan_out[c] !== expected) begin
            if (errors < 10)
              $display("SCAN chain %0d: bit %0d reads %b after %0d shifts, expected %b", c,
                       k - CHAIN_LENGTH[c], scan_out[c], CHAIN_LENGTH[c], expected);
            errors++;
          end
          checked++;
        end
        scan_in[c] = pattern[c][k];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, %s", c, CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting");
    if (errors == 0 && checked > 0)
      $display("SCAN PASS %0d chains, %0d bits checked", CHAINS, checked);
    else
      $error("SCAN FAIL %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
