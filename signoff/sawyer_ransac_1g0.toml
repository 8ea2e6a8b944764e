include = ["signoff/sawyer_ransac.limits.toml", "signoff/sawyer_ransac.bumps.toml", "signoff/sawyer_ransac.common.toml"]

# the same layout at the mission clock of 1.0 GHz, for the timing checks alone:
#   make timing-1g0 (slack, clocks, electrical, constrained and exceptions, into build/signoff_1g0)
[[mode]]
name = "func"
sdc = ["constraints/sawyer_ransac_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_ransac_shift.sdc"]

[files]
synth = "build/flow/sawyer_ransac/synth/synth.v"
def = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base/6_final.def"
gds = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base/6_final.gds"

[[macro]]
name = "sawyer_score"
lef = "build/flow/abstract/sawyer_score.lef"
gds = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"
lib = { slow = "build/flow/abstract/sawyer_score_SS.lib", typical = "build/flow/abstract/sawyer_score_TT.lib", fast = "build/flow/abstract/sawyer_score_FF.lib" }
