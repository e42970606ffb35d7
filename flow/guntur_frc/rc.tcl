# Guntur-FRC layer and via RC

source $::env(PLATFORM_DIR)/setRC.tcl

# Take the routing layers' capacitance from the sign-off's extraction.
# The platform gives Metal5 0.086 fF/um, and the sign-off's extraction of the second routed run gave 0.192 fF/um at
# nominal, so long Metal5 nets that the flow's repair passed came out up to 745 fF against the limit of 300. These
# values are a least-squares fit of that nominal extraction's total capacitance to the routed length per layer, over
# 4,042 nets of 200 um or more (runs/route-2.rst).
set ::nominal_capacitance {Metal2 1.536E-04 Metal3 1.672E-04 Metal4 1.283E-04 Metal5 1.923E-04}

# Scale the capacitance per corner as the sign-off does.
# Its slow corner reads the nominal extraction with 1.12 times the capacitance and its fast corner with 0.88 times,
# the resistance unchanged. The placement estimates take the platform's wire values with the same scaling.
set ::capacitance_scale {slow 1.12 fast 0.88}
dict for {corner scale} $::capacitance_scale {
    dict for {layer capacitance} $::nominal_capacitance {
        set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}

# Use the sign-off's via resistance of 20 ohm a cut, ten times the platform's
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
