module refit_point (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [92:0] fields,
  input  logic        valid,
  input  logic [4:0]  slot,
  input  logic [95:0] pose,
  input  logic [47:0] axis,
  output logic [24:0] px,
  output logic [24:0] py,
  output logic [22:0] pz,
  output logic [26:0] d,
  output logic [12:0] bx,
  output logic [12:0] by,
  output logic [12:0] bz
);

  localparam logic [2:0] RX = 3'd0;
  localparam logic [2:0] RY = 3'd1;
  localparam logic [2:0] PX = 3'd2;
  localparam logic [2:0] PY = 3'd3;
  localparam logic [2:0] PZ = 3'd4;
  localparam logic [2:0] D = 3'd5;
  localparam int REGISTERS = 6;

  logic [23:0] rx;
  logic [24:0] ry;

  // fields of the inlier, loaded at the period boundary
  logic        field_clock;
  logic [17:0] x;
  logic [17:0] y;
  logic [17:0] z;

  sawyer_clock_gate u_field_gate (
    .clk          (clk),
    .enable       (load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (field_clock)
  );

  always_ff @(posedge field_clock) begin
    x <= fields[17:0];
    y <= fields[35:18];
    z <= fields[53:36];
    bx <= fields[66:54];
    by <= fields[79:67];
    bz <= fields[92:80];
  end

  // pose and axis
  logic [17:0] c;
  logic [17:0] s;
  logic [19:0] tx;
  logic [19:0] ty;
  logic [19:0] tz;
  logic [15:0] ax;
  logic [15:0] ay;
  logic [15:0] az;

  assign c = pose[17:0];
  assign s = pose[35:18];
  assign tx = pose[55:36];
  assign ty = pose[75:56];
  assign tz = pose[95:76];
  assign ax = axis[15:0];
  assign ay = axis[31:16];
  assign az = axis[47:32];

  // step list
  logic        issue;
  logic [24:0] operand_a;
  logic [17:0] operand_b;
  logic [26:0] operand_c;
  logic [4:0]  shift;
  logic        negate;
  logic [2:0]  destination;

  always_comb begin
    issue = 1'b0;
    operand_a = '0;
    operand_b = '0;
    operand_c = '0;
    shift = 5'd0;
    negate = 1'b0;
    destination = RX;
    case (slot)
      // rotated point
      5'd0: begin
        issue = 1'b1;
        operand_a = 25'($signed(c));
        operand_b = x;
        shift = 5'd12;
        destination = RX;
      end
      5'd1: begin
        issue = 1'b1;
        operand_a = 25'($signed(s));
        operand_b = x;
        shift = 5'd12;
        destination = RY;
      end
      5'd2: begin
        issue = 1'b1;
        operand_a = 25'($signed(z));
        operand_b = 18'd16;
        destination = PZ;
      end
      5'd5: begin
        issue = 1'b1;
        operand_a = 25'($signed(s));
        operand_b = y;
        operand_c = 27'($signed(rx));
        shift = 5'd12;
        negate = 1'b1;
        destination = RX;
      end
      5'd6: begin
        issue = 1'b1;
        operand_a = 25'($signed(c));
        operand_b = y;
        operand_c = 27'($signed(ry));
        shift = 5'd12;
        destination = RY;
      end

      // translation
      5'd7: begin
        issue = 1'b1;
        operand_a = 25'($signed(tz));
        operand_b = 18'd4;
        operand_c = 27'($signed(pz));
        destination = PZ;
      end
      5'd10: begin
        issue = 1'b1;
        operand_a = 25'($signed(tx));
        operand_b = 18'd4;
        operand_c = 27'($signed(rx));
        destination = PX;
      end
      5'd11: begin
        issue = 1'b1;
        operand_a = 25'($signed(ty));
        operand_b = 18'd4;
        operand_c = 27'($signed(ry));
        destination = PY;
      end

      // depth
      5'd15: begin
        issue = 1'b1;
        operand_a = px;
        operand_b = 18'($signed(ax));
        shift = 5'd14;
        destination = D;
      end
      5'd20: begin
        issue = 1'b1;
        operand_a = py;
        operand_b = 18'($signed(ay));
        operand_c = d;
        shift = 5'd14;
        destination = D;
      end
      5'd25: begin
        issue = 1'b1;
        operand_a = 25'($signed(pz));
        operand_b = 18'($signed(az));
        operand_c = d;
        shift = 5'd14;
        destination = D;
      end
      default: ;
    endcase
  end

  // multiply-add, 25 x 18
  logic        write_next;
  logic [2:0]  address_next;
  logic [26:0] result;

  refit_multiply_add #(
    .A_WIDTH      (25),
    .B_WIDTH      (18),
    .C_WIDTH      (27),
    .RESULT_WIDTH (27),
    .SHIFTS       ((32'd1 << 14) | (32'd1 << 12) | 32'd1),
    .ADDRESS_BITS (3)
  ) u_multiply_add (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .running      (valid),
    .issue        (valid && issue),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .operand_c    (operand_c),
    .shift        (shift),
    .negate       (negate),
    .saturate     (1'b0),
    .destination  (destination),
    .busy         (),
    .write_next   (write_next),
    .address_next (address_next),
    .result       (result),
    .shared         (1'b0),
    .shared_enable  (1'b0),
    .shared_a       (28'd0),
    .shared_b       (26'd0),
    .shared_partial ()
  );

  // results
  logic [REGISTERS-1:0] write;
  logic [REGISTERS-1:0] register_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write <= '0;
    else
      for (int index = 0; index < REGISTERS; index++)
        write[index] <= write_next && address_next == 3'(index);
  end

  for (genvar index = 0; index < REGISTERS; index++) begin : g_gate
    sawyer_clock_gate u_gate (
      .clk          (clk),
      .enable       (write[index]),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gclk         (register_clock[index])
    );
  end

  always_ff @(posedge register_clock[RX]) begin
    rx <= result[23:0];
  end

  always_ff @(posedge register_clock[RY]) begin
    ry <= result[24:0];
  end

  always_ff @(posedge register_clock[PX]) begin
    px <= result[24:0];
  end

  always_ff @(posedge register_clock[PY]) begin
    py <= result[24:0];
  end

  always_ff @(posedge register_clock[PZ]) begin
    pz <= result[22:0];
  end

  always_ff @(posedge register_clock[D]) begin
    d <= result;
  end

endmodule
