# release 1.2: release 1.1 with the metal-only change that sets m_out_tlast on the last beat of each frame
include = ["signoff/chebec_nlm.limits.toml", "signoff/chebec_nlm.common.toml"]
design = "eco/frame_tlast/design.json"

# base is the routed 1.1 block that the change starts from
[vars]
build = "build/chebec_nlm_frame_tlast"
base = "build/chebec_nlm"

# the modes, each with its constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/synth/chebec_nlm.v"
def = "$build/final/chebec_nlm.def"
gds = "$build/final/chebec_nlm.gds"

# the change touches signal wiring on Metal1 to Metal5 and nothing below, inside the same outline and pins
[frozen]
start = "$base/final/chebec_nlm.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# The change needs seven nets wired again: the two new nets, the two 1.1 nets that gain a spare input, the old
# flag net that moves from the register to the multiplexer, and the ties of the two spares, whose inputs leave them.
[[goal]]
figure = "nets_rerouted"
max = 7

# the two used spares, counted once under their spare names and once under their new names
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
