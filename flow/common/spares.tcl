# Spare cells for later metal changes: gates with tied inputs and dont_touch, and free flops, placed by a region of
# the design after global placement so that legalisation keeps them there

# One group of spares: masters in the mix below, repeated until the group holds the share of the placed cells
set spare_mix {
    NAND2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
    AO21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie_fanout 8

proc add_spare_cells {region_pattern share} {
    global spare_mix spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Centre of the region's cells after global placement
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
    set centre_x [expr {$sum_x / $region_cells}]
    set centre_y [expr {$sum_y / $region_cells}]
    set count [expr {int(ceil($cells * $share))}]

    # Cells, tie cells and their nets
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    set tie_net NULL
    set tie_loads $spare_tie_fanout
    set spread [expr {[dbu 4.0]}]
    for {set index 0} {$index < $count} {incr index} {
        set master [$db findMaster [lindex $spare_mix [expr {$index % [llength $spare_mix]}]]]
        set spare [odb::dbInst_create $block $master spare_$index]
        $spare setLocation [expr {$centre_x + int((rand() - 0.5) * $spread)}] [expr {$centre_y + int((rand() - 0.5) * $spread)}]
        $spare setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                [$spare findITerm [$mterm getName]] connect [[$block findBTerm clk] getNet]
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {$tie_loads >= $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master spare_tie_[llength [$block getNets]]]
                $tie setLocation [expr {$centre_x + int((rand() - 0.5) * $spread)}] [expr {$centre_y + int((rand() - 0.5) * $spread)}]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block spare_tie_net_[llength [$block getNets]]]
                [$tie findITerm L] connect $tie_net
                set tie_loads 0
            }
            [$spare findITerm [$mterm getName]] connect $tie_net
            incr tie_loads
        }
        # A dont_touch flop stops the clock tree builder, so flops stay free, clocked with their inputs tied
        if {![string match SDF* [$master getName]]} {
            $spare setDoNotTouch 1
        }
    }
    puts "spares: $count spare cells by $region_pattern, from $cells placed cells"
}
