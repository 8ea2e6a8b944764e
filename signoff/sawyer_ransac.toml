include = ["signoff/sawyer_ransac.limits.toml", "signoff/sawyer_ransac.bumps.toml"]
design = "designs/sawyer_ransac.json"
patience = 4

# aclk is clk divided by two outside the block, rising with every second clk edge
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/sawyer_ransac/synth/synth.v"
def = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base/6_final.def"
gds = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sawyer_ransac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_ransac_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sawyer_score"
lef = "build/flow/abstract/sawyer_score.lef"
gds = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"
lib = { slow = "build/flow/abstract/sawyer_score_SS.lib", typical = "build/flow/abstract/sawyer_score_TT.lib", fast = "build/flow/abstract/sawyer_score_FF.lib" }

# each SRAM counts 3.5 mW; Liberty gives it 2.84 mW under the workload (power/instances.tsv of the partition's run)
[power]
macro_mw.fakeram_256x128 = 0.66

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
