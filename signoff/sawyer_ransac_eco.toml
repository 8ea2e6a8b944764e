include = ["signoff/sawyer_ransac.limits.toml", "signoff/sawyer_ransac.bumps.toml", "signoff/sawyer_ransac.common.toml"]

# signoff run signoff/sawyer_ransac_eco.toml -D eco=NAME, with synth the ECO's own synthesis of the changed RTL;
# views, partition_gds and partition_report name the partition's views, layout and sign-off report after an ECO
# of its own
[vars]
eco = "change"
synth = "build/eco/change/synth/synth.v"
base = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/base"
views = "build/flow/abstract"
partition_gds = "build/flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"
partition_report = "build/signoff/sawyer_score/report.json"

# both modes at 909 ps
[[mode]]
name = "func"
sdc = ["constraints/sawyer_ransac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_ransac_shift.sdc"]

[files]
synth = "$synth"
def = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/eco_$eco/6_final.def"
gds = "build/flow/sawyer_ransac/orfs/results/asap7/sawyer_ransac/eco_$eco/6_final.gds"

[[macro]]
name = "sawyer_score"
lef = "$views/sawyer_score.lef"
gds = "$partition_gds"
lib = { slow = "$views/sawyer_score_SS.lib", typical = "$views/sawyer_score_TT.lib", fast = "$views/sawyer_score_FF.lib" }
report = "$partition_report"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO reconnects spare cells of the base layers and changes wiring alone"

# each SRAM counts at least 3.85 mW, 3.5 mW scaled to 1.1 GHz.  Behind its clock gate Liberty gives the top's
# three 0.148 (sampler), 0.173 and 0.181 mW under the workload at 909 ps (power study of build p2), so each gets
# 3.71 mW more
[power]
macro_mw.fakeram_256x128 = 3.71
