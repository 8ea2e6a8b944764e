module sampler
  import sawyer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sample_write,
  input  logic [7:0]   sample_address,
  input  logic [127:0] sample_data,
  input  logic         frame_start,
  input  logic [31:0]  seed,
  input  logic [11:0]  match_count,
  input  logic [7:0]   pair_distance,
  input  logic         draw_enable,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [127:0] pair_first,
  output logic [127:0] pair_second,
  output logic         pair_screened
);

  function automatic logic [31:0] prng_step(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  logic        drawing;
  logic        flush;
  logic        pair_taken;
  logic        draw_fire;
  logic        read_start;
  logic [3:0]  draw_stage;
  logic [4:0]  read_stage;
  logic        index_valid;

  assign drawing    = draw_enable && (match_count > 12'd1) && !frame_start;
  assign flush      = !drawing;
  assign pair_taken = pair_valid && pair_ready;
  assign read_start = index_valid && (read_stage == '0) && (!pair_valid || pair_taken);
  assign draw_fire  = (draw_stage == '0) && (!index_valid || read_start);

  // frame settings, stable while drawing
  logic [8:0]  range_first;
  logic [7:0]  range_second;
  logic [15:0] distance_square;

  always_ff @(posedge clk) begin
    range_first     <= (match_count > 12'd256) ? 9'd256 : match_count[8:0];
    range_second    <= (match_count > 12'd256) ? 8'd255 : 8'(match_count[8:0] - 9'd1);
    distance_square <= pair_distance * pair_distance;
  end

  // prng; the state falls back to the last taken pair, so a dropped pair is drawn again
  logic [31:0] state;
  logic [31:0] taken_state;
  logic [31:0] taken_next;

  assign taken_next = pair_taken ? prng_step(prng_step(taken_state)) : taken_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SEED_ZERO_STATE;
      taken_state <= SEED_ZERO_STATE;
    end else if (frame_start) begin
      state       <= (seed == 32'd0) ? SEED_ZERO_STATE : seed;
      taken_state <= (seed == 32'd0) ? SEED_ZERO_STATE : seed;
    end else begin
      taken_state <= taken_next;
      if (flush)
        state <= taken_next;
      else if (draw_fire || draw_stage[0])
        state <= prng_step(state);
    end
  end

  // index = (state * range) >> 32, two stages
  logic [8:0]  multiplier;
  logic [35:0] product_low;
  logic [36:0] product_high;
  logic [7:0]  product_index;
  logic [7:0]  index_first;
  logic [7:0]  index_raw;
  logic [7:0]  index_second;

  assign multiplier    = draw_stage[0] ? range_first : {1'b0, range_second};
  assign product_index = 8'(({5'd0, product_low} + {product_high, 4'd0}) >> 32);

  always_ff @(posedge clk) begin
    product_low  <= state * multiplier[3:0];
    product_high <= state * multiplier[8:4];
    if (draw_stage[1])
      index_first <= product_index;
    if (draw_stage[2])
      index_raw <= product_index;
    if (draw_stage[3])
      index_second <= index_raw + {7'd0, (index_raw >= index_first)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      draw_stage  <= '0;
      index_valid <= 1'b0;
    end else begin
      draw_stage <= {draw_stage[2:0], draw_fire};
      if (draw_stage[3])
        index_valid <= 1'b1;
      else if (read_start)
        index_valid <= 1'b0;
    end
  end

  // sample memory: record i on the access at read_start, record j on the next
  logic         memory_select;
  logic [7:0]   memory_address;
  logic [127:0] memory_data;
  logic [7:0]   second_address;

  assign memory_select  = sample_write || read_start || read_stage[0];
  assign memory_address = sample_write ? sample_address :
                          read_start   ? index_first    : second_address;

  always_ff @(posedge clk) begin
    if (read_start)
      second_address <= index_second;
  end

  sawyer_sram u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_select),
    .we      (sample_write),
    .addr    (memory_address),
    .wdata   (sample_data),
    .rdata   (memory_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      read_stage <= '0;
    else
      read_stage <= {read_stage[3:0], read_start};
  end

  // pair registers
  logic first_clk;
  logic second_clk;

  sawyer_clock_gate u_first_gate (
    .clk          (clk),
    .enable       (read_stage[0]),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (first_clk)
  );

  sawyer_clock_gate u_second_gate (
    .clk          (clk),
    .enable       (read_stage[1]),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (second_clk)
  );

  always_ff @(posedge first_clk) begin
    pair_first <= memory_data;
  end

  always_ff @(posedge second_clk) begin
    pair_second <= memory_data;
  end

  // screen: |du|, |dv|, then squares, then the compare; 256 or more apart never screens
  logic [11:0] column_difference;
  logic [11:0] row_difference;
  logic [10:0] column_distance;
  logic [10:0] row_distance;
  logic [7:0]  column_near;
  logic [7:0]  row_near;
  logic        far_apart;
  logic [15:0] column_square;
  logic [15:0] row_square;
  logic        far_squared;
  logic [16:0] distance_sum;

  assign column_difference = {1'b0, pair_first[103:93]} - {1'b0, pair_second[103:93]};
  assign row_difference    = {1'b0, pair_first[114:104]} - {1'b0, pair_second[114:104]};
  assign column_distance   = column_difference[11] ? 11'(-column_difference) : column_difference[10:0];
  assign row_distance      = row_difference[11] ? 11'(-row_difference) : row_difference[10:0];
  assign distance_sum      = {1'b0, column_square} + {1'b0, row_square};

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      column_near <= column_distance[7:0];
      row_near    <= row_distance[7:0];
      far_apart   <= (column_distance[10:8] != 3'd0) || (row_distance[10:8] != 3'd0);
    end
    if (read_stage[3]) begin
      column_square <= column_near * column_near;
      row_square    <= row_near * row_near;
      far_squared   <= far_apart;
    end
    if (read_stage[4])
      pair_screened <= !far_squared && (distance_sum < {1'b0, distance_square});
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      pair_valid <= 1'b0;
    else if (read_stage[4])
      pair_valid <= 1'b1;
    else if (pair_ready)
      pair_valid <= 1'b0;
  end

  // loading and drawing never overlap on the one memory port
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sample_write && draw_enable));

endmodule
