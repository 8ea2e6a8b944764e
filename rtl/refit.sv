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

  typedef enum logic [2:0] {IDLE, CLEAR, LOOP, SETTLE, SOLVE, DRAIN, FINISH} phase_t;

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

  // sequencer
  logic [2:0]          iterations_left;
  logic                success;
  logic [4:0]          slot;
  logic [STAGES-1:0]   stage_valid;
  logic [9:0]          next_index;
  logic [4:0]          countdown;
  logic [ROW_BITS-1:0] row;
  logic [4:0]          delay;
  logic                last;
  logic                exit_taken;
  logic                busy;
  logic [95:0]         pose_value;

  logic                running;
  logic                looping;
  logic                period_start;
  logic                more;
  logic [STAGES-1:0]   vector;
  logic                loop_end;
  logic                kernel_issue;
  logic                solve_issue;
  logic                load_next;

  assign period_start = looping && (slot == 5'd0);
  assign more = (next_index < inlier_count);
  assign vector = period_start ? {stage_valid[STAGES-2:0], more} : stage_valid;
  assign loop_end = period_start && (vector == '0);
  assign kernel_issue = looping && !loop_end;
  assign solve_issue = (phase == SOLVE) && (countdown == 5'd0) && !last && !exit_taken;
  assign load_next = period_start && !loop_end;

  assign read_buffer = period_start && more;
  assign read_index = next_index[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      running <= 1'b0;
      looping <= 1'b0;
      iterations_left <= '0;
      success <= 1'b0;
      slot <= '0;
      stage_valid <= '0;
      next_index <= '0;
      countdown <= '0;
      row <= '0;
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
              iterations_left <= iterations;
              running <= 1'b1;
              phase <= CLEAR;
            end
          end
        CLEAR: begin
          slot <= '0;
          stage_valid <= '0;
          next_index <= '0;
          looping <= 1'b1;
          phase <= LOOP;
        end
        LOOP:
          if (loop_end) begin
            looping <= 1'b0;
            countdown <= 5'(LOOP_DRAIN);
            phase <= SETTLE;
          end else begin
            stage_valid <= vector;
            if (period_start && more)
              next_index <= next_index + 10'd1;
            slot <= (slot == 5'(INTERVAL - 1)) ? 5'd0 : slot + 5'd1;
          end
        SETTLE:
          if (countdown != 5'd0) begin
            countdown <= countdown - 5'd1;
          end else begin
            row <= '0;
            phase <= SOLVE;
          end
        SOLVE:
          if (exit_taken) begin
            success <= 1'b0;
            running <= 1'b0;
            phase <= DRAIN;
          end else if (countdown != 5'd0) begin
            countdown <= countdown - 5'd1;
          end else if (!last) begin
            countdown <= delay;
            row <= row + 1'b1;
          end else if (iterations_left == 3'd1) begin
            success <= 1'b1;
            running <= 1'b0;
            phase <= DRAIN;
          end else begin
            iterations_left <= iterations_left - 3'd1;
            phase <= CLEAR;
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

  refit_datapath u_datapath (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .running      (running),
    .looping      (looping),
    .kernel_issue (kernel_issue),
    .slot         (slot),
    .stage_valid  (vector[STAGES-1:FIRST_GATED]),
    .solve_issue  (solve_issue),
    .row          (row),
    .load_next    (load_next),
    .inlier       (read_data[read_bank][92:0]),
    .clear_next   (phase == CLEAR),
    .pose_next    (accept),
    .pose         (pose_start),
    .axis         (axis_held),
    .delay        (delay),
    .last         (last),
    .exit_taken   (exit_taken),
    .busy         (busy),
    .pose_value   (pose_value)
  );

  // result
  always_ff @(posedge clk) begin
    if (phase == FINISH)
      pose_out <= success ? pose_value : pose_start;
  end

endmodule
