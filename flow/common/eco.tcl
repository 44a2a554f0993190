# Late change on the routed partition: the edits of flow/eco/cone_diff.py applied to the signed-off database
# New cells take spare cells of their function where one is left, else they are placed by the cells that they connect
# to. Only new and moved cells are legalized, and only nets whose pins changed are routed again.
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/post_route.tcl

set start_time [clock seconds]
load_stage 0_start {slow fast} 1
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
if {[file exists $level_flow/routing.tcl]} {
    source $level_flow/routing.tcl
}

proc read_extracted {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc slacks {} {
    return [list [worst_slack -corner slow -max] [worst_slack -corner fast -max] [worst_slack -corner slow -min] \
        [worst_slack -corner fast -min]]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GCLK}} {
            return 1
        }
    }
    return 0
}

proc function_of {master} {
    regsub {_ASAP7_75t_\w+$} $master {} base
    regsub {x\d+(p\d+)?f?$} $base {} base
    return $base
}

# Slack of the signed-off paths on placement estimates, which the repairs below work with
estimate_parasitics -placement
set estimated_setup [expr {min([worst_slack -corner slow -max], [worst_slack -corner fast -max])}]
set estimated_hold [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]

read_extracted $level_dir/0_start.spef
lassign [slacks] setup_slow setup_fast hold_slow hold_fast
puts [format "eco: before, setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF)" \
    $setup_slow $setup_fast $hold_slow $hold_fast]

# Cells and connections as signed off
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Nets whose pins change, by name, since removed nets go with their objects
set touched_nets {}
proc touch {net} {
    global touched_nets
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] 1
    }
}

# Incremental routing follows every change from here
remove_fillers
global_route -start_incremental

# Edits
set edits {}
set channel [open $level_dir/eco_edits.tcl r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lappend edits $line
}
close $channel

# Spares left, by function
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+$} [$inst getName]]} {
        dict lappend spares [function_of [[$inst getMaster] getName]] $inst
    }
}

# New cells, a spare where one of the function is left
# A spare keeps its place and name, but a register takes the name of the RTL's, which equivalence matches on.
set new_cells {}
set spares_used {}
set spare_insts {}
foreach edit $edits {
    if {[lindex $edit 0] ne "add"} continue
    lassign $edit - name master_name
    set function [function_of $master_name]
    # A plain flop becomes its scan twin, as in the scan stage
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
        set master_name SDF${edge}x${size}_ASAP7_75t_$flavour
        set function SDF$edge
    }
    set inst NULL
    if {[dict exists $spares $function] && [llength [dict get $spares $function]]} {
        set pool [dict get $spares $function]
        set inst [lindex $pool 0]
        dict set spares $function [lrange $pool 1 end]
        $inst setDoNotTouch 0
        # A spare flop keeps its clock, scan enable and scan input, so it stays where stitching put it in its chain.
        # Freeing its scan input would cut that chain and leave the flops after it fed from wherever the flop went.
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
                $iterm disconnect
            }
        }
        lappend spares_used [$inst getName]
        lappend spare_insts $inst
        if {[string match SDF* $master_name]} {
            $inst rename [db_name $name]
        }
    } else {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name for $name"
        }
        set inst [odb::dbInst_create $block $master [db_name $name]]
    }
    dict set new_cells $name $inst
}
puts "eco: [dict size $new_cells] new cells, [llength $spares_used] of them on spare cells"

# Output nets of new cells
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc cell_of {name} {
    global new_cells
    if {[dict exists $new_cells $name]} {
        return [dict get $new_cells $name]
    }
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "eco: $name is not in the database"
    }
    return $inst
}

# Old values of split nets, by their driver
set split_nets {}

proc source_net {source} {
    global split_nets
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        cell - new {
            set inst [cell_of $name]
            return [output_net $inst $pin]
        }
        split {
            return [dict get $split_nets "$name/$pin"]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            return [$bterm getNet]
        }
        default {
            error "eco: source $source is not handled"
        }
    }
}

# Splits and moved loads act on the connections as signed off, ahead of new connections
foreach edit $edits {
    switch [lindex $edit 0] {
        split {
            lassign $edit - driver pin gate gate_pin
            set driver_term [[cell_of $driver] findITerm $pin]
            set net [$driver_term getNet]
            touch $net
            $driver_term disconnect
            set old_net [odb::dbNet_create $block "[$net getName]_before_eco"]
            $driver_term connect $old_net
            dict set split_nets "$driver/$pin" $old_net
            [[cell_of $gate] findITerm $gate_pin] connect $net
        }
        move_loads {
            lassign $edit - driver pin source
            set net [[[cell_of $driver] findITerm $pin] getNet]
            set target [source_net $source]
            touch $net
            touch $target
            set moved 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $target
                incr moved
            }
            foreach bterm [$net getBTerms] {
                error "eco: moving a port's net ([$bterm getName]) is not handled"
            }
            puts "eco: $moved loads of [$net getName] moved to [$target getName]"
        }
    }
}

# New connections
set clocked {}
foreach edit $edits {
    switch [lindex $edit 0] {
        connect {
            lassign $edit - name pin source
            set iterm [[cell_of $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $name has no pin $pin"
            }
            set net [source_net $source]
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
            touch $net
        }
        clock {
            lappend clocked [lindex $edit 1]
        }
    }
}

# Places of new cells: the mean of the cells that they connect to, over a few rounds for cells between new cells
set placed_new {}
dict for {name inst} $new_cells {
    if {[lsearch -exact $spare_insts $inst] < 0} {
        lappend placed_new $inst
    }
}
foreach inst $placed_new {
    $inst setPlacementStatus UNPLACED
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $placed_new {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $placed_new {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
}

# Clocks, scan enable and scan chain of new flops
# A spare flop is already on a leaf of the tree and on its chain. A new flop that found no spare takes the leaf of the
# nearest flop, and such flops join the chain of the nearest flop whose scan input comes straight from another flop,
# ahead of it.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_cells [string map {\\ ""} [$inst getName]]]
        && ![regexp {^spare_\d+$} [$inst getName]]} {
        lappend scan_flops $inst
    }
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc nearest {inst candidates} {
    set best NULL
    set best_distance 0
    foreach candidate $candidates {
        set d [distance $inst $candidate]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

set chain_flops {}
foreach name $clocked {
    set flop [dict get $new_cells $name]
    if {[lsearch -exact $spare_insts $flop] < 0} {
        lappend chain_flops $flop
    }
}
puts "eco: [expr {[llength $clocked] - [llength $chain_flops]}] new flops on spare flops keep their chains"

if {[llength $chain_flops]} {
    # Neighbour in a chain
    lassign [[lindex $chain_flops 0] getLocation] x y
    set link NULL
    set link_distance 0
    foreach flop $scan_flops {
        set si_net [[$flop findITerm SI] getNet]
        if {$si_net eq "NULL"} continue
        set from_flop 0
        foreach iterm [$si_net getITerms] {
            if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set from_flop 1
            }
        }
        if {!$from_flop} continue
        set d [distance $flop [lindex $chain_flops 0]]
        if {$link eq "NULL" || $d < $link_distance} {
            set link $flop
            set link_distance $d
        }
    }
    if {$link eq "NULL"} {
        error "eco: no chain link for the new flops"
    }
    set scan_enable [[$link findITerm SE] getNet]
    set chain_in [[$link findITerm SI] getNet]
    touch $chain_in
    [$link findITerm SI] disconnect
    foreach flop $chain_flops {
        set clock_term [$flop findITerm CLK]
        if {[$clock_term getNet] eq "NULL"} {
            $clock_term connect [[[nearest $flop $scan_flops] findITerm CLK] getNet]
            touch [$clock_term getNet]
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $chain_in
        touch $scan_enable
        set chain_in [output_net $flop QN]
    }
    [$link findITerm SI] connect $chain_in
    puts "eco: [llength $chain_flops] new flops join the chain ahead of [$link getName]"
}

# Dead cells
# Cells whose outputs no longer reach a load, from the nets that lost one, through buffers and gates alike
set removed 0
set pending [dict keys $touched_nets]
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|fake|TAPCELL|FILLER)} $master] || [regexp {^spare_} [$inst getName]]} continue
        set other_loads 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] ne $net_name} {
                incr other_loads
            }
        }
        if {$other_loads} continue
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && ![$input_net isSpecial]} {
                lappend pending [$input_net getName]
                touch $input_net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: $removed cells removed as dead"

# Legalization of new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $placed_new $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
connect_supplies

# Repairs on the changed paths
# Placement estimates stand in for the stale parasitics of changed nets. The margins stay below the slack that the
# signed-off paths keep on those estimates, so that the repairs leave them alone. Estimates read hold about 5 ps
# better than the extracted wires of the reshaped egress, hence up to 7 ps of hold margin.
estimate_parasitics -placement
set setup_margin [expr {max(0.0, min(5.0, $estimated_setup - 1.0))}]
set hold_margin [expr {max(0.0, min(7.0, $estimated_hold - 1.0))}]
puts [format "eco: margins %.1f ps setup, %.1f ps hold (signed-off paths on estimates: %.1f ps, %.1f ps)" \
    $setup_margin $hold_margin $estimated_setup $estimated_hold]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold -hold_margin $hold_margin -max_buffer_percent 5
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {!$moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized and moved cells
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
# Nets of the cells beside new and moved ones too: on a routed database the router stopped on pins of such neighbours
# that it found no access to (DRT-1231). Clock nets keep their wires: a leaf routed again on the reshaped egress
# reached 60.6 ps of clock slew at TT, against the limit of 60.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed_cells $inst
    }
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set neighbours 0
foreach inst $changed_cells {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high || [$other_box yMax] < $y_low ||
            [$other_box yMin] > $y_high} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_clock_net $net]} {
                touch $net
            }
        }
        incr neighbours
    }
}
puts "eco: $neighbours cells beside [llength $changed_cells] changed ones"

set rewired 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rewired
}
puts "eco: $added cells added, $resized resized, $rewired nets routed again"
global_route -end_incremental -congestion_report_file $level_dir/7_route.congestion.rpt

# Detailed route
# Reports take the route stage's names, which the report script reads
# The router can stop on a pin it finds no access to (DRT-1231), on a net that the change did not touch. That net's
# wires are removed too and the route runs again, a few times at most.
set route_log $level_dir/logs/7_route.detailed.log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route -output_drc $level_dir/7_route.drc.rpt \
            -drc_report_iter_step 10 -verbose 1]} message]} {
        break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} [exec cat $route_log] -> \
            pin_inst pin_name]} {
        error $message
    }
    set blocked [[[$block findInst $pin_inst] findITerm $pin_name] getNet]
    puts "eco: no access to $pin_inst/$pin_name, net [$blocked getName] routed again"
    if {[$blocked getWire] ne "NULL"} {
        odb::dbWire_destroy [$blocked getWire]
    }
}
set violations 0
if {[file exists $level_dir/7_route.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $level_dir/7_route.drc.rpt]]
}
puts "eco: $violations violations after detailed route"
set antenna_nets [check_antennas -report_file $level_dir/7_route.antenna.rpt]
if {$antenna_nets} {
    error "eco: $antenna_nets nets break the antenna rules"
}

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Final database, netlists and parasitics
source $repository/flow/common/def_vias.tcl
write_routed_stage $level_dir/8_final {
    prefix_def_vias $level_dir/8_final.def $level
    write_verilog $level_dir/8_final.v
    write_verilog -include_pwr_gnd $level_dir/8_final_power.v
}
read_extracted $level_dir/8_final.spef
lassign [slacks] setup_slow setup_fast hold_slow hold_fast
puts [format "eco: after, setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF)" \
    $setup_slow $setup_fast $hold_slow $hold_fast]
puts "eco: [expr {[clock seconds] - $start_time}] s"
if {$violations} {
    error "eco: $violations detailed-route violations"
}
if {min($setup_slow, $setup_fast, $hold_slow, $hold_fast) < 0} {
    error "eco: negative slack with the extracted parasitics"
}
