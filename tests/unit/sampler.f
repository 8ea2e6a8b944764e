tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
rtl/sawyer_pkg.sv
rtl/sawyer_sram.sv
rtl/sawyer_clock_gate.sv
rtl/sampler.sv
tests/unit/sampler_tb.sv
