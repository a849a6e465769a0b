include = ["signoff/dre_top_4266.limits.toml", "signoff/dre_top_shared.toml"]
name = "dre_top-4266"
design = "build/g4266/src/design.json"
patience = 2

[files]
synth = "build/g4266/flow/synth/dre_top.v"
def = "build/g4266/flow/final/dre_top.def"
gds = "build/g4266/flow/final/dre_top.gds"

# FROZEN
# The outline, rows, macros and pins of releases 1.0 to 1.5, written by
# scripts/pins_reference.py from their floorplan.
[frozen]
start = "signoff/reference/dre_top_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 4266 grade takes the place of the 3200 grade on the chip: chip integration keeps the ports, pin shapes and order and the outline of releases 1.0 to 1.5"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]
vars = { CORE_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]
