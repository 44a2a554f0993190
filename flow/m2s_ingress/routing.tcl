# Ingress routing resources
# Vertical tracks are what the tall ingress runs short of: its crossbars from the data column and to the four doors
# all cross the middle rows. M3 and M5 keep a fifth of their tracks in reserve there, rather than a quarter.
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M5 0.2

# Clock nets on M2 to M6
# The ingress's clock was routed on M4 to M6 in global routing, and still ended 61% on M2 and M3 once detailed routing
# had reached its 9,000 flops (I4). With the reshaped outline and the bounded clock leaves, 1,067 clock nets held on
# M4 to M6 kept global routing in overflow for over 50 minutes (I6). The tree is now estimated on the routed layer
# mix (clock.tcl), and global routing may use every layer for it.
set_routing_layers -signal M2-M6 -clock M2-M6
