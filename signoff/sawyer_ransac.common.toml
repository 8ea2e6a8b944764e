design = "designs/sawyer_ransac.json"
patience = 4

# aclk is clk divided by two outside the block, rising with every second clk edge
related_clocks = [["clk", "aclk"]]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# each SRAM counts at least 3.85 mW, 3.5 mW scaled to 1.1 GHz; at 909 ps Liberty gives the top's three 3.085 to
# 3.089 mW under the workload (power/instances.tsv of the top's timing and power run of build m7)
[power]
macro_mw.fakeram_256x128 = 0.77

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
