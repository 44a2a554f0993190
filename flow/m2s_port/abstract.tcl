# Views of one placed partition at one corner (openroad, with LEVEL, DB, CORNER and VIEWS set)
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
source $::env(REPOSITORY)/flow/m2s_port/view_checks.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)

read_kit_lef
read_kit_liberty $corner
read_db $::env(DB)
read_sdc $::env(REPOSITORY)/flow/m2s_port/abstract.sdc
source $platform/setRC.tcl

# Parasitics: extracted where the database has them beside it, else from placement
set spef [file rootname $::env(DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Views
# Only one corner is loaded in this session. With several, every view gets the slow corner's clock-to-output.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
# The hand-off keeps the views as write_timing_model writes them, without derates, with the abstract beside them
file mkdir $views/underated
file copy -force $views/${level}_$corner.lib $views/underated/
if {$corner eq "slow"} {
    file copy -force $views/$level.lef $views/underated/
}

# Mean clock arrival at the registers
# The top balances each partition's branch to this figure. The view's min_clock_tree_path and max_clock_tree_path give
# the earliest and the latest register, and most registers lie near the latest: tuned to the middle of the two, the
# egresses' registers came 60 to 80 ps after the top's at SS (F7). The top drives each partition's clock pin from a
# BUFx12 beside it, which gives an edge of about 15 ps at SS.
set_input_transition 15 [get_ports clk]
worst_slack -max
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            lappend arrivals [expr {[$path arrival] * 1e12}]
        }
    }
}
if {![llength $arrivals]} {
    error "views: no clock arrival at the registers of $level"
}
set channel [open $views/${level}_$corner.insertion w]
puts $channel [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $channel

# Setup and hold values with the derates (view_checks.tcl), from an ideal clock edge as write_timing_model takes it
set_input_transition 0 [get_ports clk]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}
set_input_delay 0 -clock clk $data_inputs
set derated [view_check_figures clk]
clear_view_derates
set plain [view_check_figures clk]
rewrite_view_checks $views/${level}_$corner.lib $plain $derated
