# Placement: timing-driven global placement, spare cells, design repair, detailed placement, setup repair
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/placement_grid.tcl

load_stage 3_floorplan
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M2-M6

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

# Design repair
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair, with ideal clocks until the tree is built
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

save_stage 4_place
