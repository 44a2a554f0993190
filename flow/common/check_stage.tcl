# Legality of a saved stage: placement (macros included), supply connections and constraints
source $::env(REPOSITORY)/flow/common/setup.tcl
load_stage $::env(STAGE)

# Placement
check_placement -verbose

# Macros: inside the core, on the manufacturing grid, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro [$macro getName] lies outside the core"
        incr illegal
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "macro [$macro getName] is off the manufacturing grid"
        incr illegal
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr illegal
        }
    }
}
if {$illegal} {
    error "$::env(LEVEL) $::env(STAGE): $illegal illegal macro placements"
}

# Supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Constraints as read: every endpoint constrained
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "$::env(LEVEL) $::env(STAGE): unconstrained endpoints"
}
puts "$::env(LEVEL) $::env(STAGE): placement and [llength $macros] macros legal, supplies connected, every endpoint constrained"
