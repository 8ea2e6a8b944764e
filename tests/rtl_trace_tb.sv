module rtl_trace_tb;

  timeunit 1ns;
  timeprecision 1ps;

  sawyer_tb bench ();

  // trace file

  string trace_path;
  int trace_file = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "rtl_trace_tb: no +trace=PATH given");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "rtl_trace_tb: cannot write %s", trace_path);
    $fdisplay(trace_file, "cycle match_ready pose_valid pose_data axi_awready axi_wready axi_bvalid axi_bresp",
              " axi_arready axi_rvalid axi_rdata axi_rresp");
  end

  // outputs are taken at the rising edge of clk, before that edge's updates land, so both releases are sampled
  // at the same point whatever delta cycles their clock trees add
  always @(posedge bench.clk) begin
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %b %b %h %b %b %b %b %b %b %h %b", cycle,
                bench.dut.match_ready, bench.dut.pose_valid, bench.dut.pose_data,
                bench.dut.axi_awready, bench.dut.axi_wready, bench.dut.axi_bvalid, bench.dut.axi_bresp,
                bench.dut.axi_arready, bench.dut.axi_rvalid, bench.dut.axi_rdata, bench.dut.axi_rresp);
    cycle++;
  end

  final
    if (trace_file != 0)
      $fclose(trace_file);

`ifdef GATE_FAULT
  // one read of lane 0's first match bank loses its clock edge
  localparam longint FAULT_AFTER = 2000;

  // the gate is closed a quarter period before the rising edge, while its latch is open and ce has settled, and
  // opened again at the falling edge, so exactly one edge is lost
  initial begin
    do
      @(bench.clk_sample);
    while (!(cycle >= FAULT_AFTER && bench.dut.u_score0.u_match_mem.g_bank[0].u_sram.ce === 1'b1
             && bench.dut.u_score0.u_match_mem.g_bank[0].u_sram.we === 1'b0));
    force bench.dut.u_score0.u_match_mem.g_bank[0].u_sram.u_clock_gate.ENA = 1'b0;
    $display("gate fault: u_score0.u_match_mem.g_bank[0].u_sram misses its read at cycle %0d", cycle);
    @(negedge bench.clk);
    release bench.dut.u_score0.u_match_mem.g_bank[0].u_sram.u_clock_gate.ENA;
  end
`endif

endmodule
