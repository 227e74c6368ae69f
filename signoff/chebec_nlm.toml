include = ["signoff/chebec_nlm.limits.toml", "signoff/chebec_nlm.common.toml"]
design = "design.json"

# the flow's build folder, which a trial run may name with -D build=FOLDER
[vars]
build = "build/chebec_nlm"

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
