# Ingress outline (um)
# Routed at RTL freeze (I4) the ingress held 7,685 um2 of cells with taps and 2,281 um2 of SRAMs. Its width stays at
# the 76.032 um (1,408 sites) that routed: sized for placement alone (71.442 um wide) it held global-route overflow on
# M3 and M5 across its middle, where all its vertical traffic crosses. The height is the most that the 20,350 um2
# ceiling allows, 991 rows of 0.27 um (267.57 um), 1.6 um short of the egress stack. The core of 73.87 x 265.41 um
# is 19,606 um2, where the cells at freeze take 50.8%.
set die_width 76.032
set die_height 267.57
set core_margin 1.08
