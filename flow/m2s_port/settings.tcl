# Top level settings, by stage of the flow

# Floorplan (um)
# The partitions' sizes come from their views. Around them lie the south strip, the west and east port strips, the
# spine between the ingress and the egresses, and the channels between egresses.
set south_strip 20.0
set port_strip 4.0
set spine_width 12.0
set egress_channel 8.0
set partition_halo 1.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set partition_routing_layer M6

# Reservation for the chip's buses, one band of M7 in every period from the die's west edge, full height
# The band starts two thirds into each period, so that the 4 um port strips at both edges stay clear of it and their
# cells can be fed from M7. It holds 52 of the period's 150 tracks, two more than a third, because the die's last,
# partial period holds no band: the 19 bands of the 188.75 um die then hold 988 of its 2,949 tracks, where a third is
# 983.
set reserved_layer M7
set reserved_period 9.6
set reserved_width 3.328
set reserved_offset 6.4

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Power grid (um)
# One pair of M7 straps sits at the start of each period, VDD at 1.0 and VSS at 2.2, so that it also lies over the
# west port strip's rows. Over the partitions the partitions' own grids take M7: five straps in the rest of each
# period up to its band, 0.7 um apart, by net and offset in the period. The straps of different patterns keep
# 0.156 um apart, since pdngen drops a strap of a later pattern that comes closer to an earlier one. M8 and M9 form
# the mesh that the bumps feed, with straps of each net every 6 um, VDD centred at 3 and VSS at 6 from the die's
# corner. They are 2 um wide, the widest that the kit allows on M8 and M9, and 1 um apart, its spacing for straps
# longer than 1 um.
set m7_strap_width 0.544
set m7_vdd_centre 1.0
set m7_vss_centre 2.2
set partition_straps {VDD 2.9 VSS 3.6 VDD 4.3 VSS 5.0 VDD 5.7}
set mesh_strap_width 2.0
set mesh_pitch 6.0

# Placement
set placement_density 0.55

# Legalization reach, in microns
# Repair puts a long wire's buffers along its route, which may lie over a partition, up to 38 um from the nearest
# row over the ingress. With the legalizer's default reach of 500 sites and 100 rows (27 um), one repair buffer after
# stitching found no site.
set legal_displacement {60 60}
