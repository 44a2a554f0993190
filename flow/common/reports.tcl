# Figures and worst paths of a saved stage, in the mode that SIGNOFF_MODE names
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/placement_grid.tcl
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
load_stage $stage
estimate_parasitics -placement
set block [ord::get_db_block]

# Cells by kind and flavour
set cells 0
set flavours {LVT 0 SLVT 0 other 0}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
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
    incr cells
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
puts $report [format "mode %s: worst slack %.1f ps, total negative slack %.1f ps" $mode [worst_slack -max] [total_negative_slack -max]]
close $report
puts [exec cat $level_dir/$stage.$mode.rpt]

# Paths and electrical checks
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $level_dir/$stage.$mode.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/$stage.$mode.electrical.rpt
