module refit_terms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [22:0] k_in,
  input  logic [24:0] px_in,
  input  logic [24:0] py_in,
  input  logic [22:0] pz_in,
  input  logic [12:0] bx_in,
  input  logic [12:0] by_in,
  input  logic [12:0] bz_in,
  input  logic        valid,
  input  logic [4:0]  slot,
  input  logic [47:0] axis,
  output logic [22:0] k,
  output logic [31:0] qx,
  output logic [31:0] qy,
  output logic [30:0] qz,
  output logic [31:0] gx,
  output logic [31:0] gy,
  output logic [31:0] ex,
  output logic [31:0] ey,
  output logic [31:0] ez,
  output logic [31:0] gamma,
  output logic [31:0] beta,
  output logic [31:0] qq,
  output logic [31:0] qr,
  output logic [31:0] gr,
  output logic [31:0] gg,
  output logic [35:0] k2,
  input  logic         shared,
  input  logic         shared_enable,
  input  logic [27:0]  shared_a,
  input  logic [25:0]  shared_b,
  output logic [155:0] shared_partial
);

  localparam logic [3:0] QX = 4'd0;
  localparam logic [3:0] QY = 4'd1;
  localparam logic [3:0] QZ = 4'd2;
  localparam logic [3:0] GX = 4'd3;
  localparam logic [3:0] GY = 4'd4;
  localparam logic [3:0] EX = 4'd5;
  localparam logic [3:0] EY = 4'd6;
  localparam logic [3:0] EZ = 4'd7;
  localparam logic [3:0] GAMMA = 4'd8;
  localparam logic [3:0] BETA = 4'd9;
  localparam logic [3:0] QQ = 4'd10;
  localparam logic [3:0] QR = 4'd11;
  localparam logic [3:0] GR = 4'd12;
  localparam logic [3:0] GG = 4'd13;
  localparam logic [3:0] K2 = 4'd14;
  localparam int REGISTERS = 15;

  // inputs from the divide stage, loaded at the period boundary
  logic        input_clock;
  logic [24:0] px;
  logic [24:0] py;
  logic [22:0] pz;
  logic [12:0] bx;
  logic [12:0] by;
  logic [12:0] bz;

  sawyer_clock_gate u_input_gate (
    .clk          (clk),
    .enable       (load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (input_clock)
  );

  always_ff @(posedge input_clock) begin
    k <= k_in;
    px <= px_in;
    py <= py_in;
    pz <= pz_in;
    bx <= bx_in;
    by <= by_in;
    bz <= bz_in;
  end

  logic [15:0] ax;
  logic [15:0] ay;

  assign ax = axis[15:0];
  assign ay = axis[31:16];

  // step list
  logic        issue;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [4:0]  shift;
  logic        negate;
  logic        saturate;
  logic [3:0]  destination;

  always_comb begin
    issue = 1'b0;
    operand_a = '0;
    operand_b = '0;
    operand_c = '0;
    shift = 5'd0;
    negate = 1'b0;
    saturate = 1'b1;
    destination = QX;
    case (slot)
      // normalized point and lever arm
      5'd0: begin
        issue = 1'b1;
        operand_a = 32'(k);
        operand_b = 32'($signed(px));
        shift = 5'd15;
        destination = QX;
      end
      5'd1: begin
        issue = 1'b1;
        operand_a = 32'(k);
        operand_b = 32'($signed(py));
        shift = 5'd15;
        destination = QY;
      end
      5'd2: begin
        issue = 1'b1;
        operand_a = 32'(k);
        operand_b = 32'($signed(pz));
        shift = 5'd15;
        destination = QZ;
      end
      5'd3: begin
        issue = 1'b1;
        operand_a = 32'(k);
        operand_b = 32'($signed(py));
        shift = 5'd15;
        negate = 1'b1;
        destination = GX;
      end
      5'd4: begin
        issue = 1'b1;
        operand_a = 32'(k);
        operand_b = 32'($signed(px));
        shift = 5'd15;
        destination = GY;
      end

      // residual
      5'd5: begin
        issue = 1'b1;
        operand_a = 32'($signed(bx));
        operand_b = -32'sd512;
        operand_c = qx;
        destination = EX;
      end
      5'd6: begin
        issue = 1'b1;
        operand_a = 32'($signed(by));
        operand_b = -32'sd512;
        operand_c = qy;
        destination = EY;
      end
      5'd7: begin
        issue = 1'b1;
        operand_a = 32'($signed(bz));
        operand_b = -32'sd512;
        operand_c = 32'($signed(qz));
        destination = EZ;
      end

      // products, first terms
      5'd8: begin
        issue = 1'b1;
        operand_a = gx;
        operand_b = 32'($signed(ax));
        shift = 5'd14;
        destination = GAMMA;
      end
      5'd9: begin
        issue = 1'b1;
        operand_a = qx;
        operand_b = qx;
        shift = 5'd20;
        destination = QQ;
      end
      5'd10: begin
        issue = 1'b1;
        operand_a = qx;
        operand_b = ex;
        shift = 5'd20;
        destination = QR;
      end
      5'd11: begin
        issue = 1'b1;
        operand_a = qx;
        operand_b = gx;
        shift = 5'd20;
        destination = BETA;
      end
      5'd12: begin
        issue = 1'b1;
        operand_a = gx;
        operand_b = ex;
        shift = 5'd20;
        destination = GR;
      end
      5'd13: begin
        issue = 1'b1;
        operand_a = gx;
        operand_b = gx;
        shift = 5'd20;
        destination = GG;
      end

      // products, second terms
      5'd14: begin
        issue = 1'b1;
        operand_a = gy;
        operand_b = 32'($signed(ay));
        operand_c = gamma;
        shift = 5'd14;
        destination = GAMMA;
      end
      5'd15: begin
        issue = 1'b1;
        operand_a = qy;
        operand_b = qy;
        operand_c = qq;
        shift = 5'd20;
        destination = QQ;
      end
      5'd16: begin
        issue = 1'b1;
        operand_a = qy;
        operand_b = ey;
        operand_c = qr;
        shift = 5'd20;
        destination = QR;
      end
      5'd17: begin
        issue = 1'b1;
        operand_a = qy;
        operand_b = gy;
        operand_c = beta;
        shift = 5'd20;
        destination = BETA;
      end
      5'd18: begin
        issue = 1'b1;
        operand_a = gy;
        operand_b = ey;
        operand_c = gr;
        shift = 5'd20;
        destination = GR;
      end
      5'd19: begin
        issue = 1'b1;
        operand_a = gy;
        operand_b = gy;
        operand_c = gg;
        shift = 5'd20;
        destination = GG;
      end

      // products, third terms
      5'd20: begin
        issue = 1'b1;
        operand_a = 32'($signed(qz));
        operand_b = 32'($signed(qz));
        operand_c = qq;
        shift = 5'd20;
        destination = QQ;
      end
      5'd21: begin
        issue = 1'b1;
        operand_a = 32'($signed(qz));
        operand_b = ez;
        operand_c = qr;
        shift = 5'd20;
        destination = QR;
      end

      // k squared
      5'd22: begin
        issue = 1'b1;
        operand_a = 32'(k);
        operand_b = 32'(k);
        shift = 5'd10;
        saturate = 1'b0;
        destination = K2;
      end

      default: ;
    endcase
  end

  // multiply-add, 32 x 24
  logic        write_next;
  logic [3:0]  address_next;
  logic [36:0] result;

  refit_multiply_add #(
    .A_WIDTH      (32),
    .B_WIDTH      (32),
    .C_WIDTH      (32),
    .RESULT_WIDTH (37),
    .SHIFTS       ((32'd1 << 20) | (32'd1 << 15) | (32'd1 << 14) | (32'd1 << 10) | 32'd1),
    .ADDRESS_BITS (4),
    .SHARED       (1'b1)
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
    .saturate     (saturate),
    .destination  (destination),
    .busy         (),
    .write_next   (write_next),
    .address_next (address_next),
    .result       (result),
    .shared         (shared),
    .shared_enable  (shared_enable),
    .shared_a       (shared_a),
    .shared_b       (shared_b),
    .shared_partial (shared_partial)
  );

  // results
  logic [REGISTERS-1:0] write;
  logic [REGISTERS-1:0] register_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write <= '0;
    else
      for (int index = 0; index < REGISTERS; index++)
        write[index] <= write_next && address_next == 4'(index);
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

  always_ff @(posedge register_clock[QX]) begin
    qx <= result[31:0];
  end

  always_ff @(posedge register_clock[QY]) begin
    qy <= result[31:0];
  end

  always_ff @(posedge register_clock[QZ]) begin
    qz <= result[30:0];
  end

  always_ff @(posedge register_clock[GX]) begin
    gx <= result[31:0];
  end

  always_ff @(posedge register_clock[GY]) begin
    gy <= result[31:0];
  end

  always_ff @(posedge register_clock[EX]) begin
    ex <= result[31:0];
  end

  always_ff @(posedge register_clock[EY]) begin
    ey <= result[31:0];
  end

  always_ff @(posedge register_clock[EZ]) begin
    ez <= result[31:0];
  end

  always_ff @(posedge register_clock[GAMMA]) begin
    gamma <= result[31:0];
  end

  always_ff @(posedge register_clock[BETA]) begin
    beta <= result[31:0];
  end

  always_ff @(posedge register_clock[QQ]) begin
    qq <= result[31:0];
  end

  always_ff @(posedge register_clock[QR]) begin
    qr <= result[31:0];
  end

  always_ff @(posedge register_clock[GR]) begin
    gr <= result[31:0];
  end

  always_ff @(posedge register_clock[GG]) begin
    gg <= result[31:0];
  end

  always_ff @(posedge register_clock[K2]) begin
    k2 <= result[35:0];
  end

endmodule
