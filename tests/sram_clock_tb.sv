package sram_clock_pkg;

  localparam int SRAMS = 11;

  // instances under dut, in the order that +force_open counts
  string names [SRAMS] = '{
    "u_sampler.u_memory",
    "u_refit.g_bank[0].u_sram",
    "u_refit.g_bank[1].u_sram",
    "u_score0.u_match_mem.g_bank[0].u_sram",
    "u_score0.u_match_mem.g_bank[1].u_sram",
    "u_score1.u_match_mem.g_bank[0].u_sram",
    "u_score1.u_match_mem.g_bank[1].u_sram",
    "u_score2.u_match_mem.g_bank[0].u_sram",
    "u_score2.u_match_mem.g_bank[1].u_sram",
    "u_score3.u_match_mem.g_bank[0].u_sram",
    "u_score3.u_match_mem.g_bank[1].u_sram"
  };

  int probes [SRAMS];
  int strays = 0;
  int gates_forced [SRAMS];

  int accesses [SRAMS];
  int edges [SRAMS];
  int missed [SRAMS];
  int extra [SRAMS];

  function automatic int find(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // the wrapper's path between dut and the instance named leaf; a flattened netlist names that instance with an
  // escaped identifier, whose backslash and closing space are dropped so both forms give the same path
  function automatic int sram_index(string scope, string leaf);
    string path;
    string name;
    int start;
    int stop;

    path = "";
    for (int i = 0; i < scope.len(); i++)
      if (scope[i] != "\\" && scope[i] != " ")
        path = {path, scope.substr(i, i)};

    start = find(path, ".dut.", 0);
    if (start < 0)
      return -1;
    stop = find(path, {".", leaf, "."}, start + 4);
    if (stop < 0)
      return -1;
    name = path.substr(start + 5, stop - 1);

    for (int s = 0; s < SRAMS; s++)
      if (names[s] == name)
        return s;
    return -1;
  endfunction

endpackage

// bound into every macro, so the check also builds on a netlist that has lost the wrapper hierarchy
module sram_clock_probe (
  input logic clk,
  input logic ce_in
);

  int index = -1;

  initial begin
    index = sram_clock_pkg::sram_index($sformatf("%m"), "u_ram");
    if (index < 0)
      sram_clock_pkg::strays++;
    else
      sram_clock_pkg::probes[index]++;
  end

  // gated edges

  // rises are counted against the previous value, so a glitch within a time step still counts
  logic clock_previous = 1'b0;
  int cycle_edges = 0;

  always @(clk) begin
    if (clk === 1'b1 && clock_previous !== 1'b1)
      cycle_edges++;
    clock_previous = clk;
  end

  // accesses against edges

  // ce is taken at the root edge, before the edge's updates land, and judged at the falling edge, when every gated
  // edge of the cycle has been counted
  logic accessed = 1'b0;
  bit started = 1'b0;

  always @(posedge sram_clock_tb.bench.clk) begin
    accessed = ce_in;
    started = 1'b1;
  end

  always @(negedge sram_clock_tb.bench.clk) begin
    if (started && index >= 0) begin
      sram_clock_pkg::edges[index] += cycle_edges;
      if (accessed === 1'b1) begin
        sram_clock_pkg::accesses[index]++;
        if (cycle_edges == 0)
          sram_clock_pkg::missed[index]++;
        else if (cycle_edges > 1)
          sram_clock_pkg::extra[index]++;
      end else if (cycle_edges != 0) begin
        sram_clock_pkg::extra[index]++;
      end
    end
    cycle_edges = 0;
  end

endmodule

// bound into every clock gate cell; only an SRAM's gate named by +force_open acts
module sram_gate_hook;

  int index = -1;
  int force_open = -1;

  initial begin
    index = sram_clock_pkg::sram_index($sformatf("%m"), "u_clock_gate");
    if (index >= 0 && $value$plusargs("force_open=%d", force_open) && force_open == index) begin
      // the cell's name reaches upward to the gate that this hook is bound into
      force ICGx1_ASAP7_75t_R.ENA = 1'b1;
      sram_clock_pkg::gates_forced[index]++;
      $display("sram clock: gate of %s forced open", sram_clock_pkg::names[index]);
    end
  end

endmodule

module sram_clock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sram_clock_pkg::*;

  sawyer_tb bench ();

  bind fakeram_256x128 sram_clock_probe u_clock_probe (.clk(clk), .ce_in(ce_in));

  // the hook makes the enable of every clock gate forceable, which doubles the run time in Verilator; a build
  // that never forces a gate leaves it out with SRAM_CLOCK_NO_FORCE, and +force_open then fails the run
`ifndef SRAM_CLOCK_NO_FORCE
  bind ICGx1_ASAP7_75t_R sram_gate_hook u_gate_hook ();
`endif

  int force_open = -1;
  bit force_asked = 1'b0;
  longint cycles = 0;
  bit started = 1'b0;

  initial
    force_asked = $value$plusargs("force_open=%d", force_open);

  always @(posedge bench.clk)
    started = 1'b1;

  always @(negedge bench.clk)
    if (started)
      cycles++;

  // verdict, behind the bench's own

  final begin
    int total_accesses;
    int mismatches;
    int faults;

    total_accesses = 0;
    mismatches = 0;
    faults = 0;
    $display("sram clock %s: %0d cycles", bench.test_name, cycles);
    for (int s = 0; s < SRAMS; s++) begin
      $display("sram %s: %0d accesses, %0d clock edges, %0d accessed unclocked, %0d clocked unaccessed",
               names[s], accesses[s], edges[s], missed[s], extra[s]);
      total_accesses += accesses[s];
      mismatches += missed[s] + extra[s];
      if (probes[s] != 1) begin
        $display("sram %s: found %0d times", names[s], probes[s]);
        faults++;
      end
    end
    if (strays != 0) begin
      $display("sram clock: %0d macros outside the list of SRAMs", strays);
      faults++;
    end
    if (force_asked && !(force_open >= 0 && force_open < SRAMS && gates_forced[force_open] == 1)) begin
      $display("sram clock: force_open=%0d forced no SRAM's gate", force_open);
      faults++;
    end

    if (faults != 0 || mismatches != 0 || total_accesses == 0) begin
      $error("%0d gated-clock mismatches, %0d accesses, %0d faults of the check", mismatches, total_accesses,
             faults);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
