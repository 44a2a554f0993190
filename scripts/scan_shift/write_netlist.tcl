# Netlist of a stitched database for the shift simulation, optionally with the SI pins of two flops swapped
read_db $::env(DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(SWAP_FLOPS)] && $::env(SWAP_FLOPS) ne ""} {
    set pins {}
    foreach name $::env(SWAP_FLOPS) {
        set found NULL
        foreach inst [$block getInsts] {
            if {[string map {\\ ""} [$inst getName]] eq $name} {
                set found $inst
                break
            }
        }
        if {$found eq "NULL"} {
            error "scan shift: no instance $name to swap"
        }
        lappend pins [$found findITerm SI]
    }
    lassign $pins first second
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "scan shift: SI pins of $::env(SWAP_FLOPS) swapped"
}

# Verilog keeps nets and instances in one name space, so a net named like an instance is renamed
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
if {$renamed} {
    puts "scan shift: $renamed nets renamed that had an instance's name"
}

write_verilog $::env(NETLIST)
