module match_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [8:0]   write_slot,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_slot,
  input  logic         fetch_enable,
  input  logic [8:0]   fetch_slot,
  output logic [127:0] word,
  output logic [127:0] record
);

  // slot k is word k / 2 of bank k mod 2
  logic [127:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic select_write;
    logic select_fetch;
    logic select_read;
    logic [7:0] address;

    assign select_write = write_enable && (write_slot[0] == bank[0]);
    assign select_fetch = fetch_enable && (fetch_slot[0] == bank[0]);
    assign select_read  = read_enable && (read_slot[0] == bank[0]);

    always_comb begin
      if (select_write)
        address = write_slot[8:1];
      else if (select_fetch)
        address = fetch_slot[8:1];
      else
        address = read_slot[8:1];
    end

    sawyer_sram u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (select_write || select_fetch || select_read),
      .we      (select_write),
      .addr    (address),
      .wdata   (write_data),
      .rdata   (bank_data[bank])
    );
  end

  // read data
  logic read_pending;
  logic read_bank;
  logic fetch_pending;
  logic fetch_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      read_pending  <= read_enable;
      fetch_pending <= fetch_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_bank  <= read_slot[0];
    fetch_bank <= fetch_slot[0];
  end

  logic word_clk;
  logic record_clk;

  sawyer_clock_gate u_word_gate (
    .clk          (clk),
    .enable       (read_pending),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (word_clk)
  );

  sawyer_clock_gate u_record_gate (
    .clk          (clk),
    .enable       (fetch_pending),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (record_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= bank_data[read_bank];
  end

  always_ff @(posedge record_clk) begin
    record <= bank_data[fetch_bank];
  end

endmodule
