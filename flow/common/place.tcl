# Placement: timing-driven global placement, spare cells, design repair, detailed placement, setup repair
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/placement_grid.tcl

load_stage 3_floorplan
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# Global placement, at the level's target density
source $level_flow/placement.tcl
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The hold buffer strips only thin out global placement. Legalisation reads any blockage as full, so they go now
# and the strips stay open for the hold buffers. The full blockages over the macros' halos stay.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Spare cells
if {[file exists $level_flow/spares.tcl]} {
    source $repository/flow/common/spares.tcl
    source $level_flow/spares.tcl
}

# Port buffers
# Sign-off wants a buffer between each switching port and any logic. Inputs that reach only registers or buffers
# already have one, so only the others get a buffer, beside their pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
            set logic 1
        }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer_$port_buffers \
        -net_name port_buffer_net_$port_buffers -location [list [microns [$box xCenter]] [microns [$box yCenter]]]
    incr port_buffers
}
puts "place: $port_buffers input ports buffered"

# Design repair
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement

# Setup repair, with ideal clocks until the tree is built
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

save_stage 4_place
