module refit_accumulate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         load,
  input  logic [22:0]  k_in,
  input  logic [31:0]  qx_in,
  input  logic [31:0]  qy_in,
  input  logic [30:0]  qz_in,
  input  logic [31:0]  gx_in,
  input  logic [31:0]  gy_in,
  input  logic [31:0]  ex_in,
  input  logic [31:0]  ey_in,
  input  logic [31:0]  ez_in,
  input  logic [31:0]  gamma_in,
  input  logic [31:0]  beta_in,
  input  logic [31:0]  qq_in,
  input  logic [31:0]  qr_in,
  input  logic [31:0]  gr_in,
  input  logic [31:0]  gg_in,
  input  logic [35:0]  k2_in,
  input  logic         valid,
  input  logic [4:0]   slot,
  output logic         mac_issue,
  output logic [47:0]  mac_a,
  output logic [47:0]  mac_b,
  output logic [47:0]  mac_c,
  output logic [5:0]   mac_shift,
  output logic         mac_negate,
  output logic [1:0]   mac_saturation,
  output logic [6:0]   mac_destination,
  input  logic         mac_write_next,
  input  logic [6:0]   mac_address_next,
  input  logic [47:0]  mac_result,
  output logic [719:0] sums
);

  localparam logic [1:0] SATURATE_48 = 2'd0;
  localparam logic [1:0] SATURATE_32 = 2'd3;

  localparam logic [4:0] W = 5'd0;
  localparam logic [4:0] VX = 5'd1;
  localparam logic [4:0] VY = 5'd2;
  localparam logic [4:0] VZ = 5'd3;
  localparam logic [4:0] BW = 5'd4;
  localparam logic [4:0] T_GG = 5'd5;
  localparam logic [4:0] T_GR = 5'd6;
  localparam logic [4:0] A_GG = 5'd7;
  localparam logic [4:0] A_GR = 5'd8;
  localparam logic [4:0] B_VX = 5'd9;
  localparam logic [4:0] B_VY = 5'd10;
  localparam logic [4:0] B_VZ = 5'd11;
  localparam logic [4:0] B_W = 5'd12;
  localparam logic [4:0] E_RX = 5'd13;
  localparam logic [4:0] E_RY = 5'd14;
  localparam logic [4:0] E_RZ = 5'd15;
  localparam logic [4:0] E_QR = 5'd16;
  localparam logic [4:0] C_KK = 5'd17;
  localparam logic [4:0] C_QX = 5'd18;
  localparam logic [4:0] C_QY = 5'd19;
  localparam logic [4:0] C_QZ = 5'd20;
  localparam logic [4:0] C_QQ = 5'd21;
  localparam int REGISTERS = 22;

  // inputs from the terms stage, loaded at the period boundary
  logic        input_clock;
  logic [22:0] k;
  logic [31:0] qx;
  logic [31:0] qy;
  logic [30:0] qz;
  logic [31:0] gx;
  logic [31:0] gy;
  logic [31:0] ex;
  logic [31:0] ey;
  logic [31:0] ez;
  logic [31:0] gamma;
  logic [31:0] beta;
  logic [31:0] qq;
  logic [31:0] qr;
  logic [31:0] gr;
  logic [31:0] gg;
  logic [35:0] k2;

  sawyer_clock_gate u_input_gate (
    .clk          (clk),
    .enable       (load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (input_clock)
  );

  always_ff @(posedge input_clock) begin
    k <= k_in;
    qx <= qx_in;
    qy <= qy_in;
    qz <= qz_in;
    gx <= gx_in;
    gy <= gy_in;
    ex <= ex_in;
    ey <= ey_in;
    ez <= ez_in;
    gamma <= gamma_in;
    beta <= beta_in;
    qq <= qq_in;
    qr <= qr_in;
    gr <= gr_in;
    gg <= gg_in;
    k2 <= k2_in;
  end

  // the first inlier of an iteration adds to zero, so the sums need no clear
  logic started;
  logic first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      first <= 1'b0;
    end else if (restart) begin
      started <= 1'b0;
    end else if (load) begin
      started <= 1'b1;
      first <= !started;
    end
  end

  // working values and sums
  logic [31:0] w;
  logic [31:0] vx;
  logic [31:0] vy;
  logic [31:0] vz;
  logic [31:0] bw;
  logic [31:0] t_gg;
  logic [31:0] t_gr;
  logic [40:0] a_gg;
  logic [40:0] a_gr;
  logic [47:0] b_vx;
  logic [47:0] b_vy;
  logic [47:0] b_vz;
  logic [47:0] b_w;
  logic [47:0] e_rx;
  logic [47:0] e_ry;
  logic [47:0] e_rz;
  logic [47:0] e_qr;
  logic [44:0] c_kk;
  logic [47:0] c_qx;
  logic [47:0] c_qy;
  logic [47:0] c_qz;
  logic [47:0] c_qq;

  // step list
  logic        issue;
  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic [47:0] operand_c;
  logic [5:0]  shift;
  logic        negate;
  logic [1:0]  saturation;
  logic        running_sum;
  logic [4:0]  destination;

  always_comb begin
    issue = 1'b0;
    operand_a = '0;
    operand_b = '0;
    operand_c = '0;
    shift = 6'd0;
    negate = 1'b0;
    saturation = SATURATE_48;
    running_sum = 1'b0;
    destination = W;
    case (slot)
      // geometric terms
      5'd0: begin
        issue = 1'b1;
        operand_a = 48'($signed(qq));
        operand_b = 48'($signed(gamma));
        shift = 6'd20;
        saturation = SATURATE_32;
        destination = W;
      end
      5'd1: begin
        issue = 1'b1;
        operand_a = 48'($signed(beta));
        operand_b = 48'($signed(gamma));
        operand_c = 48'($signed(gg));
        shift = 6'd19;
        negate = 1'b1;
        saturation = SATURATE_32;
        destination = T_GG;
      end
      5'd2: begin
        issue = 1'b1;
        operand_a = 48'($signed(qx));
        operand_b = 48'($signed(gamma));
        operand_c = 48'($signed(gx));
        shift = 6'd20;
        negate = 1'b1;
        saturation = SATURATE_32;
        destination = VX;
      end
      5'd3: begin
        issue = 1'b1;
        operand_a = 48'($signed(qy));
        operand_b = 48'($signed(gamma));
        operand_c = 48'($signed(gy));
        shift = 6'd20;
        negate = 1'b1;
        saturation = SATURATE_32;
        destination = VY;
      end
      5'd4: begin
        issue = 1'b1;
        operand_a = 48'($signed(qz));
        operand_b = 48'($signed(gamma));
        shift = 6'd20;
        negate = 1'b1;
        saturation = SATURATE_32;
        destination = VZ;
      end
      5'd5: begin
        issue = 1'b1;
        operand_a = 48'($signed(w));
        operand_b = -48'sd1;
        operand_c = 48'($signed(beta));
        saturation = SATURATE_32;
        destination = BW;
      end
      5'd6: begin
        issue = 1'b1;
        operand_a = 48'($signed(w));
        operand_b = 48'($signed(gamma));
        operand_c = 48'($signed(t_gg));
        shift = 6'd20;
        saturation = SATURATE_32;
        destination = T_GG;
      end
      5'd7: begin
        issue = 1'b1;
        operand_a = 48'($signed(qr));
        operand_b = 48'($signed(gamma));
        operand_c = 48'($signed(gr));
        shift = 6'd20;
        negate = 1'b1;
        saturation = SATURATE_32;
        destination = T_GR;
      end

      // sums
      5'd8: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(vx));
        operand_c = b_vx;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = B_VX;
      end
      5'd9: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(vy));
        operand_c = b_vy;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = B_VY;
      end
      5'd10: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(vz));
        operand_c = b_vz;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = B_VZ;
      end
      5'd11: begin
        issue = 1'b1;
        operand_a = 48'($signed(t_gg));
        operand_b = 48'd1;
        operand_c = 48'($signed(a_gg));
        running_sum = 1'b1;
        destination = A_GG;
      end
      5'd12: begin
        issue = 1'b1;
        operand_a = 48'($signed(t_gr));
        operand_b = 48'd1;
        operand_c = 48'($signed(a_gr));
        running_sum = 1'b1;
        destination = A_GR;
      end
      5'd13: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(bw));
        operand_c = b_w;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = B_W;
      end
      5'd14: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(ex));
        operand_c = e_rx;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = E_RX;
      end
      5'd15: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(ey));
        operand_c = e_ry;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = E_RY;
      end
      5'd16: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(ez));
        operand_c = e_rz;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = E_RZ;
      end
      5'd17: begin
        issue = 1'b1;
        operand_a = 48'(k);
        operand_b = 48'($signed(qr));
        operand_c = e_qr;
        shift = 6'd7;
        running_sum = 1'b1;
        destination = E_QR;
      end
      5'd18: begin
        issue = 1'b1;
        operand_a = 48'(k2);
        operand_b = 48'd1;
        operand_c = 48'(c_kk);
        running_sum = 1'b1;
        destination = C_KK;
      end
      5'd19: begin
        issue = 1'b1;
        operand_a = 48'(k2);
        operand_b = 48'($signed(qx));
        operand_c = c_qx;
        shift = 6'd20;
        running_sum = 1'b1;
        destination = C_QX;
      end
      5'd20: begin
        issue = 1'b1;
        operand_a = 48'(k2);
        operand_b = 48'($signed(qy));
        operand_c = c_qy;
        shift = 6'd20;
        running_sum = 1'b1;
        destination = C_QY;
      end
      5'd21: begin
        issue = 1'b1;
        operand_a = 48'(k2);
        operand_b = 48'($signed(qz));
        operand_c = c_qz;
        shift = 6'd20;
        running_sum = 1'b1;
        destination = C_QZ;
      end
      5'd22: begin
        issue = 1'b1;
        operand_a = 48'(k2);
        operand_b = 48'($signed(qq));
        operand_c = c_qq;
        shift = 6'd20;
        running_sum = 1'b1;
        destination = C_QQ;
      end

      default: ;
    endcase
  end

  assign mac_issue = valid && issue;
  assign mac_a = operand_a;
  assign mac_b = operand_b;
  assign mac_c = (first && running_sum) ? '0 : operand_c;
  assign mac_shift = shift;
  assign mac_negate = negate;
  assign mac_saturation = saturation;
  assign mac_destination = 7'(destination);

  // results; the unit also serves SOLVE, so only the writes of the own requests are taken
  logic [2:0]           pending;
  logic [REGISTERS-1:0] write;
  logic [REGISTERS-1:0] register_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      write <= '0;
    end else begin
      pending <= {pending[1:0], mac_issue};
      for (int index = 0; index < REGISTERS; index++)
        write[index] <= pending[2] && mac_write_next && mac_address_next == 7'(index);
    end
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

  always_ff @(posedge register_clock[W]) begin
    w <= mac_result[31:0];
  end

  always_ff @(posedge register_clock[VX]) begin
    vx <= mac_result[31:0];
  end

  always_ff @(posedge register_clock[VY]) begin
    vy <= mac_result[31:0];
  end

  always_ff @(posedge register_clock[VZ]) begin
    vz <= mac_result[31:0];
  end

  always_ff @(posedge register_clock[BW]) begin
    bw <= mac_result[31:0];
  end

  always_ff @(posedge register_clock[T_GG]) begin
    t_gg <= mac_result[31:0];
  end

  always_ff @(posedge register_clock[T_GR]) begin
    t_gr <= mac_result[31:0];
  end

  always_ff @(posedge register_clock[A_GG]) begin
    a_gg <= mac_result[40:0];
  end

  always_ff @(posedge register_clock[A_GR]) begin
    a_gr <= mac_result[40:0];
  end

  always_ff @(posedge register_clock[B_VX]) begin
    b_vx <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[B_VY]) begin
    b_vy <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[B_VZ]) begin
    b_vz <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[B_W]) begin
    b_w <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[E_RX]) begin
    e_rx <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[E_RY]) begin
    e_ry <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[E_RZ]) begin
    e_rz <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[E_QR]) begin
    e_qr <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[C_KK]) begin
    c_kk <= mac_result[44:0];
  end

  always_ff @(posedge register_clock[C_QX]) begin
    c_qx <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[C_QY]) begin
    c_qy <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[C_QZ]) begin
    c_qz <= mac_result[47:0];
  end

  always_ff @(posedge register_clock[C_QQ]) begin
    c_qq <= mac_result[47:0];
  end

  // sums in the order of the accumulator list, a_gg lowest
  assign sums[47:0] = 48'($signed(a_gg));
  assign sums[95:48] = 48'($signed(a_gr));
  assign sums[143:96] = b_vx;
  assign sums[191:144] = b_vy;
  assign sums[239:192] = b_vz;
  assign sums[287:240] = b_w;
  assign sums[335:288] = e_rx;
  assign sums[383:336] = e_ry;
  assign sums[431:384] = e_rz;
  assign sums[479:432] = e_qr;
  assign sums[527:480] = 48'(c_kk);
  assign sums[575:528] = c_qx;
  assign sums[623:576] = c_qy;
  assign sums[671:624] = c_qz;
  assign sums[719:672] = c_qq;

endmodule
