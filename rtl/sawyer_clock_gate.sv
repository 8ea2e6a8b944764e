module sawyer_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gclk
);

  // open during reset, so registers behind the gate see the reset
  logic enable_or_reset;

  assign enable_or_reset = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
