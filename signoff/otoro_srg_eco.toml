include = ["signoff/otoro_srg.limits.toml", "signoff/otoro_srg.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/otoro_srg.v"
def = "build/eco/backend/final.def"
gds = "build/eco/backend/final.gds"

# START OF THE ECO
[frozen]
start = "build/backend/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_44927_"]
reason = "_44927_ is the two-input NOR that gave the WBB ready register its next value, and the ECO replaces it with a three-input NOR in its place"

# GOALS
# The ECO adds two cells, and its slack is no worse than release 1.0's at the
# corners that limit it.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0085

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 4.4056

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
