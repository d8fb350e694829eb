include = ["signoff/otoro_srg_900.limits.toml", "signoff/otoro_srg.common.toml"]
design = "design_900.json"
# The timing audit of the whole block ran past its time-out on a loaded machine.
patience = 6

[vars]
core_period_ps = "1111"

# RELEASE BUILD
# The reference for equivalence is the netlist right after the spare stage, which
# holds the spare clusters that the routed netlist holds.
[files]
synth = "build/layout/spared.v"
def = "build/backend/final.def"
gds = "build/backend/final.gds"

# RELEASE GOALS
# One routed database is signed off at both grades. The snoop rate and the die area
# are goals of the specification's limits.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0059

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0059

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0087

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0087

[[goal]]
figure = "bench_dirty_rate_permille"
min = 1000

# Release 1.2's routed cell area of 6,326.7 um2 plus the 36 spare clusters of 1.983 um2
# each that the spare check reports (71.38 um2), and release 1.4's power at the
# workload with room for the spare clock gates.
[[goal]]
figure = "cell_area_um2"
max = 6398.08

[[goal]]
figure = "power_mw"
max = 88.0

# The abstract is unchanged since release 1.1.
[[rebuilt]]
built = "build/handoff/otoro_srg.lef"
committed = "handoff/otoro_srg.lef"
