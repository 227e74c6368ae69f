# release 2.0: release 1.2's function with a memory self-test of the twelve macros, at 160 MHz in the outline of 1.x
include = ["signoff/chebec_nlm_bist.limits.toml", "signoff/chebec_nlm.common.toml"]
design = "bist/design.json"

# base is the 1.1 block whose outline and pins release 2.0 keeps
[vars]
build = "build/chebec_nlm_bist"
base = "build/chebec_nlm"

# the functional mode, in which the self-test runs, and scan shift at 40 ns, each with the self-test's ports
[[mode]]
name = "func"
sdc = ["constraints/bist/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bist/shift.sdc"]

[files]
synth = "$build/synth/chebec_nlm.v"
def = "$build/final/chebec_nlm.def"
gds = "$build/final/chebec_nlm.gds"

# the outline of 1.x, and every port and pin of 1.x with its shape, place and order; the self-test's ports are the
# only ones added
[frozen]
start = "$base/final/chebec_nlm.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["mbist_*"]
reason = "Release 2.0 adds the self-test's ports mbist_start, mbist_done and mbist_fail on the south edge, east of the 1.x group."
