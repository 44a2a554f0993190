# The top's settings with its routing taken one layer too high, which check_floorplan must refuse
source flow/m2s_port/settings.tcl
set max_routing_layer M8
