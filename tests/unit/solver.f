rtl/sawyer_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/sawyer_clock_gate.sv
rtl/solver_product.sv
rtl/refit_multiply_add.sv
rtl/refit_mac.sv
rtl/solver_divider.sv
rtl/solver_sqrt.sv
rtl/solver.sv
tests/unit/solver_tb.sv
