# Share of SLVT cells in one level, run by openroad on a database or on a netlist of kit cells (SLVT_INPUT, SLVT_TOP)

set platform $::env(FLOW_HOME)/platforms/asap7
set input $::env(SLVT_INPUT)
set limit $::env(SLVT_PERCENT)
if {![file isfile $input]} {
    puts "slvt share: missing $input"
    exit 1
}

if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_verilog $input
    link_design $::env(SLVT_TOP)
}
set block [ord::get_db_block]

# Cells by flavour
# Macros and partitions are no standard cells, and taps, fill and decaps have no signal pin, so none of them count.
set counts {LVT 0 SLVT 0 RVT 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal_pins 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} continue
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    puts "slvt share: no standard cells in $input"
    exit 1
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "slvt share: %s: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d, other %d" [$block getName] $cells \
    [dict get $counts LVT] [dict get $counts SLVT] $share [dict get $counts RVT] [dict get $counts other]]
if {$share > $limit} {
    puts [format "slvt share: MISS %.1f%% SLVT is above the specification's %s%%" $share $limit]
    exit 1
}
puts [format "slvt share: PASS, %.1f%% SLVT, at most %s%%" $share $limit]
