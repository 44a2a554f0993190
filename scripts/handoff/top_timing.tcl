# Timing view of the routed top at one corner (openroad, with SOURCE, VIEWS, CORNER and OUTPUT set)
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
set source $::env(SOURCE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

# Only this corner is loaded. With several in one session, every view gets the slow corner's delays.
read_top_liberty $::env(VIEWS) $corner
read_db $source.odb
read_sdc $::env(REPOSITORY)/scripts/handoff/top_timing.sdc
source $platform/setRC.tcl
read_spef $source.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name m2s_port_$corner -cell_name m2s_port $output

if {![file exists $output] || [file size $output] == 0} {
    error "handoff: $output was not written"
}

# Clock tree paths through the partitions' own trees
source $::env(REPOSITORY)/scripts/handoff/clock_tree_paths.tcl
set view_paths [dict create]
foreach partition {m2s_ingress m2s_egress} {
    dict set view_paths $partition [liberty_tree_paths $::env(VIEWS)/${partition}_$corner.lib]
}
report_worst_slack -max
set insertion [dict create]
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set insertion $port [clock_insertion [get_full_name $clock] $view_paths]
}
rewrite_clock_tree_paths $output $insertion
