# Slew on the routed wires, after the route repair
# The route repair fixes slew on the extracted wires with 15% in hand, but the nets that it changes are estimated from
# placement until they are routed again. In the release run from a clean checkout, the buffer that drives the enable
# net of window 5's clock gate copies (wire13564, BUFx12f, eight ICGx5 enables over 78 um of one column) left the
# routed wire at 320.35 ps at the far gate at SS, over the 320 ps limit (S45), while its driver's own slew was 21 ps:
# the slew is the wire's resistance, which the estimate missed. Here the routed database is read on its extracted
# wires, and while any pin is over 310 ps (3% under the limit), the nets of such pins are split or repaired towards
# that figure, and their changed nets are routed again and extracted, at most three rounds. A pin left over 320 ps stops the stage.
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/post_route.tcl

load_stage 7_route {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
source $level_flow/routing.tcl
set slew_limit_ps 320
set slew_target_ps 310
set drc_report $level_dir/7_route.drc.rpt
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc slew_pins_over {limit_ps} {
    set_max_transition $limit_ps [current_design]
    return [sta::max_slew_violation_count]
}

# Pins over a limit, read from the report's table of violators
proc slew_violators {limit_ps} {
    set_max_transition $limit_ps [current_design]
    sta::with_output_to_variable table { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $table "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "route slew: [llength $pins] pins read from the report, [sta::max_slew_violation_count] counted"
    }
    return $pins
}

# A buffer whose output slew is small but whose wire gives its far loads too much has its loads cut into groups of at
# most max_span um (width plus height) along the net, as the clock leaves are (split_groups); the group nearest the
# buffer keeps it, and every other group gets a copy of the buffer at its centre, fed from the buffer's input. The
# repair does not do this: on the net above it found the violation and changed nothing, since its driver is already
# the largest buffer.
proc split_slow_net {pin_name max_span} {
    set block [ord::get_db_block]
    set pin [get_pins $pin_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        return 0
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return 0
    }
    set groups [split_groups $loads $max_span]
    if {[llength $groups] < 2} {
        return 0
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set centres {}
    set nearest 0
    set nearest_distance -1
    foreach group $groups {
        set x 0
        set y 0
        foreach load $group {
            lassign [pin_xy $load] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest [llength $centres]
            set nearest_distance $distance
        }
        lappend centres [list $x $y]
    }
    set input_net [[$buffer findITerm A] getNet]
    set index -1
    foreach group $groups centre $centres {
        incr index
        if {$index == $nearest} continue
        set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_slew$index]
        set copy_net [odb::dbNet_create $block [$net getName]_slew$index]
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach load $group {
            $load disconnect
            $load connect $copy_net
        }
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
    }
    puts "route slew: net [$net getName] of [llength $loads] loads split into [llength $groups] groups"
    return 1
}

# The incremental router is started ahead of reading the extracted wires, as in the route repair: started after
# them, it leaves the estimator in a state that the repair refuses (EST-0104).
set changed 0
for {set round 1} {1} {incr round} {
    set before [cell_state]
    remove_fillers
    global_route -start_incremental
    read_extracted_parasitics $level_dir/7_route.spef
    set over [slew_pins_over $slew_target_ps]
    puts "route slew: round $round, $over pins over $slew_target_ps ps"
    if {$over && $round <= 3} {
        report_check_types -max_slew -violators
        set nets {}
        foreach pin_name [slew_violators $slew_target_ps] {
            set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
            if {[lsearch -exact $nets $net_name] < 0} {
                lappend nets $net_name
                split_slow_net $pin_name 60
            }
        }
        # The new nets are unknown to the estimator, which the repair refuses (EST-0104), so the wires are estimated
        # once and the extracted ones read again over them, as in the route repair
        read_extracted_parasitics $level_dir/7_route.spef
        repair_design -slew_margin 0
        legalize_changed $before
        connect_supplies
    }
    if {![llength [changed_cells $before]]} {
        global_route -end_incremental -allow_congestion
        filler_placement $fillers
        connect_supplies
        break
    }
    incr changed [llength [changed_cells $before]]
    set markers [route_changed $before $drc_report 10]
    if {$markers} {
        error "route slew: $markers detailed-route violations"
    }
    set antenna_nets [check_antennas -report_file $level_dir/7_route.antenna.rpt]
    if {$antenna_nets} {
        error "route slew: $antenna_nets nets break the antenna rules"
    }
    filler_placement $fillers
    connect_supplies
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $level_dir/7_route.spef
}
read_extracted_parasitics $level_dir/7_route.spef
report_corner_slacks "routed again"
set over_limit [slew_pins_over $slew_limit_ps]
puts "route slew: $changed cells changed, [slew_pins_over $slew_target_ps] pins over $slew_target_ps ps,\
    $over_limit over $slew_limit_ps ps"
set_max_transition $slew_limit_ps [current_design]
if {$over_limit} {
    report_check_types -max_slew -violators
    error "route slew: $over_limit pins over $slew_limit_ps ps"
}

if {$changed} {
    check_placement -verbose
    save_stage 7_route
    write_def $level_dir/7_route.def
}
report_corner_slacks "final"
