include = ["signoff/sawyer_score.limits.toml", "signoff/sawyer_score.common.toml"]

# both modes at 909 ps
[[mode]]
name = "func"
sdc = ["constraints/sawyer_score_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_score_shift.sdc"]

[files]
synth = "build/flow/sawyer_score/synth/synth.v"
def = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.def"
gds = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"

# each SRAM counts at least 3.85 mW, 3.5 mW scaled to 1.1 GHz.  Behind its clock gate Liberty gives the two
# banks 0.386 and 0.397 mW under the workload at 909 ps (power study of build p2), so each gets 3.47 mW more
[power]
macro_mw.fakeram_256x128 = 3.47
