module pose_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_load,
  input  logic [127:0] record,
  output logic         record_accept,

  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [127:0] pose_data
);

  logic record_gclk;

  assign record_accept = pose_valid && pose_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pose_valid <= 1'b0;
    else if (record_load)
      pose_valid <= 1'b1;
    else if (record_accept)
      pose_valid <= 1'b0;
  end

  sawyer_clock_gate u_record_gate (
    .clk          (clk),
    .enable       (record_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (record_gclk)
  );

  always_ff @(posedge record_gclk)
    pose_data <= record;

endmodule
