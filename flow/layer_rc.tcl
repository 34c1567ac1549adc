source $::env(PLATFORM_DIR)/setRC.tcl

# POWER MESH LAYERS
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the values of the kit's extraction rules. No signal is
# routed there, so they need no capacitance.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
