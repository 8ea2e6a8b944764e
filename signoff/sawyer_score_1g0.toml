include = ["signoff/sawyer_score.limits.toml", "signoff/sawyer_score.common.toml"]

# the same layout at the mission clock of 1.0 GHz, for the timing checks alone:
#   signoff run signoff/sawyer_score_1g0.toml --only slack,clocks,electrical,constrained --out build/signoff_1g0/sawyer_score
[[mode]]
name = "func"
sdc = ["constraints/sawyer_score_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_score_shift.sdc"]

[files]
synth = "build/flow/sawyer_score/synth/synth.v"
def = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.def"
gds = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"
