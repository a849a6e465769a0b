include = ["signoff/dre_top.limits.toml", "signoff/dre_top_shared.toml"]
design = "build/src/design.json"
patience = 2

[files]
synth = "build/flow/synth/dre_top.v"
def = "build/flow/final/dre_top.def"
gds = "build/flow/final/dre_top.gds"

# FROZEN
# The outline, rows, macros and pins of releases 1.0 to 1.5, written by
# scripts/pins_reference.py from their floorplan.
[frozen]
start = "signoff/reference/dre_top_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 3200 grade goes into the site of releases 1.0 and 1.1: chip integration keeps the ports, pin shapes and order and the outline"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_top_shift.sdc"]
