module axi_regs
  import sawyer_pkg::*;
(
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // settings, read as levels in the clk domain
  output logic [11:0]  tau,
  output logic [15:0]  confidence,
  output logic [31:0]  seed,
  output logic [15:0]  batch_limit,
  output logic [2:0]   refit_iters,
  output logic [7:0]   pair_distance,
  output logic         command_toggle,

  // status and counters from the clk domain
  input  logic [2:0]   phase,
  input  logic [1:0]   last_status,
  input  logic [11:0]  last_frame,
  input  logic [31:0]  search_cycles,
  input  logic [31:0]  hyps_scored,
  input  logic [31:0]  pairs_rejected,
  input  logic [31:0]  parity_errors,
  input  logic [31:0]  frames
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        address_held;
  logic        data_held;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        hold_gclk;

  logic        address_take;
  logic        data_take;
  logic        write_fire;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_known;
  logic        settings_write;
  logic        settings_gclk;

  logic        read_take;
  logic        read_known;
  logic [31:0] read_value;
  logic        read_gclk;

  function automatic logic address_listed(input logic [7:0] address);
    case (address)
      ADDR_THRESHOLD, ADDR_CONFIDENCE, ADDR_SEED, ADDR_BATCH_LIMIT, ADDR_REFIT_ITERS,
      ADDR_PAIR_DISTANCE, ADDR_COMMAND, ADDR_STATUS, ADDR_SEARCH_CYCLES, ADDR_HYPS_SCORED,
      ADDR_PAIRS_REJECTED, ADDR_PARITY_ERRORS, ADDR_FRAMES:
        address_listed = 1'b1;
      default:
        address_listed = 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
  endfunction

  // ready only while out of reset
  assign axi_awready = rst_n && !address_held && !axi_bvalid;
  assign axi_wready  = rst_n && !data_held && !axi_bvalid;
  assign axi_arready = rst_n && !axi_rvalid;

  // write channel
  assign address_take  = axi_awvalid && axi_awready;
  assign data_take     = axi_wvalid && axi_wready;
  // the write is done from the held registers, a cycle after both have arrived
  assign write_fire    = address_held && data_held;
  assign write_address = held_address;
  assign write_data    = held_data;
  assign write_strobe  = held_strobe;
  assign write_known   = address_listed(write_address);

  sawyer_clock_gate u_hold_gate (
    .clk          (aclk),
    .enable       (address_take || data_take),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (address_take)
      held_address <= axi_awaddr;
    if (data_take) begin
      held_data   <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      axi_bvalid     <= 1'b0;
      axi_bresp      <= RESP_OKAY;
      command_toggle <= 1'b0;
    end else begin
      if (write_fire) begin
        address_held <= 1'b0;
        data_held    <= 1'b0;
        axi_bvalid   <= 1'b1;
        axi_bresp    <= write_known ? RESP_OKAY : RESP_SLVERR;
      end else begin
        if (address_take)
          address_held <= 1'b1;
        if (data_take)
          data_held <= 1'b1;
        if (axi_bready)
          axi_bvalid <= 1'b0;
      end
      if (write_fire && (write_address == ADDR_COMMAND) && write_strobe[0] && write_data[0])
        command_toggle <= !command_toggle;
    end
  end

  // settings
  assign settings_write = write_fire && write_known && (write_address <= ADDR_PAIR_DISTANCE);

  sawyer_clock_gate u_settings_gate (
    .clk          (aclk),
    .enable       (settings_write),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (settings_gclk)
  );

  always_ff @(posedge settings_gclk) begin
    if (!rst_n) begin
      tau           <= RESET_THRESHOLD[11:0];
      confidence    <= RESET_CONFIDENCE[15:0];
      seed          <= RESET_SEED;
      batch_limit   <= RESET_BATCH_LIMIT[15:0];
      refit_iters   <= RESET_REFIT_ITERS[2:0];
      pair_distance <= RESET_PAIR_DISTANCE[7:0];
    end else if (settings_write) begin
      case (write_address)
        ADDR_THRESHOLD:     tau           <= 12'(merge(32'(tau), write_data, write_strobe));
        ADDR_CONFIDENCE:    confidence    <= 16'(merge(32'(confidence), write_data, write_strobe));
        ADDR_SEED:          seed          <= merge(seed, write_data, write_strobe);
        ADDR_BATCH_LIMIT:   batch_limit   <= 16'(merge(32'(batch_limit), write_data, write_strobe));
        ADDR_REFIT_ITERS:   refit_iters   <= 3'(merge(32'(refit_iters), write_data, write_strobe));
        ADDR_PAIR_DISTANCE: pair_distance <= 8'(merge(32'(pair_distance), write_data, write_strobe));
        default: ;
      endcase
    end
  end

  // read channel, counters sampled in the cycle of the address
  assign read_take  = axi_arvalid && axi_arready;
  assign read_known = address_listed(axi_araddr);

  always_comb begin
    case (axi_araddr)
      ADDR_THRESHOLD:      read_value = 32'(tau);
      ADDR_CONFIDENCE:     read_value = 32'(confidence);
      ADDR_SEED:           read_value = seed;
      ADDR_BATCH_LIMIT:    read_value = 32'(batch_limit);
      ADDR_REFIT_ITERS:    read_value = 32'(refit_iters);
      ADDR_PAIR_DISTANCE:  read_value = 32'(pair_distance);
      ADDR_STATUS:         read_value = {4'd0, last_frame, 10'd0, last_status, phase,
                                         phase != PHASE_IDLE};
      ADDR_SEARCH_CYCLES:  read_value = search_cycles;
      ADDR_HYPS_SCORED:    read_value = hyps_scored;
      ADDR_PAIRS_REJECTED: read_value = pairs_rejected;
      ADDR_PARITY_ERRORS:  read_value = parity_errors;
      ADDR_FRAMES:         read_value = frames;
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
    end else if (read_take) begin
      axi_rvalid <= 1'b1;
      axi_rresp  <= read_known ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  sawyer_clock_gate u_read_gate (
    .clk          (aclk),
    .enable       (read_take),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (read_gclk)
  );

  always_ff @(posedge read_gclk)
    axi_rdata <= read_value;

endmodule
