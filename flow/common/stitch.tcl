# Scan stitching: chains of scan flops by location, from each scan_in port to its scan_out port
source $::env(REPOSITORY)/flow/common/setup.tcl
source $repository/flow/common/placement_grid.tcl

load_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]

# Chains are cut from one walk over the flops, taken by clock net (the clock gates' outputs and the free clock) so
# that neighbours in a chain share a branch of the tree and need no hold buffer between them. The nets are taken by
# the location of their flops' centre, and each net's flops in a serpentine over horizontal stripes of the core, left
# to right in one stripe and right to left in the next.
set stripe_height 5.4
set longest_chain 800

proc serpentine_key {x y} {
    global stripe_height
    set stripe [expr {int($y / $stripe_height)}]
    return [list $stripe [expr {$stripe % 2 ? -$x : $x}]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {!$chains} {
    error "stitch: $level has no scan_in port"
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Scan flops
# Spare flops join the chains too, with their scan enable taken from the port, so that a flop used by a later
# change is already scanned.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "stitch: [$inst getName] ($master) is not a scan flop"
    }
    if {![string match SDF* $master]} continue
    if {![string match SDFH* $master]} {
        error "stitch: [$inst getName] ($master) is not clocked on the rising edge"
    }
    if {[tie_driven [[$inst findITerm SE] getNet]]} {
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $scan_enable
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend clock_groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[serpentine_key $x $y] $x $y]
}
set groups {}
dict for {clock members} $clock_groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 4}]] / [llength $members]}]
    set members [lsort -integer -index 1 [lsort -real -index 2 $members]]
    lappend groups [list $members {*}[serpentine_key $x $y]]
}
set flops {}
foreach group [lsort -integer -index 1 [lsort -real -index 2 $groups]] {
    lappend flops {*}[lindex $group 0]
}
set count [llength $flops]
if {$count > $chains * $longest_chain} {
    error "stitch: $count flops do not fit in $chains chains of $longest_chain"
}

# Output of the chain's last element, with a net made where the flop drives nothing
proc output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ ""} [$inst getName]]_scan_out"]
        $output connect $net
    }
    return [$output getNet]
}

# Stitch
# SDFH has only QN, so every flop inverts. A bit shifted through a chain of odd length comes out inverted.
set report [open $level_dir/5_stitch.chains.rpt w]
puts $report [format "%-13s %6s %-9s %s" chain flops inverted "first flop, last flop"]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($count - $start) / ($chains - $chain)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach member $members {
        set inst [lindex $member 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low, through a buffer or not. The buffer, or a new one in the tie's place, moves beside the
    # last flop and keeps the port's wire off the flop's functional net.
    set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [lindex [lmap iterm [$scan_out_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
        [$driver findITerm L] disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $scan_out_net
    } elseif {[string match BUF* $driver_master] && [tie_driven [[$driver findITerm A] getNet]]} {
        set buffer $driver
        [$buffer findITerm A] disconnect
    } else {
        error "stitch: scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not by a tie"
    }
    set last [lindex $members end 0]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net

    set first [string map {\\ ""} [[lindex $members 0 0] getName]]
    set last [string map {\\ ""} [$last getName]]
    puts $report [format "%-13s %6d %-9s %s, %s" "scan_in\[$chain\]" $length [expr {$length % 2 ? "yes" : "no"}] $first $last]
}
close $report

# Ties left without a load
foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Level repairs
if {[file exists $level_flow/stitching.tcl]} {
    source $level_flow/stitching.tcl
}
# Scan port buffers
# Sign-off wants a buffer between each switching port and any logic, and a scan flop's SI is logic. The placement
# stage buffers only the inputs that reach logic by then, before the chains connect the scan inputs. Each scan output
# gets a buffer at its pin too, so that the top sees a small pin load and not a wire from the chain's last flop,
# which can lie 200 um inside the partition.
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach {port name} [list scan_in scan_in_buffer scan_out scan_out_buffer] {
        set bterm [$block findBTerm "$port\[$chain\]"]
        set box [$bterm getBBox]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$bterm getNet] getName] -buffer_name ${name}_$chain \
            -net_name ${name}_net_$chain -location [list [microns [$box xCenter]] [microns [$box yCenter]]]
    }
}
puts "stitch: $chains scan inputs and outputs buffered"

puts [exec cat $level_dir/5_stitch.chains.rpt]
puts "stitch: $count flops in $chains chains"

# Legalise and buffer the long scan wires
connect_supplies
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement
check_placement -verbose

save_stage 5_stitch
