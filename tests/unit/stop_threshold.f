tb/models/ICGx1_ASAP7_75t_R.sv
rtl/sawyer_clock_gate.sv
rtl/stop_threshold.sv
tests/unit/stop_threshold_tb.sv
