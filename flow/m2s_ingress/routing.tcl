# Ingress routing resources
# Vertical tracks are what the tall ingress runs short of: its crossbars from the data column and to the four doors
# all cross the middle rows. Reshaped to 267.57 um, with 871 mm of wire against I4's 763, it kept 2,469 gcells of
# overflow with a fifth of M3 and M5 in reserve, each one track over, all 100 to 160 um from its foot (I9). M3 and M5
# keep 15% of their tracks in reserve. A region adjustment of those rows alone multiplied M3's resources by four in
# the router's count and ended with 41,440 gcells over (I10).
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# Clock nets on M2 to M6
# The ingress's clock was routed on M4 to M6 in global routing, and still ended 61% on M2 and M3 once detailed routing
# had reached its 9,000 flops (I4). With the reshaped outline and the bounded clock leaves, 1,067 clock nets held on
# M4 to M6 kept global routing in overflow for over 50 minutes (I6), so global routing may use every layer for them.
set_routing_layers -signal M2-M6 -clock M2-M6

# Slew limit for the stage's repair
# Extracted, a select net of the RwD skid (49 loads over 50 um, BUFx10) read 432 ps at SS, where the estimates had
# kept it under the repair's 272 ps (I14). The stage repairs to 250 ps, 212 ps with its margin, which took in 140 pins
# of I14 by placement estimates. Sign-off holds the library's 320 ps.
set_max_transition 250 [current_design]
