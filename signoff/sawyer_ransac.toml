include = ["signoff/sawyer_ransac.limits.toml", "signoff/sawyer_ransac.bumps.toml", "signoff/sawyer_ransac.common.toml"]

# release 1.4 is release 1.3's layout with a metal-only ECO: synth is the ECO's synthesis of the work tree's RTL
[vars]
eco = "pairs_rejected"
base = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base"

[files]
synth = "build/eco/$eco/synth/synth.v"
def = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/eco_$eco/6_final.def"
gds = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/eco_$eco/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the ECO reconnects spare cells of release 1.3's base layers and changes its wiring alone"

[[macro]]
name = "sawyer_score"
lef = "build/flow/abstract/sawyer_score.lef"
gds = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"
lib = { slow = "build/flow/abstract/sawyer_score_SS.lib", typical = "build/flow/abstract/sawyer_score_TT.lib", fast = "build/flow/abstract/sawyer_score_FF.lib" }
