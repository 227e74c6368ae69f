# release 1.3: the 180 MHz grade, release 1.2's function on all layers at 5.555 ns, in the outline and pins of 1.1
include = ["signoff/chebec_nlm_180.limits.toml", "signoff/chebec_nlm.common.toml"]
design = "grade_180/design.json"

# base is the 1.1 block whose outline and pins the grade keeps
[vars]
build = "build/chebec_nlm_180"
base = "build/chebec_nlm"

# the functional mode at the grade's clock; the scan shift mode is the block's, at 40 ns
[[mode]]
name = "func"
sdc = ["constraints/grade_180/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/synth/chebec_nlm.v"
def = "$build/final/chebec_nlm.def"
gds = "$build/final/chebec_nlm.gds"

# a drop-in for the 160 MHz block: the same ports, pin shapes and positions, pin order and outline
[frozen]
start = "$base/final/chebec_nlm.def"
keep = ["ports", "pins", "pin_order", "outline"]
