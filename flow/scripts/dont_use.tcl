# Cell bar for repair

# Bar the cells of DONT_USE_CELLS
# The stock floorplan and post-placement steps resize and rebuild logic without
# setting the bar themselves.
set_dont_use $::env(DONT_USE_CELLS)
