rtl/sawyer_clock_gate.sv
rtl/score_lane.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/score_lane_tb.sv
