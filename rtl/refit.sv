module refit
  import refit_pkg::*;
(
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

  localparam logic [2:0] OP_SHIFT = 3'd1;
  localparam logic [2:0] OP_EXPONENT = 3'd2;
  localparam logic [2:0] OP_DIVIDE = 3'd3;
  localparam logic [2:0] OP_EXIT = 3'd4;
  localparam int LANES = 3;

  typedef enum logic [1:0] {IDLE, RUN, DRAIN, FINISH} phase_t;

  phase_t phase;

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

  always_ff @(posedge clk) begin
    if (read_buffer)
      read_bank <= read_index[8];
  end

  // held inputs
  logic        accept;
  logic [95:0] pose_start;
  logic [47:0] axis_held;
  logic        held_clock;

  assign accept = start && (phase == IDLE);

  sawyer_clock_gate u_held_gate (
    .clk          (clk),
    .enable       (accept),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (held_clock)
  );

  always_ff @(posedge held_clock) begin
    pose_start <= pose_in;
    axis_held <= axis;
  end

  // program
  logic [ADDRESS_BITS-1:0] pc;
  logic                    valid [LANES];
  logic [2:0]              stage [LANES];
  logic [2:0]              kind;
  logic [5:0]              offset;
  logic [5:0]              select_a [LANES];
  logic [5:0]              select_b [LANES];
  logic [5:0]              select_c [LANES];
  logic [6:0]              destination [LANES];
  logic [5:0]              shift [LANES];
  logic                    negate [LANES];
  logic [1:0]              saturation [LANES];
  logic                    load;
  logic [1:0]              bank;
  logic [4:0]              delay;
  logic                    last;

  refit_program u_program (
    .address      (pc),
    .valid0       (valid[0]),
    .stage0       (stage[0]),
    .kind0        (kind),
    .offset0      (offset),
    .select_a0    (select_a[0]),
    .select_b0    (select_b[0]),
    .select_c0    (select_c[0]),
    .destination0 (destination[0]),
    .shift0       (shift[0]),
    .negate0      (negate[0]),
    .saturation0  (saturation[0]),
    .valid1       (valid[1]),
    .stage1       (stage[1]),
    .select_a1    (select_a[1]),
    .select_b1    (select_b[1]),
    .select_c1    (select_c[1]),
    .destination1 (destination[1]),
    .shift1       (shift[1]),
    .negate1      (negate[1]),
    .saturation1  (saturation[1]),
    .valid2       (valid[2]),
    .stage2       (stage[2]),
    .select_a2    (select_a[2]),
    .select_b2    (select_b[2]),
    .select_c2    (select_c[2]),
    .destination2 (destination[2]),
    .shift2       (shift[2]),
    .negate2      (negate[2]),
    .saturation2  (saturation[2]),
    .load         (load),
    .bank         (bank),
    .delay        (delay),
    .last         (last)
  );

  // sequencer state
  logic [2:0]         iterations_left;
  logic               success;
  logic               looping;
  logic               solving;
  logic [4:0]         countdown;
  logic [4:0]         slot;
  logic [STAGES-1:0]  stage_valid;
  logic [9:0]         next_index;
  logic               exit_taken;
  logic               busy;

  // fetch: one program row a cycle into the issue register
  logic               fetch;
  logic               period_start;
  logic               more;
  logic [STAGES-1:0]  vector;
  logic               loop_end;
  logic               straight_row;
  logic               issue_row;
  logic               load_next;

  assign fetch = (phase == RUN) && !exit_taken;
  assign period_start = looping && (slot == 5'd0);
  assign more = (next_index < inlier_count);
  assign vector = period_start ? {stage_valid[STAGES-2:0], more} : stage_valid;
  assign loop_end = period_start && (vector == '0);
  assign straight_row = !looping && (countdown == 5'd0);
  assign issue_row = fetch && ((looping && !loop_end) || (straight_row && !last));
  assign load_next = fetch && period_start && more && !loop_end && load;

  assign read_buffer = load_next;
  assign read_index = next_index[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      pc <= '0;
      iterations_left <= '0;
      success <= 1'b0;
      looping <= 1'b0;
      solving <= 1'b0;
      countdown <= '0;
      slot <= '0;
      stage_valid <= '0;
      next_index <= '0;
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
              pc <= ADDRESS_BITS'(CLEAR_START);
              iterations_left <= iterations;
              looping <= 1'b0;
              solving <= 1'b0;
              countdown <= '0;
            end
          end
        RUN:
          if (exit_taken) begin
            success <= 1'b0;
            phase <= DRAIN;
          end else if (looping) begin
            if (loop_end) begin
              looping <= 1'b0;
              solving <= 1'b1;
              pc <= ADDRESS_BITS'(SOLVE_START);
              countdown <= 5'(LOOP_DRAIN);
            end else begin
              stage_valid <= vector;
              if (period_start && more)
                next_index <= next_index + 10'd1;
              pc <= (pc == ADDRESS_BITS'(KERNEL_END)) ? ADDRESS_BITS'(KERNEL_START) : pc + 1'b1;
              slot <= (slot == 5'(INTERVAL - 1)) ? 5'd0 : slot + 5'd1;
            end
          end else if (countdown != 5'd0) begin
            countdown <= countdown - 5'd1;
          end else if (!last) begin
            countdown <= delay;
            pc <= pc + 1'b1;
          end else if (!solving) begin
            looping <= 1'b1;
            pc <= ADDRESS_BITS'(KERNEL_START);
            slot <= '0;
            stage_valid <= '0;
            next_index <= '0;
          end else if (iterations_left == 3'd1) begin
            success <= 1'b1;
            phase <= DRAIN;
          end else begin
            iterations_left <= iterations_left - 3'd1;
            solving <= 1'b0;
            pc <= ADDRESS_BITS'(CLEAR_START);
          end
        DRAIN:
          if (!busy)
            phase <= FINISH;
        default: begin
          done <= 1'b1;
          refined <= success;
          phase <= IDLE;
        end
      endcase
    end
  end

  // issue register
  logic        issue_valid [LANES];
  logic [2:0]  issue_kind;
  logic [5:0]  issue_offset;
  logic [5:0]  issue_select_a [LANES];
  logic [5:0]  issue_select_b [LANES];
  logic [5:0]  issue_select_c [LANES];
  logic [6:0]  issue_destination [LANES];
  logic [5:0]  issue_shift [LANES];
  logic        issue_negate [LANES];
  logic [1:0]  issue_saturation [LANES];
  logic        issue_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++)
        issue_valid[lane] <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        issue_valid[lane] <= issue_row && valid[lane] && (!looping || vector[stage[lane]]);
    end
  end

  sawyer_clock_gate u_issue_gate (
    .clk          (clk),
    .enable       (phase == RUN),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_kind <= kind;
    issue_offset <= offset;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_select_a[lane] <= select_a[lane];
      issue_select_b[lane] <= select_b[lane];
      issue_select_c[lane] <= select_c[lane];
      issue_destination[lane] <= destination[lane];
      issue_shift[lane] <= shift[lane];
      issue_negate[lane] <= negate[lane];
      issue_saturation[lane] <= saturation[lane];
    end
  end

  // register file
  logic [47:0] value_a [LANES];
  logic [47:0] value_b [LANES];
  logic [47:0] value_c [LANES];
  logic        write_next [LANES];
  logic [6:0]  address_next [LANES];
  logic [47:0] result [LANES];
  logic        quotient_next;
  logic [6:0]  quotient_address_next;
  logic [23:0] quotient;
  logic [95:0] pose_value;

  refit_registers u_registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .select_a0             (issue_select_a[0]),
    .value_a0              (value_a[0]),
    .select_b0             (issue_select_b[0]),
    .value_b0              (value_b[0]),
    .select_c0             (issue_select_c[0]),
    .value_c0              (value_c[0]),
    .select_a1             (issue_select_a[1]),
    .value_a1              (value_a[1]),
    .select_b1             (issue_select_b[1]),
    .value_b1              (value_b[1]),
    .select_c1             (issue_select_c[1]),
    .value_c1              (value_c[1]),
    .select_a2             (issue_select_a[2]),
    .value_a2              (value_a[2]),
    .select_b2             (issue_select_b[2]),
    .value_b2              (value_b[2]),
    .select_c2             (issue_select_c[2]),
    .value_c2              (value_c[2]),
    .write_next0           (write_next[0]),
    .address_next0         (address_next[0]),
    .data0                 (result[0]),
    .write_next1           (write_next[1]),
    .address_next1         (address_next[1]),
    .data1                 (result[1]),
    .write_next2           (write_next[2]),
    .address_next2         (address_next[2]),
    .data2                 (result[2]),
    .quotient_next         (quotient_next),
    .quotient_address_next (quotient_address_next),
    .quotient              (quotient),
    .load_next             (load_next),
    .bank_next             (bank),
    .inlier                (read_data[read_bank][92:0]),
    .pose_next             (accept),
    .pose                  (pose_start),
    .axis                  (axis_held),
    .pose_value            (pose_value)
  );

  // lanes and divider
  logic lane_busy [LANES];
  logic divider_busy;
  logic issue_divide;

  assign issue_divide = issue_valid[0] && !exit_taken && (issue_kind == OP_DIVIDE);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_issue;

    if (lane == 0) begin : g_first
      assign lane_issue = issue_valid[0] && !exit_taken && (issue_kind < OP_DIVIDE);
    end else begin : g_other
      assign lane_issue = issue_valid[lane] && !exit_taken;
    end

    refit_mac u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue        (lane_issue),
      .shift_op     ((lane == 0) && (issue_kind == OP_SHIFT)),
      .exponent_op  ((lane == 0) && (issue_kind == OP_EXPONENT)),
      .operand_a    (value_a[lane]),
      .operand_b    (value_b[lane]),
      .operand_c    (value_c[lane]),
      .offset       (issue_offset),
      .shift        (issue_shift[lane]),
      .negate       (issue_negate[lane]),
      .saturation   (issue_saturation[lane]),
      .destination  (issue_destination[lane]),
      .busy         (lane_busy[lane]),
      .write_next   (write_next[lane]),
      .address_next (address_next[lane]),
      .result       (result[lane])
    );
  end

  refit_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (issue_divide),
    .dividend     (value_a[0]),
    .divisor      (value_b[0]),
    .destination  (issue_destination[0]),
    .busy         (divider_busy),
    .write_next   (quotient_next),
    .address_next (quotient_address_next),
    .quotient     (quotient)
  );

  assign busy = lane_busy[0] | lane_busy[1] | lane_busy[2] | divider_busy;

  // exit test, acted on in the next cycle; the compare is split around the register for timing
  logic exit_check;
  logic exit_negative;
  logic exit_low_zero;
  logic exit_high_zero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      exit_check <= 1'b0;
    else
      exit_check <= issue_valid[0] && !exit_taken && (issue_kind == OP_EXIT);
    exit_negative <= value_a[0][47];
    exit_low_zero <= (value_a[0][23:0] == 24'd0);
    exit_high_zero <= (value_a[0][46:24] == 23'd0);
  end

  assign exit_taken = exit_check && (exit_negative || (exit_low_zero && exit_high_zero));

  // result
  always_ff @(posedge clk) begin
    if (phase == FINISH)
      pose_out <= success ? pose_value : pose_start;
  end

endmodule
