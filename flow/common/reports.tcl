# Figures and worst paths of a saved stage, in the mode that SIGNOFF_MODE names
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/placement_grid.tcl
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)

# Both corners, with the clock propagated once the tree is built, and extracted parasitics once routed
set clock_tree_built [expr {[lindex [split $stage _] 0] >= 6}]
load_stage $stage {slow fast} $clock_tree_built
if {[file exists $level_dir/$stage.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $level_dir/$stage.spef
    }
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Cells by kind and flavour
set cells 0
set flavours {LVT 0 SLVT 0 other 0}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    # Fill after routing is free room
    if {[string match FILLER* [$master getName]]} continue
    incr cells
    # Hold buffers take the name of the hierarchy that they land in
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        incr hold_buffers
    }
    set cell_area [expr {$cell_area + $area}]
    switch -glob [$master getName] {
        *_ASAP7_75t_L { dict incr flavours LVT }
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        default { dict incr flavours other }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set report [open $level_dir/$stage.$mode.rpt w]
puts $report [format "cells %d (LVT %d, SLVT %d = %.1f%%)" $cells [dict get $flavours LVT] [dict get $flavours SLVT] \
    [expr {100.0 * [dict get $flavours SLVT] / $cells}]]
puts $report [format "cell area %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2" $cell_area $macro_area $tap_area $core_area]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report "hold buffers $hold_buffers"
foreach corner {slow fast} {
    puts $report [format "mode %s, %s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Global route writes its congestion report only where overflow remains
if {[lindex [split $stage _] 0] >= 7} {
    set overflow 0
    if {[file exists $level_dir/7_route.congestion.rpt]} {
        set overflow [regexp -all -line {^violation type} [exec cat $level_dir/7_route.congestion.rpt]]
    }
    puts $report "global route: $overflow places with overflow"
    puts $report "detailed route: [regexp -all -line {^\s*violation type:} [exec cat $level_dir/7_route.drc.rpt]] violations"
}
close $report
puts [exec cat $level_dir/$stage.$mode.rpt]

# Paths by kind, then electrical checks
set paths $level_dir/$stage.$mode.paths.rpt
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/$stage.$mode.electrical.rpt
