# Spare cells for later metal changes: gates with tied inputs and dont_touch, and flops with tied inputs, placed
# in a square by a region of the design after global placement, so that legalisation keeps them there

# Spare masters, taken in turn
set spare_mix {
    NAND2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
    AO21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie_fanout 8
set spare_square 6.0

proc add_spare_cells {region_pattern share} {
    global spare_mix spare_tie_fanout spare_square
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Centre of the region's cells
    set cells 0
    set sum_x 0
    set sum_y 0
    set region_cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
        incr cells
        if {[string match $region_pattern [string map {\\ ""} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr region_cells
        }
    }
    if {!$region_cells} {
        error "spares: no cell matches $region_pattern"
    }
    set count [expr {int(ceil($cells * $share))}]
    set columns [expr {int(ceil(sqrt($count)))}]
    set pitch [expr {[dbu $spare_square] / $columns}]
    set left [expr {$sum_x / $region_cells - [dbu $spare_square] / 2}]
    set bottom [expr {$sum_y / $region_cells - [dbu $spare_square] / 2}]

    # Cells, with a tie cell for every few inputs
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    set clock [[$block findBTerm clk] getNet]
    set ties 0
    set tie_loads $spare_tie_fanout
    for {set index 0} {$index < $count} {incr index} {
        set master [$db findMaster [lindex $spare_mix [expr {$index % [llength $spare_mix]}]]]
        set spare [odb::dbInst_create $block $master spare_$index]
        set x [expr {$left + ($index % $columns) * $pitch}]
        set y [expr {$bottom + ($index / $columns) * $pitch}]
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] eq "CLK"} {
                [$spare findITerm CLK] connect $clock
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {$tie_loads >= $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master spare_tie_$ties]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                # A net may not share its cell's name in the Verilog netlists
                set tie_net [odb::dbNet_create $block spare_tie_net_$ties]
                [$tie findITerm L] connect $tie_net
                incr ties
                set tie_loads 0
            }
            [$spare findITerm [$mterm getName]] connect $tie_net
            incr tie_loads
        }

        # A dont_touch flop stops the clock tree builder, so the flops stay free
        if {![string match SDF* [$master getName]]} {
            $spare setDoNotTouch 1
        }
    }
    puts "spares: $count spare cells and $ties tie cells by $region_pattern, for $cells placed cells"
}
