rtl/sawyer_sram.sv
rtl/sawyer_clock_gate.sv
rtl/refit_multiply_add.sv
rtl/refit_point.sv
rtl/refit_terms.sv
rtl/refit_accumulate.sv
rtl/refit_mac.sv
rtl/refit_divider.sv
rtl/refit_update.sv
rtl/refit_solve.sv
rtl/refit.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/refit_tb.sv
