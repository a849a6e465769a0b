include = ["signoff/dre_top.limits.toml", "signoff/dre_top_shared.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth/dre_top.v"
def = "build/flow/final/dre_top.def"
gds = "build/flow/final/dre_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]
