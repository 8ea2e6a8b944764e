module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_rst_n,

  input  logic        command_toggle,

  input  logic        search_cycle,
  input  logic [1:0]  hyps_scored_add,
  input  logic        pair_rejected,
  input  logic        parity_error,
  input  logic        record_accept,
  input  logic [1:0]  record_status,
  input  logic [11:0] record_frame,

  output logic [31:0] search_cycles,
  output logic [31:0] hyps_scored,
  output logic [31:0] pairs_rejected,
  output logic [31:0] parity_errors,
  output logic [31:0] frames,
  output logic [1:0]  last_status,
  output logic [11:0] last_frame
);

  logic       toggle_seen;
  logic [1:0] settle;
  logic       clear;
  logic       record_seen;
  logic [1:0] record_status_seen;
  logic [11:0] record_frame_seen;

  // the accept comes straight from pose_ready, so it is registered before the counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_seen <= 1'b0;
    else
      record_seen <= record_accept;
  end

  always_ff @(posedge clk) begin
    record_status_seen <= record_status;
    record_frame_seen  <= record_frame;
  end

  // command toggle, sampled directly because the clk and aclk edges are aligned
  always_ff @(posedge clk)
    toggle_seen <= command_toggle;

  // a reset of either domain must not issue or repeat a clear
  always_ff @(posedge clk) begin
    if (!rst_n || !register_rst_n)
      settle <= 2'd2;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;
  end

  assign clear = (command_toggle != toggle_seen) && (settle == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      search_cycles  <= '0;
      hyps_scored    <= '0;
      pairs_rejected <= '0;
      parity_errors  <= '0;
      frames         <= '0;
    end else begin
      search_cycles  <= search_cycles + 32'(search_cycle);
      hyps_scored    <= hyps_scored + 32'(hyps_scored_add);
      pairs_rejected <= pairs_rejected + 32'(pair_rejected);
      parity_errors  <= parity_errors + 32'(parity_error);
      frames         <= frames + 32'(record_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_status <= '0;
      last_frame  <= '0;
    end else if (record_seen) begin
      last_status <= record_status_seen;
      last_frame  <= record_frame_seen;
    end
  end

endmodule
