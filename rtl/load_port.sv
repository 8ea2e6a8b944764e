module load_port
  import sawyer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic [2:0]   load_kind,
  input  logic [127:0] load_data,
  output logic         frame_load,
  output logic         write_enable,
  output logic [8:0]   write_slot,
  output logic [127:0] write_data,
  output logic [47:0]  axis,
  output logic [11:0]  tau,
  output logic [9:0]   own_count,
  output logic [9:0]   length,
  output logic [95:0]  hyp_first,
  output logic [95:0]  hyp_second
);

  // input registers
  logic         beat_valid;
  logic [2:0]   beat_kind;
  logic [127:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= load_valid;
  end

  sawyer_clock_gate u_beat_gate (
    .clk          (clk),
    .enable       (load_valid),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= load_kind;
    beat_data <= load_data;
  end

  // beat decode
  logic match_load;
  logic count_load;
  logic first_load;
  logic second_load;

  assign frame_load  = beat_valid && (beat_kind == KIND_FRAME);
  assign match_load  = beat_valid && (beat_kind == KIND_MATCH);
  assign count_load  = beat_valid && (beat_kind == KIND_COUNT);
  assign first_load  = beat_valid && (beat_kind == KIND_HYP0);
  assign second_load = beat_valid && (beat_kind == KIND_HYP1);

  // write pointer, stops at 512
  logic [9:0] pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_load)
      pointer <= '0;
    else if (write_enable)
      pointer <= pointer + 10'd1;
  end

  assign write_enable = match_load && !pointer[9];
  assign write_slot   = pointer[8:0];
  assign write_data   = beat_data;

  // settings and pending hypotheses
  logic frame_clk;
  logic count_clk;
  logic first_clk;
  logic second_clk;

  sawyer_clock_gate u_frame_gate (
    .clk          (clk),
    .enable       (frame_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (frame_clk)
  );

  sawyer_clock_gate u_count_gate (
    .clk          (clk),
    .enable       (count_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (count_clk)
  );

  sawyer_clock_gate u_first_gate (
    .clk          (clk),
    .enable       (first_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (first_clk)
  );

  sawyer_clock_gate u_second_gate (
    .clk          (clk),
    .enable       (second_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (second_clk)
  );

  always_ff @(posedge frame_clk) begin
    axis <= beat_data[47:0];
    tau  <= beat_data[59:48];
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      own_count <= '0;
      length    <= '0;
    end else begin
      own_count <= beat_data[9:0];
      length    <= beat_data[25:16];
    end
  end

  always_ff @(posedge first_clk) begin
    hyp_first <= beat_data[95:0];
  end

  always_ff @(posedge second_clk) begin
    hyp_second <= beat_data[95:0];
  end

endmodule
