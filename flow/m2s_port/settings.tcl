# Top level settings, by stage of the flow

# Floorplan (um)
# The partitions' sizes come from their views. Around them lie the south strip, the west and east port strips, the
# spine between the ingress and the egresses, and the channels between egresses.
set south_strip 20.0
set port_strip 4.0
# The east strip is sized by the floorplan to hold both straps of an M7 period, with this much room beyond them for
# the downstream ports' pin wires. With 0.13 um, the VSS strap's vias at the edge held 990 detailed-route markers.
set east_strip_margin 2.0
set spine_width 12.0
set egress_channel 8.0
set partition_halo 1.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set partition_routing_layer M6

# Reservation for the chip's buses, one band of M7 in every period from the die's west edge, full height
# The band takes the last third of each period, so that the 4 um port strips at both edges stay clear of it and
# their cells can be fed from M7.
set reserved_layer M7
set reserved_period 9.6
set reserved_width 3.2
set reserved_offset 6.4

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Power grid (um)
# One pair of M7 straps sits at the start of each period, VDD at 1.0 and VSS at 2.2, so that it also lies over the
# west port strip's rows. M8 and M9 form the mesh that the bumps feed, with straps of each net every 8 um, VDD
# centred at 4 and VSS at 8 from the die's corner.
set m7_strap_width 0.544
set m7_vdd_centre 1.0
set m7_vss_centre 2.2
set mesh_strap_width 1.6
set mesh_pitch 8.0

# Placement
set placement_density 0.55
