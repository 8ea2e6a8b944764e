module sawyer_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // the macro's clock runs only on the cycles that read or write it, because its clock pin costs the same energy
  // on every edge whatever ce is; the gate stays closed while the chains shift, so patterns never write it
  logic access;
  logic ram_clk;

  assign access = ce && !scan_en;

  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (access),
    .SE   (1'b0),
    .GCLK (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
