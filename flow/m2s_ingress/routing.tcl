# Ingress routing resources
# Vertical tracks are what the tall ingress runs short of: its crossbars from the data column and to the four doors
# all cross the middle rows. M3 and M5 keep a fifth of their tracks in reserve there, rather than a quarter.
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M5 0.2

# Clock nets on M4 to M6
# The tree was built and repaired with its wires estimated on M5. Routed down on M2 and M3 among the data, its
# branches came out unequal, and with global-route parasitics hold read -116 ps at FF on the link FIFO's scan inputs.
set_routing_layers -signal M2-M6 -clock M4-M6
