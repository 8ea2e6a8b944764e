rtl/sawyer_clock_gate.sv
rtl/refit_mac.sv
rtl/refit_multiply_add.sv
rtl/refit_divider.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/refit_lanes_tb.sv
