# Top outline (um), from the partitions' outlines and the strips and channels around them
# The floorplan builds the die from these figures and refuses partition views of any other size. The bump list that
# sign-off reads is generated from them too (scripts/bumps.tcl).
foreach partition {m2s_ingress m2s_egress} {
    namespace eval ::outline::$partition [list source $::env(REPOSITORY)/flow/$partition/outline.tcl]
}
set ingress_width [set ::outline::m2s_ingress::die_width]
set ingress_height [set ::outline::m2s_ingress::die_height]
set egress_width [set ::outline::m2s_egress::die_width]
set egress_height [set ::outline::m2s_egress::die_height]

# Die
# The die ends at the east port strip. Its width need not be whole periods of the M7 reservation: the partitions are
# sized so that the east strip's rows lie clear of the last band, and the power grid puts a strap of each net over
# them. The height is rounded up to whole rows above the tallest partition, with 0.1 um for place_macro, which moves
# each partition by up to a track to put its pins on the tracks.
set row_height 0.27
set egress_east [expr {$port_strip + $ingress_width + $spine_width + $egress_width}]
set die_width [expr {$egress_east + $port_strip}]
set stack_height [expr {4 * $egress_height + 3 * $egress_channel}]
set partition_top [expr {$south_strip + max($ingress_height, $stack_height) + 0.1}]
set die_height [expr {ceil($partition_top / $row_height - 1e-9) * $row_height}]
