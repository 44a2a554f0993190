# Floorplan: outline, macros, pins, taps and power grid of one partition
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/placement_grid.tcl

load_stage 2_scan
set block [ord::get_db_block]

# Outline, from the level's dimension table
source $level_flow/outline.tcl
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Macros
# Rows stop 1.08 um beside and 0.54 um above and below a macro, clear of its pins and obstructions.
set macro_row_halo {1.08 0.54}
source $level_flow/macros.tcl
foreach macro [level_macros] {
    if {[$macro getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$macro getName] was not placed"
    }
}
reserve_hold_buffer_room $macro_row_halo

# Pins
source $repository/flow/common/pins.tcl
source $level_flow/pins.tcl
check_all_pins_placed

# Taps
tapcell -distance 25 -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1] \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# Power grid
source $repository/flow/common/pdn.tcl

save_stage 3_floorplan
