# Legality of a saved stage: placement (macros included), supply connections and constraints
source $::env(REPOSITORY)/flow/common/setup.tcl
load_stage $::env(STAGE)

# Placement
check_placement -verbose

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
puts "$::env(LEVEL) $::env(STAGE): placement legal, supplies connected, every endpoint constrained"
