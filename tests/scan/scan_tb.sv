`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA = 256;

  logic                  clk;
  logic                  aclk;
  logic                  rst_n;
  logic                  aresetn;
  logic                  scan_en;
  logic                  scan_mode;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "design.svh"

  // shift clock of 10 ns, aclk rising with every second rising edge of clk
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
      if (clk)
        aclk = ~aclk;
    end
  end

  int longest;
  int seed;
  int errors;
  int checked;
  int port;
  int shifts [CHAINS];
  bit pattern [CHAINS][];
  bit busy;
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
      shifts[c] = 0;
    end

    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    errors = 0;
    checked = 0;

    // bit k enters at rising edge k of the chain's clock and reaches scan_out after CHAIN_LENGTH edges
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts[c] == longest + EXTRA)
          continue;
        busy = 1'b1;
        if (CHAIN_ON_ACLK[c] && !aclk)
          continue;
        port = CHAIN_PORT[c];
        if (shifts[c] >= CHAIN_LENGTH[c]) begin
          expected = pattern[c][shifts[c] - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c];
          if (scan_out[port] !== expected) begin
            if (errors < 10)
              $display("SCAN chain %0d: bit %0d reads %b after %0d shifts, expected %b", port,
                       shifts[c] - CHAIN_LENGTH[c], scan_out[port], CHAIN_LENGTH[c], expected);
            errors++;
          end
          checked++;
        end
        scan_in[port] = pattern[c][shifts[c]];
        shifts[c]++;
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops on %s, %s", CHAIN_PORT[c], CHAIN_LENGTH[c], CHAIN_ON_ACLK[c] ? "aclk" : "clk",
               CHAIN_INVERTS[c] ? "inverting" : "not inverting");
    if (errors == 0 && checked > 0)
      $display("SCAN PASS %0d chains, %0d bits checked", CHAINS, checked);
    else
      $error("SCAN FAIL %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
