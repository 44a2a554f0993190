# Egress outline (um)
# Routed at RTL freeze (E5) the egress held 1,948 um2 of cells with taps and 936 um2 of SRAMs. The outline is fixed
# by the top: four egresses and their 8 um channels stand beside the ingress, and the die's east edge must end before
# the twentieth M7 band starts at 188.8 um, so that the east port strip is clear of it and holds a strap of each net
# (flow/m2s_port/floorplan.tcl). That leaves 92.72 um of width (1,717 sites). The height, 227 rows of 0.27 um
# (61.29 um), brings the die to 5,683 um2 under its 5,800 um2 ceiling, and the core of 90.56 x 59.13 um to 5,355 um2,
# where the cells at freeze take 53.9%.
set die_width 92.718
set die_height 61.29
set core_margin 1.08
