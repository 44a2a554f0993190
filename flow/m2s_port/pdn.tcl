# Top level power grid, from the bumps' M8 and M9 mesh down to the partitions and the top's own rows
source $::env(REPOSITORY)/flow/m2s_port/settings.tcl
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps, a pair in each reserved period
# The offset places a strap's centre line.
set m7_spacing [expr {$m7_vss_centre - $m7_vdd_centre - $m7_strap_width}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $reserved_period \
    -offset $m7_vdd_centre -starts_with POWER

# Extra M7 straps where a column of the top's rows has no strap of a net above it
# The columns are the port strips and the spine. A strap goes at the first place in the column that keeps 0.3 um
# from the bands and from the other straps.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set ingress_box [[$block findInst u_ingress] getBBox]
set egress_box [[$block findInst u_egress0] getBBox]
set columns [list \
    [list 0.0 [expr {[ord::dbu_to_microns [$ingress_box xMin]] - $partition_halo}]] \
    [list [expr {[ord::dbu_to_microns [$ingress_box xMax]] + $partition_halo}] \
        [expr {[ord::dbu_to_microns [$egress_box xMin]] - $partition_halo}]] \
    [list [expr {[ord::dbu_to_microns [$egress_box xMax]] + $partition_halo}] $die_width]]
set half [expr {$m7_strap_width / 2}]
set clearance 0.3
set taken {}
for {set start 0.0} {$start < $die_width} {set start [expr {$start + $reserved_period}]} {
    lappend taken [list [expr {$start + $reserved_offset - $clearance}] \
        [expr {$start + $reserved_offset + $reserved_width + $clearance}]]
    foreach net {VDD VSS} centre [list $m7_vdd_centre $m7_vss_centre] {
        set x [expr {$start + $centre}]
        dict lappend straps $net $x
        lappend taken [list [expr {$x - $half - $clearance}] [expr {$x + $half + $clearance}]]
    }
}
foreach column $columns {
    lassign $column left right
    foreach net {VDD VSS} {
        set covered 0
        foreach x [dict get $straps $net] {
            if {$x - $half >= $left && $x + $half <= $right} {
                set covered 1
            }
        }
        if {$covered} continue
        set placed 0
        for {set x [expr {$left + $half}]} {$x + $half <= $right} {set x [expr {$x + 0.01}]} {
            set free 1
            foreach span $taken {
                if {$x + $half > [lindex $span 0] && $x - $half < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "no room for a $net strap on M7 over the rows from $left to $right um"
        }
        set x [expr {round($x * 1000) / 1000.0}]
        add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -nets $net -offset $x -pitch $die_width \
            -number_of_straps 1
        dict lappend straps $net $x
        lappend taken [list [expr {$x - $half - $clearance}] [expr {$x + $half + $clearance}]]
        puts "extra $net strap on M7 at x = $x um"
    }
}

# Mesh
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_strap_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_strap_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 2}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_strap_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 2}] -starts_with POWER

# Vias
add_pdn_connect -grid top -layers {M1 M2}
# Two cuts a row keep each stack 0.1 um wide. Across the whole 0.544 um strap, the stacks' M3 pads every 0.27 um
# left the spine's station flops under the straps with no clean pin access (spacing markers that stayed through
# 27 rounds of detailed routing).
add_pdn_connect -grid top -layers {M2 M7} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Only vias from the top's M7 straps down to each partition's M6 supply pins. The default arrays put V6 cuts 34 nm
# apart, where the deck wants 45.
define_pdn_grid -macro -name partitions -cells {m2s_ingress m2s_egress} -voltage_domains CORE \
    -halo "$partition_halo $partition_halo $partition_halo $partition_halo"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
write_db $stage_dir/2_2_pdn.odb
