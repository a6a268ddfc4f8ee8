# Wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power layers a resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis of
# the grid. 0.01 kohm per um is what sign-off takes for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
