# Wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power layers a resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis of
# the grid. 0.01 kohm per um is what sign-off takes for them.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Price clock wires as M5, which carries the tree's trunk
# The platform's clock value, 0.051 kohm per um, is well above M5's 0.019.
set_wire_rc -clock -layer M5
