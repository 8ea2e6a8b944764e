rtl/sawyer_pkg.sv
rtl/sawyer_sram.sv
rtl/sawyer_clock_gate.sv
rtl/load_port.sv
rtl/match_mem.sv
rtl/lane_ctl.sv
rtl/score_lane.sv
rtl/sawyer_score.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tests/unit/sawyer_score_tb.sv
