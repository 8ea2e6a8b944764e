include = ["signoff/sawyer_score.limits.toml", "signoff/sawyer_score.common.toml"]

# power study: Liberty's power under the workload with nothing added to the SRAMs, so that layouts compare;
# make power-study runs it with --only power on release 1.5's layout and on this one, at 909 and 1,000 ps
[vars]
flow = "build/flow"
period = "909"
period_ns = "0.909"

[[mode]]
name = "func"
sdc = ["constraints/sawyer_score_func.sdc"]
vars = { CLK_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/sawyer_score_shift.sdc"]

# the bench takes the first period it is given, so this one stands before the design's 0.909
[power]
workload = "test=workload +period_ns=$period_ns"

[files]
synth = "$flow/sawyer_score/synth/synth.v"
def = "$flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.def"
gds = "$flow/sawyer_score/orfs/results/asap7/sawyer_score/base/6_final.gds"
