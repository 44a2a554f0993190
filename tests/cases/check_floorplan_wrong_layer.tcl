# The ingress's placement settings with its routing taken one layer too high, which check_floorplan must refuse
source flow/common/place.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
