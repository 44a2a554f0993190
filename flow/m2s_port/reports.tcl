# Figures and worst paths of a saved top level stage, in the mode that SIGNOFF_MODE names
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)

# Both corners, with the clock propagated once the tree is built, and extracted parasitics once routed
set clock_tree_built [expr {[lindex [split $stage _] 0] >= 5}]
set spef $stage_dir/$stage.spef
read_top_liberty $views {slow fast}
read_db $stage_dir/$stage.odb
if {[file exists $spef]} {
    read_top_constraints 0
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    # The SDC's port budgets are read again on the extracted parasitics
    set ::clock_tree_built 1
    read_sdc $::env(REPOSITORY)/flow/m2s_port/m2s_port.sdc
    set_propagated_clock [all_clocks]
} else {
    read_top_constraints $clock_tree_built
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Cells by kind and flavour
set cells 0
set flavours {LVT 0 SLVT 0 other 0}
set cell_area 0.0
set partition_area 0.0
set tap_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set partition_area [expr {$partition_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        }
        continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
    set cell_area [expr {$cell_area + $area}]
    switch -glob [$master getName] {
        *_ASAP7_75t_L { dict incr flavours LVT }
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        default { dict incr flavours other }
    }
}

# Free area of the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set report [open $stage_dir/$stage.$mode.rpt w]
puts $report [format "cells %d (LVT %d, SLVT %d = %.1f%%)" $cells [dict get $flavours LVT] [dict get $flavours SLVT] \
    [expr {100.0 * [dict get $flavours SLVT] / $cells}]]
puts $report [format "cell area %.1f um2, taps %.1f um2, partitions %.1f um2, rows %.1f um2" $cell_area $tap_area \
    $partition_area $row_area]
puts $report [format "utilization of the rows %.1f%%" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
puts $report "hold buffers $hold_buffers"
foreach corner {slow fast} {
    puts $report [format "mode %s, %s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}


# Routing figures: global route overflow as its last report gives it, and the detailed router's violations
if {[lindex [split $stage _] 0] >= 6} {
    set overflow 0
    set congestion $stage_dir/6_route.congestion_repair.rpt
    if {[file exists $congestion]} {
        foreach {match value} [regexp -all -inline {overflow:(\d+)} [exec cat $congestion]] {
            incr overflow $value
        }
    }
    puts $report "global route: overflow $overflow after repair"
    # The repair stage routes its changed nets again and writes the markers that are left
    set drc_report $stage_dir/6_repair.drc.rpt
    if {$stage eq "6_route"} {
        set drc_report $stage_dir/6_route.drc.rpt
    }
    puts $report "detailed route: [regexp -all -line {^\s*violation type:} [exec cat $drc_report]] violations\
        ([file tail $drc_report])"
}
close $report
puts [exec cat $stage_dir/$stage.$mode.rpt]

# Paths by kind, then electrical checks
set paths $stage_dir/$stage.$mode.paths.rpt
file delete $paths
foreach {kind from to} [list \
    "register to register" [all_registers] [all_registers] \
    "input to register" [all_inputs -no_clocks] [all_registers] \
    "register to output" [all_registers] [all_outputs]] {
    set channel [open $paths a]
    puts $channel "==== $kind"
    close $channel
    report_checks -path_delay max -from $from -to $to -group_path_count 10 -endpoint_path_count 1 -format end >> $paths
    report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1 >> $paths
}
set channel [open $paths a]
puts $channel "==== hold"
close $channel
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $paths
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/$stage.$mode.electrical.rpt

# Clock latency and skew, with the partitions' registers by the insertion delay in their views
if {$clock_tree_built} {
    set clock_report $stage_dir/$stage.$mode.clock.rpt
    report_clock_latency -digits 1 > $clock_report
    report_clock_latency -include_internal_latency -digits 1 >> $clock_report
    report_clock_skew -setup -include_internal_latency -digits 1 >> $clock_report
    report_clock_skew -hold -include_internal_latency -digits 1 >> $clock_report
}
