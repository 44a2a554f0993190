# Ingress clock tree settings

# No wider clock wires
# The builder gives each gated group's root net double width and spacing. In the reshaped ingress, with its repair
# and hold buffers, global routing kept overflow beside the link FIFO, unpacker and lane registers, and spent 25
# minutes a round taking that rule off one root net at a time (I6, I7).
lappend clock_tree_options -apply_ndr none

# Clock wires left whole
# Cut at 30 um, the ingress's trunks, up to 268 um long, took 360 buffers, its clock latency rose from about 400 to
# 550 ps, and setup at the tree stage went from +10.7 to -61.8 ps on the register read path (I8). Its leaves are
# bounded by the clustering instead.
set clock_wire_length 0
