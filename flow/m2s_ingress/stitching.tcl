# Ingress scan chain repairs, after stitching

# Long scan hops off functional nets
# A chain passes from the last flop of one clock net to the first flop of the next, which can stand far away. A lane
# register's output towards the east edge also carried such a hop 76 um long, whose wire gave its output 263 ps of
# slew and missed setup at the port by 55 ps. A buffer beside the flop takes each long hop off a net that has other
# loads.
set hop_length 20
set hop_buffers 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 3} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] < $hop_length} continue
    set buffer [odb::dbInst_create $block $buffer_master scan_hop_buffer_$hop_buffers]
    set hop [odb::dbNet_create $block scan_hop_net_$hop_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hop
    $scan_input disconnect
    $scan_input connect $hop
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    incr hop_buffers
}
puts "stitch: $hop_buffers long scan hops buffered"
