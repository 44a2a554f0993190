# Slew, setup and hold repairs on the routed ingress, read on its extracted wires, then the changed nets routed again
# After the Vt swaps, I15 still had 6 slew pins over 320 ps, 17 clock gate enables short of setup by up to 34.8 ps and
# 6 scan paths short of hold by up to 4.9 ps at FF (S28), all of which the estimates had passed.
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/post_route.tcl

load_stage 7_route {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
source $level_flow/routing.tcl
# The route stage's tighter limit covers the estimates. On extracted wires the repair works to the library's 320 ps.
set_max_transition 320 [current_design]

set before [cell_state]
remove_fillers
global_route -start_incremental
read_extracted_parasitics $level_dir/7_route.spef
report_corner_slacks "routed"

# Read data registers after the mean clock arrival
# The tree stage measured them on estimated wires (clock.tcl). Routed, I18 had them 17.6 ps ahead of the mean here,
# which passed the tree stage's 50 ps, yet sign-off timed their path at -5.5 ps (S37): its input budget launches at
# the reference register's late clock and the path captures on the early one, and 5% of each side of about 420 ps of
# unshared tree is 42 ps on top of the skew. Here they are therefore moved until they lie at least 10 ps after the
# mean.
delay_register_clock u_registers/csr_rdata -10 0
# The new clock nets leave the estimator with nets that it has not seen, which the repairs refuse (EST-0104), so the
# wires are estimated once and the extracted ones read again over them.
estimate_parasitics -placement
read_extracted_parasitics $level_dir/7_route.spef

# Repairs
# Setup by sizing alone: buffers that the repair adds would take new wires, whose routes the estimates miss.
# Slew keeps 15% in hand, because the changed nets are routed again after it. At 5%, two repeaters and the clock root
# buffer came out at 322 to 343 ps on I17 (S31).
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
# The moved registers' paths keep 8 ps more of hold margin than the rest. Their new clock nets are estimated here,
# and I19 lost 5 ps of the 4 ps margin on one of them once they were routed: the scan path from
# u_registers/format_error_count[5] into u_registers/csr_rdata[2]/SI read -1.0 ps at FF in func and shift (S40). The
# SDC's hold uncertainty is 8 ps, so these clock pins take 16 for the repair and the clock's value again after it.
set moved_clock_pins [get_pins u_registers/csr_rdata*/CLK]
if {![llength $moved_clock_pins]} {
    error "route repair: no clock pin of a read data register"
}
set_clock_uncertainty -hold 16 $moved_clock_pins
report_checks -path_delay min -corner fast -through [get_pins u_registers/csr_rdata*/SI] -format end -group_path_count 3
repair_timing -hold -hold_margin 4 -max_buffer_percent 1
report_checks -path_delay min -corner fast -through [get_pins u_registers/csr_rdata*/SI] -format end -group_path_count 3
unset_clock_uncertainty -hold $moved_clock_pins
legalize_changed $before
connect_supplies
report_corner_slacks "repaired, with the changed nets estimated"

# Changed nets routed again
# The router can stop on a pin without access (DRT-1231) on a cell that no repair touched, as it did on I14. The
# nets of that cell lose their wires too, and the router runs again, up to three times.
set touched [dict create]
foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route repair: [llength [changed_cells $before]] cells changed, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
set drc_report $level_dir/7_route.drc.rpt
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -droute_end_iter 10 -verbose 1} \
        message]} break
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
        error $message
    }
    set pin [string map {\\ {}} $pin]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route repair: no access to $pin, the nets of [$inst getName] routed again"
}
set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
puts "route repair: $markers violations after detailed route"
set antenna_nets [check_antennas -report_file $level_dir/7_route.antenna.rpt]
if {$antenna_nets} {
    error "route repair: $antenna_nets nets break the antenna rules"
}

# Fill, supplies and parasitics, as the route stage writes them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose
save_stage 7_route
write_def $level_dir/7_route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/7_route.spef
read_extracted_parasitics $level_dir/7_route.spef
report_corner_slacks "routed again"
if {$markers} {
    error "route repair: $markers detailed-route violations"
}
