# Ingress routing resources
# Vertical tracks are what the tall ingress runs short of: its crossbars from the data column and to the four doors
# all cross the middle rows. M3 and M5 keep a fifth of their tracks in reserve there, rather than a quarter.
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M5 0.2
