# Vt swaps on the routed ingress, read on its extracted wires
# The route stage repairs setup on global-route estimates, and the ingress's extracted wires then lose 55 to 77 ps
# against them (I12, I14), on the decoder's window select into its registers: about 940 ps of logic and wire at SS.
# An SLVT cell has the LVT cell's footprint, pins and obstructions, so a cell swapped in place keeps its wires, and no
# net is routed again. A repair stage that also added and resized cells had to route their nets again, and on I14
# the router stopped there on a pin without access (DRT-1231). On I12 the swaps alone took setup from -64.2 to
# -19.0 ps (I13c). The stage's database and DEF are written again, and the extracted wires stay as they are.
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/post_route.tcl

load_stage 7_route {slow fast} 1
read_extracted_parasitics $level_dir/7_route.spef
report_corner_slacks "routed"
set before [cell_state]

remove_fillers
set swapped [swap_failing_paths 20]
report_corner_slacks "swapped"

# A swap must not cost hold: a swapped cell whose output fails hold at FF goes back to LVT
set restored 0
for {set round 1} {$round <= 5} {incr round} {
    set this_round 0
    foreach inst [changed_cells $before] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name] || ![string match *_ASAP7_75t_SL $master]} continue
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            if {[get_property $pin slack_min] < 0} {
                $inst swapMaster [flavour_twin $master L]
                incr this_round
                break
            }
        }
    }
    incr restored $this_round
    if {!$this_round} break
}
puts "route swaps: $swapped cells to SLVT, $restored of them back to LVT for hold"
report_corner_slacks "swapped, hold kept"

# Fill and supplies, as the route stage placed them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

save_stage 7_route
write_def $level_dir/7_route.def
