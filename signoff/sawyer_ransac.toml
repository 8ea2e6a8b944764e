include = ["signoff/sawyer_ransac.limits.toml", "signoff/sawyer_ransac.bumps.toml", "signoff/sawyer_ransac.common.toml"]

# both modes at 909 ps
[[mode]]
name = "func"
sdc = ["constraints/sawyer_ransac_func.sdc"]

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

# each SRAM counts at least 3.85 mW, 3.5 mW scaled to 1.1 GHz.  Behind its clock gate Liberty gives the top's
# three 0.148 (sampler), 0.173 and 0.181 mW under the workload at 909 ps (power study of build p2), so each gets
# 3.71 mW more
[power]
macro_mw.fakeram_256x128 = 3.71
