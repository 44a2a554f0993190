# Top level floorplan: partitions at their rectangles, the M7 reservation, pins and taps
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
source $::env(REPOSITORY)/flow/m2s_port/settings.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)

read_kit_lef
read_lef $views/m2s_ingress.lef
read_lef $views/m2s_egress.lef
read_verilog $stage_dir/1_synth.v
link_design m2s_port
set block [ord::get_db_block]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Partitions
set ingress [$block findInst u_ingress]
set egresses {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "m2s_egress"} {
        lappend egresses $inst
    }
}
if {$ingress eq "NULL" || [llength $egresses] != 4} {
    error "expected u_ingress and four m2s_egress instances"
}

# Partition views against the outline
source $::env(REPOSITORY)/flow/m2s_port/outline.tcl
foreach inst [concat $ingress $egresses] {
    set master [$inst getMaster]
    set name [$master getName]
    set expected [list $egress_width $egress_height]
    if {$name eq "m2s_ingress"} {
        set expected [list $ingress_width $ingress_height]
    }
    set actual [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    foreach want $expected have $actual {
        if {abs($want - $have) > 0.001} {
            error "$name's view is $actual um, its outline $expected um"
        }
    }
}

# Die
# The rows start one row above the die's edge, since vias on a rail that straddles the edge are dropped and leave it
# unconnected.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
if {abs([ord::dbu_to_microns [$site getHeight]] - $row_height) > 0.0001} {
    error "row height [ord::dbu_to_microns [$site getHeight]] um, the outline assumes $row_height"
}
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $row_height $die_width $die_height" \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "die $die_width x $die_height um"

# Partitions at their rectangles, u_egress0 at the south
# The ingress, 1.6 um shorter than the egress stack, is aligned with the stack's top. Aligned with its foot, it left a
# strip of top rows 0.87 um tall above its halo, which the power grid could not join (PDN-0179).
set egress_x [expr {$port_strip + $ingress_width + $spine_width}]
set ingress_y [expr {$south_strip + max(0.0, $stack_height - $ingress_height)}]
place_macro -macro_name u_ingress -orientation R0 -location "$port_strip $ingress_y"
foreach inst $egresses {
    regexp {(\d+)$} [$inst getName] -> index
    set y [expr {$south_strip + $index * ($egress_height + $egress_channel)}]
    place_macro -macro_name [$inst getName] -orientation R0 -location "$egress_x $y"
}
foreach inst [concat $ingress $egresses] {
    $inst setPlacementStatus FIRM
}

# M7 reservation
set layer [[$block getTech] findLayer $reserved_layer]
set bands {}
for {set x $reserved_offset} {$x < $die_width} {set x [expr {$x + $reserved_period}]} {
    set right [expr {min($x + $reserved_width, $die_width)}]
    odb::dbObstruction_create $block $layer [dbu $x] 0 [dbu $right] [dbu $die_height]
    lappend bands [list [dbu $x] [dbu $right]]
}

# Reservation view for chip integration, the bands alone as DEF blockages
set channel [open $stage_dir/m2s_port_reservation.def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN m2s_port ;"
puts $channel "UNITS DISTANCE MICRONS [[$block getTech] getDbUnitsPerMicron] ;"
puts $channel "DIEAREA ( 0 0 ) ( [dbu $die_width] [dbu $die_height] ) ;"
puts $channel "BLOCKAGES [llength $bands] ;"
foreach band $bands {
    puts $channel "  - LAYER $reserved_layer RECT ( [lindex $band 0] 0 ) ( [lindex $band 1] [dbu $die_height] ) ;"
}
puts $channel "END BLOCKAGES\nEND DESIGN"
close $channel

# Pins
# Link and credit return on the west edge, each egress's port on the east edge opposite it, the register interface,
# clocks, resets and scan on the south edge.
set ingress_box [$ingress getBBox]
set_io_pin_constraint -pin_names [get_ports lnk_*] \
    -region left:[ord::dbu_to_microns [$ingress_box yMin]]-[ord::dbu_to_microns [$ingress_box yMax]]
set_io_pin_constraint -pin_names [get_ports crd_*] -region left:0-$south_strip
foreach inst $egresses {
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names [get_ports dn${index}_*] \
        -region right:[ord::dbu_to_microns [$box yMin]]-[ord::dbu_to_microns [$box yMax]]
}
set_io_pin_constraint -pin_names [get_ports {axi_* clk aclk rst_n aresetn scan_* test_mode}] -region bottom:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# Channels between egresses take no cells
# A blockage keeps the placer out, and the rows are cut there as well so that no tap is put in a channel.
proc cut_rows_across {block x_min y_min x_max y_max} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set origin_y [$box yMin]
        set orient [$row getOrient]
        set left_sites [expr {($x_min - [$box xMin]) / $site_width}]
        set right_x [expr {[$box xMin] + (($x_max - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
        set left_x [$box xMin]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $left_x $origin_y $orient HORIZONTAL $left_sites $site_width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
        }
    }
}

foreach lower [lrange $egresses 0 end-1] upper [lrange $egresses 1 end] {
    set x_min [[$lower getBBox] xMin]
    set y_min [[$lower getBBox] yMax]
    set x_max [[$upper getBBox] xMax]
    set y_max [[$upper getBBox] yMin]
    odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
    cut_rows_across $block $x_min $y_min $x_max $y_max
}

# Taps, with rows cut back around the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

write_db $stage_dir/2_1_floorplan.odb
