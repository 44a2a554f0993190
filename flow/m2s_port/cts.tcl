# Top level clock trees for clk and aclk, balanced against the partitions, then setup and hold repair at both corners
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
source $::env(REPOSITORY)/flow/m2s_port/settings.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)

load_top_stage $stage_dir $views 4_stitch {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Partition clock pins off the tree
# Left on it, the builder puts the partitions and the clock gates on one macro tree and delays that tree's branches
# by up to ten buffers, so that the top's registers came out 580 ps after the clock port. The partitions get a
# branch of their own instead, built once the top's tree stands.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
        [$inst findITerm clk] disconnect
    }
}

# Top trees, registers and clock gates
repair_clock_inverters
# Leaves are bounded to 20 sinks within 30 um, as in the partitions. With the builder's defaults one leaf of the
# register hub reached 55 clock pins, at 184 ps of clock slew.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 30 -clustering_unbalance_ratio 0.8 -repair_clock_nets

# Clock wires cut at 30 um
# The top's rows are strips around the partitions, so a leaf buffer lands in the spine however far its sinks lie. On
# T13 one leaf ran from the spine to the credit merge at the die's south-west corner, 140 um, at 322 ps of slew. Only
# the top's own tree is cut. With the partition branches cut as well, the egresses' registers came 60 to 120 ps later.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 30
detailed_placement -max_displacement $legal_displacement

# Partition branches
# Each partition's clock pin gets a branch of its own from a buffer beside the clock port, buffered along its length.
# A partition's registers are clocked after its pin by the insertion delay in its timing view, so each branch is
# tuned below to the top's registers.
# The branch ends in a buffer 1.5 um outside the partition's pin. Without it the last repeater stood up to 120 um
# away and the egress's pin saw 110 ps of slew at SS (T18), against the sharp edge of the egress's own sign-off.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set step [ord::microns_to_dbu 1.5]
foreach partition $partitions {
    set name [$partition getName]
    set branch_root [odb::dbInst_create $block $buffer_master clkbuf_$name]
    $branch_root setLocation [$port_box xMin] [$port_box yMin]
    $branch_root setPlacementStatus PLACED
    [$branch_root findITerm A] connect $clock_port_net
    set branch_net [odb::dbNet_create $block clk_$name]
    $branch_net setSigType CLOCK
    [$branch_root findITerm Y] connect $branch_net

    set pin [$partition findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$partition getBBox]
    switch [lindex [lsort -real -index 1 [list [list west [expr {$pin_x - [$box xMin]}]] \
        [list east [expr {[$box xMax] - $pin_x}]] [list south [expr {$pin_y - [$box yMin]}]] \
        [list north [expr {[$box yMax] - $pin_y}]]]] 0 0] {
        west { set pin_x [expr {[$box xMin] - $step}] }
        east { set pin_x [expr {[$box xMax] + $step}] }
        south { set pin_y [expr {[$box yMin] - $step}] }
        north { set pin_y [expr {[$box yMax] + $step}] }
    }
    set pin_buffer [odb::dbInst_create $block $buffer_master clkpin_$name]
    $pin_buffer setLocation $pin_x $pin_y
    $pin_buffer setPlacementStatus PLACED
    [$pin_buffer findITerm A] connect $branch_net
    set pin_net [odb::dbNet_create $block clkpin_${name}_net]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm Y] connect $pin_net
    $pin connect $pin_net
}
global_connect
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $legal_displacement
read_top_constraints 1

# Clock arrival, rising edge at the slow corner. Asking for the worst slack first brings the timing up to date.
proc arrival {pin} {
    worst_slack -max
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            return [expr {[$path arrival] * 1e12}]
        }
    }
    error "cts: no clock arrival at [get_full_name $pin]"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_arrival {clock} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
        lappend arrivals [arrival $pin]
    }
    return [mean $arrivals]
}

# A partition's registers count at their mean clock arrival after its pin, rising edge, from its slow view's session
proc view_insertion {master} {
    global views
    set channel [open $views/${master}_slow.insertion]
    set value [string trim [read $channel]]
    close $channel
    return $value
}

proc partition_arrival {} {
    global partitions
    set arrivals {}
    foreach partition $partitions {
        set master [[$partition getMaster] getName]
        lappend arrivals [expr {[arrival [get_pins [$partition getName]/clk]] + [view_insertion $master]}]
    }
    return [mean $arrivals]
}

# Delay buffers between a net and some of its loads, one more each call, placed beside the net's driver
# A net takes its buffer's name with a suffix. Under one name, the reader of the routed stages' SPEF took the net's
# nodes for the buffer's pins, and left 41 drivers of the branches partly unannotated (T26).
proc delay_loads {net loads name} {
    global buffer_master block
    set driver_box ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_box [[$iterm getInst] getBBox]
        }
    }
    if {$driver_box eq ""} {
        set driver_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master ${name}_$index]
    $buffer setLocation [$driver_box xMin] [$driver_box yMin]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_${index}_net]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach load $loads {
        $load disconnect
        $load connect $delayed
    }
    return $delayed
}

proc net_loads {net {skip ""}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ($skip eq "" || ![string match $skip [[$iterm getInst] getName]])} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Balance the partitions' registers against the top's clk registers, then aclk against clk
# The earlier side gets delay buffers at its root, one at a time, until it is within half a buffer of the other.
# The top's tree is delayed first if a partition comes late, then each partition's branch on its own.
set buffer_delay 24.0
proc partition_registers {partition} {
    set master [[$partition getMaster] getName]
    return [expr {[arrival [get_pins [$partition getName]/clk]] + [view_insertion $master]}]
}

proc report_balance {} {
    global partitions
    set line [format "cts: clk registers at %.1f ps, partition registers at" [register_arrival clk]]
    foreach partition $partitions {
        append line [format " %.1f" [partition_registers $partition]]
    }
    puts "$line ps"
}

report_balance
set top_net $clock_port_net
while {1} {
    set latest [tcl::mathfunc::max {*}[lmap partition $partitions {partition_registers $partition}]]
    if {$latest - [register_arrival clk] <= $buffer_delay / 2} break
    set top_net [delay_loads $top_net [net_loads $top_net clkbuf_u_*] clkdelay_clk]
    detailed_placement -max_displacement $legal_displacement
    estimate_parasitics -placement
    report_balance
}
foreach partition $partitions {
    set branch_root [[$block findInst clkbuf_[$partition getName]] findITerm A]
    while {[register_arrival clk] - [partition_registers $partition] > $buffer_delay / 2} {
        set delayed [delay_loads $clock_port_net [list $branch_root] clkdelay_[$partition getName]]
        foreach iterm [$delayed getITerms] {
            if {[$iterm isOutputSignal]} {
                set branch_root [[$iterm getInst] findITerm A]
            }
        }
        detailed_placement -max_displacement $legal_displacement
        estimate_parasitics -placement
    }
}
report_balance

set bus_net [[$block findBTerm aclk] getNet]
set bus_arrival [register_arrival aclk]
puts [format "cts: aclk registers at %.1f ps" $bus_arrival]
set top_arrival [register_arrival clk]
while {$top_arrival - $bus_arrival > $buffer_delay / 2} {
    set bus_net [delay_loads $bus_net [net_loads $bus_net] clkdelay_aclk]
    detailed_placement -max_displacement $legal_displacement
    estimate_parasitics -placement
    set bus_arrival [register_arrival aclk]
    puts [format "cts: aclk registers at %.1f ps" $bus_arrival]
}
global_connect

# Port budgets follow the tree
read_top_constraints 1

# SLVT back to LVT wherever the slack allows, since synthesis left over a third of the top's cells in SLVT and the
# specification allows 28%. The repairs after it fix the slews that its smaller cells leave.
estimate_parasitics -placement
repair_timing -recover_power 100 -setup_margin 10

# Setup, then hold with a margin
# Wires are cut at 100 um: a slew margin alone left the scan wires up the spine, over 200 um, on one buffer.
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $stage_dir/5_cts.odb
