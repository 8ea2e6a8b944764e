rtl/sawyer_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
rtl/sawyer_clock_gate.sv
rtl/sawyer_sram.sv
rtl/sawyer_sync.sv
rtl/match_mem.sv
rtl/load_port.sv
rtl/score_lane.sv
rtl/lane_ctl.sv
rtl/sawyer_score.sv
rtl/sampler.sv
rtl/solver_product.sv
rtl/solver_divider.sv
rtl/solver_sqrt.sv
rtl/solver.sv
rtl/refit_mac.sv
rtl/refit_divider.sv
rtl/refit_accumulate.sv
rtl/refit_multiply_add.sv
rtl/refit_point.sv
rtl/refit_solve.sv
rtl/refit_terms.sv
rtl/refit_update.sv
rtl/refit.sv
rtl/stop_threshold.sv
rtl/match_in.sv
rtl/frame_ctl.sv
rtl/batch_ctl.sv
rtl/tally.sv
rtl/pose_out.sv
rtl/axi_regs.sv
rtl/event_counters.sv
rtl/spine_port_regs.sv
rtl/sawyer_ransac.sv
tests/unit/spine_frames_tb.sv
