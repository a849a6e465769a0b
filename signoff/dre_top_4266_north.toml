include = ["signoff/dre_top_4266.limits.toml", "signoff/dre_top_shared.toml"]
name = "dre_top-4266-north"
# The derivative builds the 4266 grade's source.
design = "build/g4266/src/design.json"
patience = 2

[files]
synth = "build/north/flow/synth/dre_top.v"
def = "build/north/flow/final/dre_top.def"
gds = "build/north/flow/final/dre_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]
vars = { CORE_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]
