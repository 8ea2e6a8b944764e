design = "designs/sawyer_score.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# partition budgets, derived in Physical flow
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.70]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 13

[[timing.port]]
name = "*"
input_ns = [0.035, 0.27]
output_ns = [-0.01, 0.16]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 13

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flops after the floorplan and the chains are stitched after placement"

# the SRAMs' clock edges against their accesses on every run (Testbench, SRAM clocks), the same bench as the
# top's; without it a gate held open survives the partition's mutation run
[[extra_bench]]
top = "sram_clock_tb"
files = ["tb/sawyer_tb.sv", "tests/sram_clock_tb.sv"]
defines = ["SRAM_CLOCK_NO_FORCE"]
plusargs = ["+test=workload", "+test=frame_time", "+test=edges", "+test=errors", "+test=search", "+test=thresholds",
            "+test=reset_core", "+test=reset_axi", "+test=reset_both", "+test=registers", "+test=stress +seed=1"]
