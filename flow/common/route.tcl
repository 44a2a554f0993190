# Routing: global route with repair, detailed route, antenna check, fill, then parasitics
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/post_route.tcl

load_stage 6_cts {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
if {[file exists $level_flow/routing.tcl]} {
    source $level_flow/routing.tcl
}

# Global route
# global_route stops on overflow that it can't resolve, so a database that reaches the next step has none.
# It writes a congestion report only where overflow remains, so an earlier run's report is removed first.
file delete -force $level_dir/7_route.congestion.rpt $level_dir/7_route.congestion_repair.rpt
pin_access
global_route -congestion_iterations 30 -congestion_report_file $level_dir/7_route.congestion.rpt -verbose
write_guides $level_dir/7_route.guide

# Repair with global-route parasitics
estimate_parasitics -global_routing
# Extracted wires came out slower than the estimates: 358 ps against the 320 ps limit on a routed block
repair_design -slew_margin 15 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_hold -hold_margin 10 -max_buffer_percent 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/7_route.congestion_repair.rpt
check_placement -verbose

# Guides and placement that the detailed route starts from, kept to compare runs
write_guides $level_dir/7_route_repaired.guide
write_def $level_dir/7_route_repaired.def

# Detailed route
detailed_route -output_drc $level_dir/7_route.drc.rpt -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $level_dir/7_route.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $level_dir/7_route.drc.rpt]]
}
puts "route: $violations violations after detailed route"

# The kit's technology LEF has no antenna rules, so the check is expected to find nothing
set antenna_nets [check_antennas -report_file $level_dir/7_route.antenna.rpt]
if {$antenna_nets} {
    error "route: $antenna_nets nets break the antenna rules"
}

# Fill and supplies
# SLVT cells need SLVT fill beside them for their implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

write_routed_stage $level_dir/7_route
