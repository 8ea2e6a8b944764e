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

# each SRAM counts at least 3.85 mW, 3.5 mW scaled to 1.1 GHz; at 909 ps Liberty gives the top's three 3.085 to
# 3.089 mW under the workload (power/instances.tsv of the top's timing and power run of build m7)
[power]
macro_mw.fakeram_256x128 = 0.77
