include = ["signoff/otoro_srg_900.limits.toml", "signoff/otoro_srg.common.toml"]
design = "design_900.json"

[vars]
core_period_ps = "1111"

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

# Release 1.2's routed cell area, and release 1.3's power at the workload scaled to
# the grade's clock with 0.5 mW for larger cells.
[[goal]]
figure = "cell_area_um2"
max = 6326.7

[[goal]]
figure = "power_mw"
max = 87.8

# The abstract is unchanged since release 1.1.
[[rebuilt]]
built = "build/handoff/otoro_srg.lef"
committed = "handoff/otoro_srg.lef"
