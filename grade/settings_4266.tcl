# CLOCKS
set ::env(CORE_PERIOD_PS) 937.5

# FLOORPLAN
# The grade keeps release 1.1's outline (die 120.96 x 181.44 um), ports and pins.
set outline_steps 224
