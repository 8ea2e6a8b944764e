design = "designs/sawyer_ransac.json"
patience = 4

# aclk is clk divided by two outside the block, rising with every second clk edge
related_clocks = [["clk", "aclk"]]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are outside pins, each synchronized by two flops in its own clock domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flops after the floorplan and the chains are stitched after placement"

# the SRAMs' clock edges against their accesses on every run (Testbench, SRAM clocks); without the define the
# bench can also force a gate open, which doubles its run time
[[extra_bench]]
top = "sram_clock_tb"
files = ["tb/sawyer_tb.sv", "tests/sram_clock_tb.sv"]
defines = ["SRAM_CLOCK_NO_FORCE"]
plusargs = ["+test=workload", "+test=frame_time", "+test=edges", "+test=errors", "+test=search", "+test=thresholds",
            "+test=reset_core", "+test=reset_axi", "+test=reset_both", "+test=registers", "+test=stress +seed=1"]
