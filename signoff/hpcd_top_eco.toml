include = ["signoff/hpcd_top.limits.toml", "signoff/hpcd_top.power.toml", "signoff/hpcd_top.common.toml"]
name = "hpcd_top-eco"
design = "eco/hpcd_top.json"

# The changed top is the routed base top with the late change of the register ring made on
# its spare cells. Synthesis of the changed RTL gives the netlist that equiv compares with.
[files]
synth = "build/hpcd_top_eco/synth.v"
def = "build/hpcd_top_eco/final.def"
gds = "build/hpcd_top_eco/final.gds"

[frozen]
start = "build/hpcd_top/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "a metal-only change: every cell of the base, fill included, stays in its place, and only signal wires and vias below M8 change"

# A metal-only change removes, moves and resizes no cell. The two high ties that REVISION takes
# have no net in the base, so the comparison of the netlists counts them as added.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2
