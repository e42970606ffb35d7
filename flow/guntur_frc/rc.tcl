# Guntur-FRC layer and via RC

source $::env(PLATFORM_DIR)/setRC.tcl

# Take the routing layers' capacitance from the sign-off's extraction.
# The platform gives Metal5 0.086 fF/um, and the sign-off's extraction of the second routed run gave 0.192 fF/um, so
# long Metal5 nets that the flow's repair passed came out up to 745 fF against the limit of 300. These values are a
# least-squares fit of that extraction's total capacitance to the routed length per layer, over 4,042 nets of 200 um
# or more (runs/route-2.rst).
set_layer_rc -layer Metal2 -capacitance 1.536E-04
set_layer_rc -layer Metal3 -capacitance 1.672E-04
set_layer_rc -layer Metal4 -capacitance 1.283E-04
set_layer_rc -layer Metal5 -capacitance 1.923E-04

# Use the sign-off's via resistance of 20 ohm a cut, ten times the platform's
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
