module match_in
  import sawyer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         match_valid,
  output logic         match_ready,
  input  logic [127:0] match_data,
  input  logic         match_first,
  input  logic         match_last,

  input  logic [86:0]  settings_level,
  input  logic         record_accept,

  output logic         header_open,
  output logic [59:0]  header_fields,
  output logic [86:0]  header_settings,

  output logic         frame_end,
  output logic [11:0]  match_count,
  output logic         frame_overflow,
  output logic         frame_parity,
  output logic         frame_header_bad,
  output logic         frame_cut,

  output logic [3:0]   load_valid,
  output logic [2:0]   load_kind,
  output logic [127:0] load_data,

  output logic         sample_write,
  output logic [7:0]   sample_address,

  output logic         parity_error
);

  logic         accept;
  logic         in_frame;
  logic         waiting;
  logic         waiting_next;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic         beat_in_frame;
  logic [127:0] beat_data;

  logic         beat_good;
  logic         header_beat;
  logic         header_cut;
  logic         match_beat;
  logic         match_keep;

  logic         hold_valid;
  logic         hold_last;
  logic         hold_good;
  logic [59:0]  hold_fields;
  logic         hold_gclk;
  logic         release_hold;
  logic         release_pending;

  logic         header_good;
  logic         open_last;
  logic         frame_closes;

  // input handshake
  assign accept = match_valid & match_ready;

  always_comb begin
    waiting_next = waiting;
    if (waiting) begin
      if (record_accept && !(hold_valid && hold_last))
        waiting_next = 1'b0;
    end else if (accept && ((match_last && (match_first || in_frame)) || (match_first && in_frame))) begin
      waiting_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      match_ready <= 1'b0;
      in_frame    <= 1'b0;
    end else begin
      waiting     <= waiting_next;
      match_ready <= !waiting_next;
      if (accept)
        in_frame <= match_first ? !match_last : (in_frame && !match_last);
    end
  end

  // input register
  // enabled at the flops rather than by a clock gate: match_valid arrives late in the
  // cycle, and a gate's enable is due at the gate's early clock, not at its sinks
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data     <= match_data;
      beat_first    <= match_first;
      beat_last     <= match_last;
      beat_in_frame <= in_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // settings at the acceptance of a header, kept with a held header until its frame opens
  always_ff @(posedge clk) begin
    if (accept && match_first)
      header_settings <= settings_level;
  end

  // classification
  assign beat_good   = !(^{beat_data[126], beat_data[63:0]}) && !(^{beat_data[127], beat_data[125:64]});
  assign header_beat = beat_valid && beat_first;
  assign header_cut  = header_beat && beat_in_frame;
  assign match_beat  = beat_valid && !beat_first && beat_in_frame;
  assign match_keep  = match_beat && beat_good && !frame_header_bad && (match_count != 12'd2048);

  // kept header
  sawyer_clock_gate u_hold_gate (
    .clk          (clk),
    .enable       (header_cut),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_fields <= beat_data[59:0];
    hold_good   <= beat_good;
    hold_last   <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid      <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      release_pending <= record_accept && hold_valid;
      if (header_cut)
        hold_valid <= 1'b1;
      else if (release_pending)
        hold_valid <= 1'b0;
    end
  end

  assign release_hold = release_pending;

  // frame opening
  assign header_open   = (header_beat && !header_cut) || release_hold;
  assign header_fields = release_hold ? hold_fields : beat_data[59:0];
  assign header_good   = release_hold ? hold_good : beat_good;
  assign open_last     = release_hold ? hold_last : beat_last;

  assign frame_closes = (header_open && open_last) || header_cut || (match_beat && beat_last);

  // per-frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_count      <= '0;
      frame_overflow   <= 1'b0;
      frame_parity     <= 1'b0;
      frame_header_bad <= 1'b0;
      frame_cut        <= 1'b0;
      frame_end        <= 1'b0;
    end else begin
      frame_end <= frame_closes;
      if (header_open) begin
        match_count      <= '0;
        frame_overflow   <= 1'b0;
        frame_parity     <= !header_good;
        frame_header_bad <= !header_good;
        frame_cut        <= 1'b0;
      end else begin
        if (match_keep)
          match_count <= match_count + 12'd1;
        if (match_beat && beat_good && !frame_header_bad && (match_count == 12'd2048))
          frame_overflow <= 1'b1;
        if (match_beat && !beat_good)
          frame_parity <= 1'b1;
        if (header_cut)
          frame_cut <= 1'b1;
      end
    end
  end

  // load requests
  always_comb begin
    load_valid = 4'b0000;
    load_kind  = KIND_MATCH;
    load_data  = beat_data;
    if (header_open) begin
      load_valid = 4'b1111;
      load_kind  = KIND_FRAME;
      load_data  = {68'd0, header_settings[11:0], header_fields[47:0]};
    end else if (match_keep) begin
      load_valid[match_count[1:0]] = 1'b1;
    end
  end

  // sample memory writes, data from the load bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_write   <= 1'b0;
      sample_address <= '0;
    end else begin
      sample_write   <= match_keep && (match_count < 12'd256);
      sample_address <= match_count[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_error <= 1'b0;
    else
      parity_error <= (header_beat || match_beat) && !beat_good;
  end

endmodule
