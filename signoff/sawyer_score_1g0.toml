include = ["signoff/sawyer_score.limits.toml", "signoff/sawyer_score.common.toml"]

# the same layout at the mission clock of 1.0 GHz, for the timing checks alone:
#   make timing-1g0 (slack, clocks, electrical, constrained and exceptions, into build/signoff_1g0)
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
