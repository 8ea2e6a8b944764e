include = ["signoff/sawyer_ransac.limits.toml", "signoff/sawyer_ransac.bumps.toml", "signoff/sawyer_ransac.common.toml"]

# power study: Liberty's power under the workload with nothing added to the SRAMs; make power-study runs it with
# --only power on release 1.5's layout and on this one, at 909 and 1,000 ps, from a file of its own that adds the
# partition's study figure to each copy (macro_mw.sawyer_score)
[vars]
flow = "build/flow"
period = "909"
period_ns = "0.909"

[[mode]]
name = "func"
sdc = ["constraints/sawyer_ransac_func.sdc"]
vars = { CLK_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_ransac_shift.sdc"]

# the bench takes the first period it is given, so this one stands before the design's 0.909
[power]
workload = "test=workload +period_ns=$period_ns"

[files]
synth = "$flow/sawyer_ransac/synth/synth.v"
def = "$flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base/6_final.def"
gds = "$flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base/6_final.gds"

[[macro]]
name = "sawyer_score"
lef = "$flow/abstract/sawyer_score.lef"
gds = "$flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"
lib = { slow = "$flow/abstract/sawyer_score_SS.lib", typical = "$flow/abstract/sawyer_score_TT.lib", fast = "$flow/abstract/sawyer_score_FF.lib" }
