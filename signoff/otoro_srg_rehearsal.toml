include = ["signoff/otoro_srg.limits.toml"]
design = "design.json"

# The shared include names the release build's DEF, GDS and netlist, and a
# configuration cannot set [files] again over an included file. This one therefore
# repeats its modes, port entries and memories.
[vars]
core_period_ps = "1176"
build = "build"

[files]
def = "$build/rehearsal/final.def"
gds = "$build/rehearsal/final.gds"
# Equivalence would need the patched RTL resynthesized, which waits for release 1.6.
# This is the unchanged RTL's netlist, so equiv and rtl are not run on the rehearsal.
synth = "$build/synth/otoro_srg.v"

# METAL-ONLY CHANGE
[frozen]
start = "$build/backend/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the sizing case of CTRL[31] is made from placed spare cells, in metal and vias alone"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/otoro_srg.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/otoro_srg.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

# MEMORIES
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# PORTS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# REHEARSAL GOALS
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
