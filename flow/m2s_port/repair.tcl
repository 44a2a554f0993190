# Repairs of the routed top on its extracted wires, then the changed nets routed again
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
source $::env(REPOSITORY)/flow/m2s_port/settings.tcl
source $::env(REPOSITORY)/flow/common/post_route.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)

load_top_stage $stage_dir $views 6_route {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.0

set before [cell_state]
remove_fillers
global_route -start_incremental
read_extracted_parasitics $stage_dir/6_route.spef
report_corner_slacks "routed"

# Clock arrival, rising edge at the slow corner
proc arrival {pin} {
    worst_slack -corner slow -max
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            return [expr {[$path arrival] * 1e12}]
        }
    }
    error "repair: no clock arrival at [get_full_name $pin]"
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Partition branches against the present views
# The tree stage delayed each partition's branch until the registers in its view were clocked with the top's, on
# placement estimates. Routed, the top's own tree came 20 to 25 ps earlier than estimated, and u_egress0 30 ps after
# the top's registers (T27). Each branch is therefore tuned again here on the extracted wires: an early one gets more
# delay buffers beside the port, and a late one loses delay buffers of the tree stage from its head, while it lies
# more than 12 ps (half a buffer) from the top's mean.
proc view_insertion {master} {
    global views
    set channel [open $views/${master}_slow.insertion]
    set value [string trim [read $channel]]
    close $channel
    return $value
}

proc partition_registers {partition} {
    return [expr {[arrival [get_pins [$partition getName]/clk]] + [view_insertion [[$partition getMaster] getName]]}]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set register_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_net [[$block findBTerm clk] getNet]
proc branch_head {name} {
    global block clock_net
    set head [[$block findInst clkbuf_$name] findITerm A]
    while {[$head getNet] ne $clock_net} {
        foreach iterm [[$head getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set head [[$iterm getInst] findITerm A]
            }
        }
    }
    return $head
}

set rerouted_nets {}
foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} continue
    set name [$partition getName]
    set top_arrival [mean_arrival $register_pins]
    puts [format "repair: %s registers at %.1f ps, the top's at %.1f ps" $name [partition_registers $partition] \
        $top_arrival]
    while {[partition_registers $partition] - $top_arrival > 12.0} {
        set head [[branch_head $name] getInst]
        if {![string match clkdelay_${name}_* [$head getName]]} break
        set removed [$head getName]
        set delayed [[$head findITerm Y] getNet]
        foreach iterm [$delayed getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $clock_net
            }
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $delayed
        lappend rerouted_nets [$clock_net getName]
        read_extracted_parasitics $stage_dir/6_route.spef
        puts [format "repair: %s branch without %s, its registers at %.1f ps" $name $removed \
            [partition_registers $partition]]
    }
    while {$top_arrival - [partition_registers $partition] > 12.0} {
        set head [branch_head $name]
        set index 0
        while {[$block findInst clkdelay_${name}_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $buffer_master clkdelay_${name}_$index]
        $buffer setLocation [$port_box xMin] [$port_box yMin]
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block clkdelay_${name}_${index}_net]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $delayed
        $head disconnect
        $head connect $delayed
        read_extracted_parasitics $stage_dir/6_route.spef
        puts [format "repair: %s branch delayed by clkdelay_%s_%d, its registers at %.1f ps" $name $name $index \
            [partition_registers $partition]]
    }
}

# Credit merge clock from the port
# The credit merge lies in the die's south-west corner, 30 um from the clock port, but the tree fed it from a leaf in
# the spine 175 um up, through nine repeaters back down the spine and across the ingress. Its crd_ registers were
# clocked at 605 ps against the top's mean of 455 (port skew 150 ps at SS, S15 and S20 on T15). Its clock gates and
# its free-running registers get a branch of their own from the port instead, delayed until its registers are
# clocked at the mean of the top's registers.
set merge_registers [get_pins -of_objects [all_registers -clock clk -edge_triggered] \
    -filter "full_name =~ u_credit_merge/crd_*/CLK"]
set target [mean_arrival $register_pins]
puts [format "repair: %d crd_ registers at %.1f ps, the top's registers at %.1f ps" [llength $merge_registers] \
    [mean_arrival $merge_registers] $target]

# A pin is behind a clock gate when the first cell above it that is not a buffer is a gate. The gated registers
# stay below their gate, whose own clock pin moves.
proc behind_gate {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

set sinks {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {![string match u_credit_merge/* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {[behind_gate [$pin getNet]]} continue
    lappend sinks $pin
    lassign [pin_xy $pin] x y
    incr sum_x $x
    incr sum_y $y
}
if {![llength $sinks]} {
    error "repair: no clock pin of the credit merge on the main tree"
}
set old_nets [lsort -unique [lmap pin $sinks {$pin getNet}]]
set branch_root [odb::dbInst_create $block $buffer_master clkbuf_credit_merge]
$branch_root setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
$branch_root setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clk_credit_merge]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net
foreach pin $sinks {
    $pin disconnect
    $pin connect $branch_net
}
set feed_net [odb::dbNet_create $block clk_credit_merge_feed]
$feed_net setSigType CLOCK
[$branch_root findITerm A] connect $feed_net
puts "repair: [llength $sinks] clock pins of the credit merge moved to clkbuf_credit_merge"

# Repeaters left without loads go with their nets
set removed 0
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads} continue
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        if {$input ne "NULL"} {
            lappend pending [$input getName]
        }
    }
    odb::dbNet_destroy $net
}
puts "repair: $removed clock buffers left without loads removed"

# Delay buffers beside the port, one at a time, until the crd_ registers are clocked within 10 ps of the mean
set driver_net $clock_net
set delays 0
while {1} {
    set buffer [odb::dbInst_create $block $buffer_master clkdelay_credit_merge_$delays]
    $buffer setLocation [$port_box xMin] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block clkdelay_credit_merge_${delays}_net]
    $driver_net setSigType CLOCK
    [$buffer findITerm Y] connect $driver_net
    incr delays
    [$branch_root findITerm A] disconnect
    [$branch_root findITerm A] connect $driver_net
    read_extracted_parasitics $stage_dir/6_route.spef
    set merge_arrival [mean_arrival $merge_registers]
    puts [format "repair: %d delay buffers, crd_ registers at %.1f ps" $delays $merge_arrival]
    if {$merge_arrival >= $target - 10.0 || $delays >= 20} break
}
odb::dbNet_destroy $feed_net

# The delay buffers spread evenly from the port to the branch's root
# Twenty buffers more beside the clock port took the static drop on VSS there to 2.07% against the top's 2% (S24).
lassign [$branch_root getLocation] root_x root_y
for {set index 0} {$index < $delays} {incr index} {
    set fraction [expr {double($index + 1) / ($delays + 1)}]
    [$block findInst clkdelay_credit_merge_$index] setLocation \
        [expr {int([$port_box xMin] + $fraction * ($root_x - [$port_box xMin]))}] \
        [expr {int([$port_box yMin] + $fraction * ($root_y - [$port_box yMin]))}]
}
read_extracted_parasitics $stage_dir/6_route.spef
puts [format "repair: delay buffers spread towards the credit merge, crd_ registers at %.1f ps" \
    [mean_arrival $merge_registers]]

# Budgets read again
# The SDC takes the register nearest the mean clock arrival as the port budgets' reference when it is read. Read on
# the placement estimates, it took another register than sign-off does, and four scan outputs and a scan input that
# passed here missed there by 11.9 and 1.1 ps (T19, S30). It is read again on the extracted wires and the retuned tree.
read_sdc $::env(REPOSITORY)/flow/m2s_port/m2s_port.sdc
set_propagated_clock [all_clocks]
report_corner_slacks "budgets read again"

# Clock leaves, slew, setup, hold
split_wide_leaves 50
read_extracted_parasitics $stage_dir/6_route.spef
repair_design -max_wire_length 100
# Setup by sizing, then by Vt swaps on what still fails. A swap keeps the cell's footprint and its wires, and a resized
# cell's nets are the only ones routed again. Restructured and rebuffered paths were slower once routed than their
# estimates (I13).
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
swap_failing_paths 10

# Repeaters on long output wires
# The scan outputs of the ingress and the northern egresses run 200 um and more down the spine to the south edge on
# three buffers, and stayed 30 ps short of their 500 ps budget after sizing and swaps (S24, S26). The partition pin
# drove 74 um of the top's wire, which took its output slew to 104 ps and its clock-to-output to 504 ps in the
# egress's view. A failing output's path gets a repeater 2 um from each partition pin that drives it, and each of its
# wires longer than 60 um is cut into pieces of at most 50 um. Repeaters stand along the wire's L, first along the
# driver's column, then along the load's row.
proc pin_point {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [pin_xy [sta::sta_to_db_pin $pin]] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc point_along {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    if {$distance <= $rise} {
        return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set run [expr {$distance - $rise}]
    return [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
}

# Outputs within 30 ps of their budget are taken as failing, since the changed nets are only estimated here. On T21,
# scan_out[38] read +6.7 ps at this point and -16.3 ps routed (S34). Times are in ps, the library's unit.
# Each search frees the paths of the one before, and a netlist change frees them all, so the paths' pins are taken as
# soon as each search returns.
set repeaters 0
set path_pins {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 30 -to [all_outputs]] {
    lappend path_pins [lreverse [[$path_end path] pins]]
}
set failing_outputs [llength $path_pins]
# The scan inputs into the partitions take the same repeaters whatever their slack here. Flat timing read them 48.7 ps
# short at u_egress3 (F9), through 230 ps of BUFx2 repeaters, where the top's timing on the egress's view passed them.
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -to [get_pins -quiet u_*/scan_in*]] {
    lappend path_pins [lreverse [[$path_end path] pins]]
}
set scan_inputs [expr {[llength $path_pins] - $failing_outputs}]
if {!$scan_inputs} {
    error "repair: no path into a partition's scan input"
}
foreach pins $path_pins {
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
        set driver [lindex $pins $index]
        set load [lindex $pins [expr {$index + 1}]]
        if {[$driver is_top_level_port] || ![$driver is_driver] || ![$load is_load]} continue
        set net [$driver net]
        if {$net eq "NULL" || [$load net] ne $net || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ||
            [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net]] != 1} continue
        set from [pin_point $driver]
        set to [pin_point $load]
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set cuts {}
        if {[[[sta::sta_to_db_inst [$driver instance]] getMaster] getType] eq "BLOCK" && $length > 40.0} {
            lappend cuts 2.0
        }
        if {$length > 60.0} {
            set pieces [expr {int(ceil($length / 50.0))}]
            for {set piece 1} {$piece < $pieces} {incr piece} {
                lappend cuts [expr {$length * $piece / $pieces}]
            }
        }
        if {![llength $cuts]} continue
        set net_name [get_full_name $net]
        set target [get_full_name $load]
        foreach cut [lsort -real -decreasing $cuts] {
            # The buffer and net names get a number appended
            set inserted [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $target] \
                -location [point_along $from $to $cut] -buffer_name output_repeater -net_name output_repeater]
            set target [get_full_name $inserted]/A
            incr repeaters
        }
        puts [format "repair: %.0f um from %s to %s, repeaters at %s um" $length [get_full_name $driver] \
            [get_full_name $load] [join [lmap cut [lsort -real $cuts] {format %.0f $cut}] {, }]]
    }
}
puts "repair: $repeaters repeaters on $failing_outputs failing outputs and $scan_inputs scan inputs"
# The buffers that were on these paths before the repeaters, but for hold buffers, take the repeaters' cell. On T22,
# u_egress3's scan_in[35] still passed through an input buffer and two wire buffers of BUFx2 in LVT, 37 to 49 ps each
# at 42 to 45 ps of slew, and flat timing read it 22.75 ps short at SS (F10), where the top's timing on the egress's
# view passed it. The view is written without derates, and the egress's own part of the path is 153 ps from its pin.
# Clock buffers keep their cell. A path's pins begin at the clock port, and on T26 the branches to u_egress2 and
# u_egress3, which launch failing scan outputs, went to this cell after their tuning above and came 44 ps early: flat
# timing put those egresses' registers 38 and 42 ps before the top's.
set resized 0
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach pins $path_pins {
    foreach pin $pins {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        set master [$db_inst getMaster]
        if {[$master getType] eq "BLOCK" || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_} [$master getName]] ||
            $master eq $repeater_master || [string match hold* [$db_inst getName]]} continue
        set output_net [[$db_inst findITerm Y] getNet]
        if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} continue
        $db_inst swapMaster $repeater_master
        incr resized
    }
}
puts "repair: $resized buffers on the repeated paths resized to BUFx12f_ASAP7_75t_SL"
report_corner_slacks "repeaters placed, estimated"

# The views' setup and hold values carry the derates (view_checks.tcl). What is left between them and flat timing is
# the slew at the partitions' pins, which the views take as an ideal edge: about 2 ps at the ingress's clock pin at FF.
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
legalize_changed $before -max_displacement $legal_displacement
global_connect
report_corner_slacks "repaired, with the changed nets estimated"

# Ten rounds of detailed routing route the changed nets. The route stage's markers at door 0 outlast them: on T15
# they fell from 106 to 77 in eight rounds of about three minutes each.
set markers [route_changed $before $stage_dir/6_repair.drc.rpt 10 [lsort -unique $rerouted_nets]]

# Fill under the stacks too
# The blockages under the rail-to-M7 stacks kept cells off them, and fill as well: 2,391 n-wells between them reached
# no tap at sign-off (S20). Fill has no pins, so it may stand there.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_routed_stage $stage_dir/6_repair
read_extracted_parasitics $stage_dir/6_repair.spef
report_corner_slacks "routed again"
puts [format "repair: crd_ registers at %.1f ps, the top's registers at %.1f ps" [mean_arrival $merge_registers] \
    [mean_arrival $register_pins]]
if {$markers} {
    puts "repair: $markers detailed-route violations"
}
