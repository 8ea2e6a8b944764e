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
