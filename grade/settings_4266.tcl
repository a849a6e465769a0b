# CLOCKS
set ::env(CORE_PERIOD_PS) 937.5

# FLOORPLAN
# The grade keeps release 1.1's outline (die 120.96 x 181.44 um), ports and pins.
set outline_steps 224

# CLOCK TREE
# In run 014 the tree stage's report put the north and south taps 30 and
# 35 ps later than its balance loop had estimated them, the DFI tap 7 ps,
# so the DFI registers came out 33 ps before the mean of all clk_core
# registers, against a bar of 46.9 ps for their spread.
set tap_route_allowance {dfi 0 north 25 south 25}
