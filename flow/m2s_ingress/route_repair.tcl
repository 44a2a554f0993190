# Repairs on the routed ingress, read on its extracted wires, one round a session (REPAIR_ROUND)
# After the Vt swaps, I15 still had 6 slew pins over 320 ps, 17 clock gate enables short of setup by up to 34.8 ps and
# 6 scan paths short of hold by up to 4.9 ps at FF (S28), all of which the estimates had passed. The first round
# repairs them. The nets that it changes are estimated from placement until they are routed again, and in the release
# run from a clean checkout the enable net of window 5's clock gates (wire13564, BUFx12f, eight ICGx5 enables over
# 78 um of one column) then read 320.35 ps at the far gate at SS (S45), while its driver's own slew was 21 ps. Every
# round therefore also splits or repairs the nets of pins over 310 ps (3% under the limit) on the wires so routed, and
# later rounds do only that, until a round changes nothing. A pin left over 320 ps stops the stage.
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/post_route.tcl

# A repeater halfway along a net whose loads sit together far from their driver
# split_slow_net only divides loads that lie apart. In the release run of 2026-12-25 the repair's BUFx10s drove two
# loads each some 75 um away, which the repair's own estimate had passed, and read up to 382 ps routed; no round could
# split them, so the stage stopped. Such a net gets a copy of its driving buffer halfway to the loads' centre, which
# then drives the loads. Returns 1 when a repeater went in.
proc repeat_far_net {sta_net min_distance} {
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
        return 0
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return 0
    }
    set load_x 0
    set load_y 0
    foreach load $loads {
        lassign [pin_xy $load] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
    }
    set load_x [expr {$load_x / [llength $loads]}]
    set load_y [expr {$load_y / [llength $loads]}]
    lassign [pin_xy $driver] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
    if {$distance < $min_distance} {
        return 0
    }

    set block [ord::get_db_block]
    set repeater [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_repeat]
    set repeated [odb::dbNet_create $block [$net getName]_repeat]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    foreach load $loads {
        $load disconnect
        $load connect $repeated
    }
    $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "route repair: net %s of %d loads %.1f um from its driver repeated halfway" [$net getName] \
        [llength $loads] $distance]
    return 1
}

set round $::env(REPAIR_ROUND)
set last_round 4
load_stage 7_route {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
source $level_flow/routing.tcl
set slew_limit_ps 320
# A lower target can be given to run the slew repair on a routed copy
set slew_target_ps [expr {[info exists ::env(SLEW_TARGET_PS)] ? $::env(SLEW_TARGET_PS) : 310}]

# The incremental router is started ahead of reading the extracted wires: started after them, it leaves the estimator
# in a state that the repair refuses (EST-0104).
set before [cell_state]
remove_fillers
global_route -start_incremental
read_extracted_parasitics $level_dir/7_route.spef
report_corner_slacks "round $round, routed"
set over [slew_pins_over $slew_target_ps]
puts "route repair: round $round, $over pins over $slew_target_ps ps"

# Slow loads on routed wires
if {$over && $round < $last_round} {
    report_check_types -max_slew -violators
    # The nets are gathered first, since a split or a repeater moves the other violators' loads to new nets
    set names {}
    set nets {}
    foreach name [slew_violators $slew_target_ps] {
        # A violator can be a port of the level, whose net is left to the repair
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        if {[lsearch -exact $names [get_full_name $net]] < 0} {
            lappend names [get_full_name $net]
            lappend nets $net
        }
    }
    foreach net $nets {
        if {![split_slow_net $net 60]} {
            repeat_far_net $net 30
        }
    }
    # The new nets are unknown to the estimator, which the repair refuses (EST-0104), so the wires are estimated once
    # and the extracted ones read again over them
    read_extracted_parasitics $level_dir/7_route.spef
    if {$round > 1} {
        repair_design -slew_margin 0
    }
}

if {$round == 1} {
    # Read data registers after the mean clock arrival
    # The tree stage measured them on estimated wires (clock.tcl). Routed, I18 had them 17.6 ps ahead of the mean
    # here, which passed the tree stage's 50 ps, yet sign-off timed their path at -5.5 ps (S37): its input budget
    # launches at the reference register's late clock and the path captures on the early one, and 5% of each side of
    # about 420 ps of unshared tree is 42 ps on top of the skew. Here they are therefore moved until they lie at least
    # 10 ps after the mean.
    delay_register_clock u_registers/csr_rdata -10 0
    estimate_parasitics -placement
    read_extracted_parasitics $level_dir/7_route.spef

    # Slew, setup and hold
    # The route stage's tighter limit covers the estimates. On extracted wires the repair works to the library's 320 ps,
    # with 15% in hand, because the changed nets are routed again after it. At 5%, two repeaters and the clock root
    # buffer came out at 322 to 343 ps on I17 (S31). Setup is repaired by sizing alone: buffers that the repair adds
    # would take new wires, whose routes the estimates miss.
    set_max_transition $slew_limit_ps [current_design]
    repair_design -slew_margin 15
    repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal
    # The moved registers' paths keep 8 ps more of hold margin than the rest. Their new clock nets are estimated here,
    # and I19 lost 5 ps of the 4 ps margin on one of them once they were routed: the scan path from
    # u_registers/format_error_count[5] into u_registers/csr_rdata[2]/SI read -1.0 ps at FF in func and shift (S40).
    # The SDC's hold uncertainty is 8 ps, so these clock pins take 16 for the repair and the clock's value again after.
    set moved_clock_pins [get_pins u_registers/csr_rdata*/CLK]
    if {![llength $moved_clock_pins]} {
        error "route repair: no clock pin of a read data register"
    }
    set_clock_uncertainty -hold 16 $moved_clock_pins
    report_checks -path_delay min -corner fast -through [get_pins u_registers/csr_rdata*/SI] -format end \
        -group_path_count 3
    repair_timing -hold -hold_margin 4 -max_buffer_percent 1
    report_checks -path_delay min -corner fast -through [get_pins u_registers/csr_rdata*/SI] -format end \
        -group_path_count 3
    unset_clock_uncertainty -hold $moved_clock_pins
}

# A round that changes nothing ends the repair
set changed [llength [changed_cells $before]]
puts "route repair: round $round, $changed cells changed"
if {!$changed} {
    set over_limit [slew_pins_over $slew_limit_ps]
    puts "route repair: settled in round $round, [slew_pins_over $slew_target_ps] pins over $slew_target_ps ps,\
        $over_limit over $slew_limit_ps ps"
    set_max_transition $slew_limit_ps [current_design]
    if {$over_limit} {
        report_check_types -max_slew -violators
        error "route repair: $over_limit pins over $slew_limit_ps ps"
    }
    report_corner_slacks "final"
    close [open $level_dir/7_route.settled w]
    exit
}
legalize_changed $before
connect_supplies
report_corner_slacks "round $round, repaired, with the changed nets estimated"

# Changed nets routed again
set drc_report $level_dir/7_route.drc.rpt
set markers [route_changed $before $drc_report 10]
set antenna_nets [check_antennas -report_file $level_dir/7_route.antenna.rpt]
if {$antenna_nets} {
    error "route repair: $antenna_nets nets break the antenna rules"
}

# Fill, supplies and parasitics, as the route stage writes them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose
write_routed_stage $level_dir/7_route
read_extracted_parasitics $level_dir/7_route.spef
report_corner_slacks "round $round, routed again"
if {$markers} {
    error "route repair: $markers detailed-route violations"
}
