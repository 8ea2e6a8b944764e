module refit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         collect_start,
  input  logic         inlier_valid,
  input  logic [127:0] inlier_data,
  output logic [9:0]   inlier_count,
  output logic         truncated,
  input  logic         start,
  input  logic [2:0]   iterations,
  input  logic [47:0]  axis,
  input  logic [95:0]  pose_in,
  output logic         done,
  output logic         refined,
  output logic [95:0]  pose_out
);

  // register numbers of the program
  localparam int POSE_FIRST = 11;
  localparam int LAST_REGISTER = 51;

  // operation kinds
  localparam logic [2:0] OP_MAC = 3'd0;
  localparam logic [2:0] OP_SHIFT = 3'd1;
  localparam logic [2:0] OP_EXPONENT = 3'd2;
  localparam logic [2:0] OP_DIVIDE = 3'd3;
  localparam logic [2:0] OP_EXIT = 3'd4;

  typedef enum logic [2:0] {IDLE, RUN, DRAIN, FINISH} phase_t;
  typedef enum logic [1:0] {SEG_INIT, SEG_CLEAR, SEG_INLIER, SEG_SOLVE} segment_t;

  // inlier buffer
  logic         write_buffer;
  logic         read_buffer;
  logic [8:0]   read_index;
  logic         read_bank;
  logic [127:0] read_data [2];

  assign write_buffer = inlier_valid && (inlier_count != 10'd512);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inlier_count <= '0;
      truncated <= 1'b0;
    end else if (collect_start) begin
      inlier_count <= '0;
      truncated <= 1'b0;
    end else if (inlier_valid) begin
      if (write_buffer)
        inlier_count <= inlier_count + 10'd1;
      else
        truncated <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic select_write;
    logic select_read;

    assign select_write = write_buffer && (inlier_count[8] == bank[0]);
    assign select_read = read_buffer && (read_index[8] == bank[0]);

    sawyer_sram u_sram (
      .clk   (clk),
      .ce    (select_write | select_read),
      .we    (select_write),
      .addr  (select_write ? inlier_count[7:0] : read_index[7:0]),
      .wdata (inlier_data),
      .rdata (read_data[bank])
    );
  end

  // sequencer state
  phase_t      phase;
  segment_t    segment;
  logic [7:0]  pc;
  logic [2:0]  iterations_left;
  logic [9:0]  inlier_index;
  logic        success;
  logic [95:0] pose_start;
  logic [47:0] axis_held;

  logic [60:0] word;
  logic [7:0]  clear_start;
  logic [7:0]  inlier_start;
  logic [7:0]  solve_start;
  logic [7:0]  program_end;

  refit_program u_program (
    .address      (pc),
    .word         (word),
    .clear_start  (clear_start),
    .inlier_start (inlier_start),
    .solve_start  (solve_start),
    .program_end  (program_end)
  );

  // operation fields
  logic [2:0]         kind;
  logic [5:0]         destination;
  logic [5:0]         source_a;
  logic [5:0]         source_b;
  logic               b_immediate;
  logic [5:0]         source_c;
  logic signed [23:0] immediate;
  logic [5:0]         shift;
  logic               negate;
  logic [1:0]         saturation;

  assign kind = word[2:0];
  assign destination = word[8:3];
  assign source_a = word[14:9];
  assign source_b = word[20:15];
  assign b_immediate = word[21];
  assign source_c = word[27:22];
  assign immediate = word[51:28];
  assign shift = word[57:52];
  assign negate = word[58];
  assign saturation = word[60:59];

  // register file and inlier fields
  logic signed [47:0] registers [POSE_FIRST:LAST_REGISTER];
  logic signed [17:0] field_x;
  logic signed [17:0] field_y;
  logic signed [17:0] field_z;
  logic signed [12:0] field_bx;
  logic signed [12:0] field_by;
  logic signed [12:0] field_bz;

  function automatic logic signed [47:0] read_register(input logic [5:0] index);
    case (index)
      6'd0: return 48'sd0;
      6'd1: return 48'sd1;
      6'd2: return 48'(field_x);
      6'd3: return 48'(field_y);
      6'd4: return 48'(field_z);
      6'd5: return 48'(field_bx);
      6'd6: return 48'(field_by);
      6'd7: return 48'(field_bz);
      6'd8: return 48'($signed(axis_held[15:0]));
      6'd9: return 48'($signed(axis_held[31:16]));
      6'd10: return 48'($signed(axis_held[47:32]));
      default:
        if (index <= 6'(LAST_REGISTER))
          return registers[index];
        else
          return 48'sd0;
    endcase
  endfunction

  logic signed [47:0] value_a;
  logic signed [47:0] value_b;
  logic signed [47:0] value_c;
  logic signed [23:0] operand_b;

  assign value_a = read_register(source_a);
  assign value_b = read_register(source_b);
  assign value_c = read_register(source_c);

  always_comb begin
    if (kind == OP_SHIFT)
      operand_b = 24'sd4194304;
    else if (b_immediate)
      operand_b = immediate;
    else if (value_b > 48'sd8388607)
      operand_b = 24'sd8388607;
    else if (value_b < -48'sd8388608)
      operand_b = -24'sd8388608;
    else
      operand_b = 24'(value_b);
  end

  // issue
  logic [63:0] pending;
  logic        mac_busy;
  logic        mac_write;
  logic [5:0]  mac_address;
  logic [47:0] mac_data;
  logic        divider_busy;
  logic        divider_done;
  logic [47:0] quotient;
  logic [5:0]  divider_destination;
  logic        segment_end;
  logic        hazard;
  logic        issue;
  logic        issue_mac;
  logic        issue_divide;
  logic        exit_taken;

  assign segment_end = (pc == ((segment == SEG_INIT) ? clear_start :
                               (segment == SEG_CLEAR) ? inlier_start :
                               (segment == SEG_INLIER) ? solve_start : program_end));

  always_comb begin
    hazard = pending[source_a] | divider_busy;
    case (kind)
      OP_MAC:
        hazard = hazard | (!b_immediate && pending[source_b]) | pending[source_c];
      OP_SHIFT:
        hazard = hazard | pending[source_c];
      OP_DIVIDE:
        hazard = hazard | pending[source_b];
      default: ;
    endcase
  end

  assign issue = (phase == RUN) && !segment_end && !hazard;
  assign issue_mac = issue && (kind == OP_MAC || kind == OP_SHIFT || kind == OP_EXPONENT);
  assign issue_divide = issue && (kind == OP_DIVIDE);
  assign exit_taken = issue && (kind == OP_EXIT) && (value_a <= 48'sd0);

  refit_mac u_mac (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (issue_mac),
    .shift_op      (kind == OP_SHIFT),
    .exponent_op   (kind == OP_EXPONENT),
    .operand_a     (value_a),
    .operand_b     (operand_b),
    .operand_c     (value_c),
    .immediate     (immediate),
    .shift         (shift),
    .negate        (negate),
    .saturation    (saturation),
    .destination   (destination),
    .pending       (pending),
    .busy          (mac_busy),
    .write_valid   (mac_write),
    .write_address (mac_address),
    .write_data    (mac_data)
  );

  refit_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (issue_divide),
    .dividend (value_a),
    .divisor  (value_b),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if (issue_divide)
      divider_destination <= destination;
  end

  // sequencing
  logic load_fields;
  logic last_inlier;

  assign last_inlier = (inlier_index + 10'd1 >= inlier_count);

  always_comb begin
    load_fields = 1'b0;
    read_buffer = 1'b0;
    read_index = '0;
    if (phase == RUN && (segment_end || exit_taken)) begin
      case (segment)
        SEG_INIT, SEG_SOLVE:
          read_buffer = 1'b1;
        SEG_CLEAR: begin
          load_fields = 1'b1;
          read_buffer = 1'b1;
          read_index = 9'd1;
        end
        default:
          if (!last_inlier) begin
            load_fields = 1'b1;
            read_buffer = 1'b1;
            read_index = 9'(inlier_index + 10'd2);
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      segment <= SEG_INIT;
      pc <= '0;
      iterations_left <= '0;
      inlier_index <= '0;
      success <= 1'b0;
      done <= 1'b0;
      refined <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE:
          if (start) begin
            if (iterations == 3'd0 || inlier_count < 10'd2) begin
              success <= 1'b0;
              phase <= FINISH;
            end else begin
              phase <= RUN;
              segment <= SEG_INIT;
              pc <= '0;
              iterations_left <= iterations;
            end
          end
        RUN:
          if (segment_end || exit_taken) begin
            case (segment)
              SEG_INIT: begin
                segment <= SEG_CLEAR;
                pc <= clear_start;
              end
              SEG_CLEAR: begin
                segment <= SEG_INLIER;
                pc <= inlier_start;
                inlier_index <= '0;
              end
              SEG_INLIER:
                if (last_inlier) begin
                  segment <= SEG_SOLVE;
                  pc <= solve_start;
                end else begin
                  pc <= inlier_start;
                  inlier_index <= inlier_index + 10'd1;
                end
              default:
                if (exit_taken) begin
                  success <= 1'b0;
                  phase <= DRAIN;
                end else if (iterations_left == 3'd1) begin
                  success <= 1'b1;
                  phase <= DRAIN;
                end else begin
                  iterations_left <= iterations_left - 3'd1;
                  segment <= SEG_CLEAR;
                  pc <= clear_start;
                end
            endcase
          end else if (issue) begin
            pc <= pc + 8'd1;
          end
        DRAIN:
          if (!mac_busy && !divider_busy)
            phase <= FINISH;
        default: begin
          done <= 1'b1;
          refined <= success;
          phase <= IDLE;
        end
      endcase
    end
  end

  // held inputs and inlier fields
  logic field_clock;

  sawyer_clock_gate u_field_gate (
    .clk          (clk),
    .enable       (load_fields | (start && phase == IDLE)),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (field_clock)
  );

  always_ff @(posedge field_clock) begin
    if (start && phase == IDLE) begin
      pose_start <= pose_in;
      axis_held <= axis;
    end
    if (load_fields) begin
      field_x <= read_data[read_bank][17:0];
      field_y <= read_data[read_bank][35:18];
      field_z <= read_data[read_bank][53:36];
      field_bx <= read_data[read_bank][66:54];
      field_by <= read_data[read_bank][79:67];
      field_bz <= read_data[read_bank][92:80];
    end
  end

  always_ff @(posedge clk) begin
    if (read_buffer)
      read_bank <= read_index[8];
  end

  // register file writes
  logic register_clock;
  logic register_write;
  logic load_pose;

  assign load_pose = start && (phase == IDLE);
  assign register_write = mac_write | divider_done | load_pose;

  sawyer_clock_gate u_register_gate (
    .clk          (clk),
    .enable       (register_write),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (load_pose) begin
      registers[POSE_FIRST] <= 48'($signed(pose_in[17:0]));
      registers[POSE_FIRST + 1] <= 48'($signed(pose_in[35:18]));
      registers[POSE_FIRST + 2] <= 48'($signed(pose_in[55:36]));
      registers[POSE_FIRST + 3] <= 48'($signed(pose_in[75:56]));
      registers[POSE_FIRST + 4] <= 48'($signed(pose_in[95:76]));
    end else begin
      for (int index = POSE_FIRST; index <= LAST_REGISTER; index++) begin
        if (mac_write && mac_address == 6'(index))
          registers[index] <= mac_data;
        else if (divider_done && divider_destination == 6'(index))
          registers[index] <= quotient;
      end
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (phase == FINISH) begin
      if (success)
        pose_out <= {registers[POSE_FIRST + 4][19:0], registers[POSE_FIRST + 3][19:0],
                     registers[POSE_FIRST + 2][19:0], registers[POSE_FIRST + 1][17:0],
                     registers[POSE_FIRST][17:0]};
      else
        pose_out <= pose_start;
    end
  end

endmodule
