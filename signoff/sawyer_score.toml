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
