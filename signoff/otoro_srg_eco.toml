include = ["signoff/otoro_srg.limits.toml", "signoff/otoro_srg.common.toml"]
design = "design_eco.json"
# The timing audit of the whole block ran past its time-out on a loaded machine.
patience = 6

[vars]
core_period_ps = "1176"

# THE CHANGE
# CTRL[31] made from spare cells in metal and vias on the routed database of release
# 1.5.1, which the same make builds. The reference for equivalence is release 1.5.1's
# reference with the change's connections replayed on it.
[files]
synth = "build/eco/reference.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/backend/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "CTRL[31] is made from placed spare cells, in metal and vias alone"

# RELEASE GOALS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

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

# A streamed pulled line alternating with a write-back line, with CTRL[31] set: four
# chunks in five cycles, and 1,000 with the bit clear
[[goal]]
figure = "bench_dirty_rate_bit_set_permille"
min = 800
max = 800

[[goal]]
figure = "bench_pattern_rate_bit_clear_permille"
min = 1000

# Nothing is added: release 1.5.1's routed cell area, 6365.61342 um2 in run
# signoff-1.5.1's report, less than the smallest cell's area above it. (6365.6, the
# figure as the README rounds it, failed the change's first full runs at 6365.61342.)
[[goal]]
figure = "cell_area_um2"
max = 6365.614

[[goal]]
figure = "power_mw"
max = 83.2

[[rebuilt]]
built = "build/eco/handoff/otoro_srg.lef"
committed = "handoff/otoro_srg.lef"
