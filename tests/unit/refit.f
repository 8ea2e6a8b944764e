rtl/sawyer_pkg.sv
rtl/sawyer_sram.sv
rtl/sawyer_clock_gate.sv
rtl/refit_pkg.sv
rtl/refit_mac.sv
rtl/refit_adder.sv
rtl/refit_divider.sv
rtl/refit_datapath.sv
rtl/refit.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/refit_tb.sv
