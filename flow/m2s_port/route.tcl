# Top level routing: global route with repair, detailed route clear of the M7 reservation, fill, then parasitics
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
source $::env(REPOSITORY)/flow/m2s_port/settings.tcl
source $::env(REPOSITORY)/flow/common/post_route.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)

load_top_stage $stage_dir $views 5_cts {slow fast} 1
set block [ord::get_db_block]
# The tree was built and repaired with its wires estimated on M5. Routed on M2 to M7, 3,100 of its 5,070 um went onto
# M2 and M3, so clock nets keep to M4 and above.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The spine's vertical tracks are what binds at the top: its lanes, register bus and read data need about 550 of
# them where the partitions block M2 to M6 on both sides. On a 10 um spine a derating of 0.25 left 44,743 of overflow
# after two rounds, and 0.0 left 5,449. A 12 um spine at 0.0 had none. The top's rows are a fifth full, so few
# tracks go to pin access.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.0

# M7 reservation
# The floorplan put an obstruction on M7 over each band, which both routers treat as a blockage for every net, so no
# wire and no via enclosure on M7 lands in a band. The bands are taken from the database here and checked after
# detailed routing.
set reserved [[$block getTech] findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "route: [llength $bands] reserved bands on $reserved_layer"
if {![llength $bands]} {
    error "route: the database holds no reservation on $reserved_layer"
}

# M5 and M7 beside the partitions' side edges
# A via from the first track outside a partition to M6 overhangs the partition's M6 obstruction by 11 nm: from M5 at
# 12 nm beyond the edge, or from M7 at 16 nm (VIA67's M6 enclosure reaches 27 nm from its centre). The router kept
# such shorts at the ingress's east edge through every round, so both tracks are blocked. M6 itself stays open,
# because lane pins on M6 end at the edge: the same strip on M6 gave 16,842 markers in the first round.
set edge_keepout 0.1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M5 M7} {
        foreach x [list [expr {[$box xMin] - [ord::microns_to_dbu $edge_keepout]}] [$box xMax]] {
            odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x [$box yMin] \
                [expr {$x + [ord::microns_to_dbu $edge_keepout]}] [$box yMax]
        }
    }
}

# Global route
# The router writes a congestion report only where overflow remains, so reports of an earlier run go first.
file delete $stage_dir/6_route.congestion.rpt $stage_dir/6_route.congestion_repair.rpt $stage_dir/6_route.drc.rpt
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $stage_dir/6_route.congestion.rpt \
    -verbose

# Repair with global-route parasitics
# SLVT goes back to LVT wherever the slack allows before the other repairs, which fix the slews that its smaller
# cells leave and take SLVT again only where a path needs it.
estimate_parasitics -global_routing
repair_timing -recover_power 100 -setup_margin 10
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/6_route.congestion_repair.rpt
check_placement -verbose

# Detailed route
# Rounds are capped at 20. In the earlier top routes the markers stopped falling by then, while single rounds grew to
# 25 minutes. ROUTE_ROUNDS sets a lower cap for a first look at the database.
set rounds 20
if {[info exists ::env(ROUTE_ROUNDS)]} {
    set rounds $::env(ROUTE_ROUNDS)
}
detailed_route -output_drc $stage_dir/6_route.drc.rpt -drc_report_iter_step 10 -droute_end_iter $rounds -verbose 1

proc route_markers {report} {
    if {![file exists $report]} {
        return {}
    }
    return [regexp -all -inline -line {^\s*srcs:.*$} [exec cat $report]]
}

# Last markers
# A few markers can outlast every round in one spot, such as a short to a partition's edge that one net's route kept
# from the 6th round to the 17th. The signal nets in them lose their wires and are routed again on their guides, with
# everything else in place, up to three times. With many markers in one place this makes matters worse, as at door 0
# of T13 (31 markers back to 272) and T14 (150 back to 387), so it is kept for 20 markers or fewer.
set markers [route_markers $stage_dir/6_route.drc.rpt]
for {set repair 1} {[llength $markers] && [llength $markers] <= 20 && $repair <= 3} {incr repair} {
    set rerouted {}
    foreach line $markers {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $rerouted} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend rerouted [$net getName]
        }
    }
    if {![llength $rerouted]} break
    puts "route: repair $repair, [llength $markers] markers, nets routed again: [join $rerouted {, }]"
    detailed_route -output_drc $stage_dir/6_route.drc.rpt -droute_end_iter $rounds -verbose 1
    set markers [route_markers $stage_dir/6_route.drc.rpt]
}
set violations [llength $markers]
puts "route: $violations violations after detailed route"

# Wires and vias on M7 inside a band, of any net, supplies included
proc shape_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

set intruders 0
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getTopLayer] ne $reserved && [$via getBottomLayer] ne $reserved} continue
            } elseif {[$box getTechLayer] ne $reserved} {
                continue
            }
            lappend boxes [list $reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                lappend boxes {*}[shape_boxes [$path_shape cget -shape]]
            }
        }
    }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne $reserved} continue
        foreach band $bands {
            lassign $band bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                incr intruders
                if {$intruders <= 10} {
                    puts "route: [$net getName] has a $reserved_layer shape in the band from [ord::dbu_to_microns $bx0] um"
                }
            }
        }
    }
}
if {$intruders} {
    error "route: $intruders shapes on $reserved_layer lie in the reserved bands"
}
puts "route: no shape on $reserved_layer in the reserved bands"

# The kit's technology LEF has no antenna rules, so the check is expected to find nothing
set antenna_nets [check_antennas -report_file $stage_dir/6_route.antenna.rpt]
if {$antenna_nets} {
    error "route: $antenna_nets nets break the antenna rules"
}

# Fill and supplies
# The top has SLVT cells, whose implant needs SLVT fill beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_routed_stage $stage_dir/6_route
