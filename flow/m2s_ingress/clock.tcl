# Ingress clock tree settings

# No wider clock wires
# The builder gives each gated group's root net double width and spacing. In the reshaped ingress, with its repair
# and hold buffers, global routing kept overflow beside the link FIFO, unpacker and lane registers, and spent 25
# minutes a round taking that rule off one root net at a time (I6, I7).
lappend clock_tree_options -apply_ndr none

# Clock wires left whole
# Cut at 30 um, the ingress's trunks, up to 268 um long, took 360 buffers, its clock latency rose from about 400 to
# 550 ps, and setup at the tree stage went from +10.7 to -61.8 ps on the register read path (I8). Its leaves are
# bounded by the clustering instead.
set clock_wire_length 0

# Gated groups without trees of their own
# With a tree built below each of the 579 gates, the ingress's clock took 1,704 buffers and 507 dummy loads more, and
# its routed utilization stood at 53.8% against 52% (I12). A gate copy has at most 20 flops
# within 30 um, which an ICGx5 drives directly, so the tree is built for the clock port's net alone and its leaves
# reach the gates like registers.
lappend clock_tree_options -clk_nets clk
set gate_master ICGx5_ASAP7_75t_L

# Clock gates copied beside their registers
# One gate of the link FIFO clocks an entry of 531 flops spread along the west edge, and the lane, data buffer and
# window gates are spread alike. The builder hangs each gate on a leaf of the main tree like a register and builds the
# gated group a tree of its own below it, so the routed gated registers came 100 to 200 ps after the free-running ones
# (I11: gate clock pins at 389 to 534 ps, free-running registers at about 500 to 547 ps, link FIFO entries at 545 to
# 723 ps). The worst setup path ran across that skew, from a window register into the request decoder, and hold repair
# paid for the other side. Each gate's registers are split by location into groups of at most 20 within 30 um, the
# builder's leaf bounds, and each group gets a copy of the gate at its centre, on the same enable.
proc split_group {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 20 && max($width, $height) <= [ord::microns_to_dbu 30]} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc before_clock_tree {} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        set groups [split_group $sinks]
        if {[llength $groups] < 2} continue
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
            set net [odb::dbNet_create $block [$gated_net getName]_copy_$index]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach sink [lindex $groups 0] {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
        puts "cts: [$gate getName] in [llength $groups] groups"
    }
    puts "cts: $copies copies of [llength $gates] clock gates"
    set master [[ord::get_db] findMaster $::gate_master]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $master
        }
    }
    global_connect
    detailed_placement
}

# Wide leaves split once the tree is built
# The builder bounds its clusters to 30 um, yet it spread the drop address registers' leaf over 85 um (I14), and the
# leaf's far pins saw 125.7 ps of clock slew at TT against 60. Once the tree is built, each leaf whose sinks span more
# than 50 um (width plus height) is cut into groups, each on a copy of the leaf buffer fed from the buffer's input.
# The same split after routing removed the miss on I12 (I13c). The stage's detailed placement then legalizes the copies.
source $repository/flow/common/post_route.tcl
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    build_clock_tree {*}$args
    split_wide_leaves 50
    buffer_clock_port
    # The register read path runs from csr_addr, whose input budget counts from the registers' mean clock arrival,
    # into the read data registers, which hung on branches 93 ps ahead of that mean on I16 and lost as much setup
    # (-14.5 ps at SS on I17, S31). Their output budget counts from the same mean, so a later clock takes nothing from
    # the csr_rdata outputs that their budget gave them. The route stage measures them again on extracted wires.
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    delay_register_clock u_registers/csr_rdata 50 1
}

# Buffer at the clk port
# The root buffer stands at the centre of the tree's first level, about 140 um from the port at the foot, and the
# port's driver alone left 340 ps of slew at its input at SS (S31 on I17, limit 320). A BUFx12 beside the port drives
# that wire instead. It adds the same delay to every register.
proc buffer_clock_port {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set box [$port getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_port_buffer]
    set net [odb::dbNet_create $block clock_port_net]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 2]}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$buffer getName] drives [llength [$net getITerms]] pins from the clk port"
}

