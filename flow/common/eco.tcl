# Timing ECO on the routed database
# Setup and hold are read with the route's extracted parasitics at SS and FF. Where either misses, one round of
# repairs runs as a metal and placement ECO: fill out, repairs, incremental global route, new wiring for every net
# whose cells were added, resized or moved, fill back, extraction again. A clean database passes through unchanged.
source $::env(REPOSITORY)/flow/common/setup.tcl

load_stage 7_route {slow fast} 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M2-M6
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

read_extracted $level_dir/7_route.spef
lassign [slacks] setup_slow setup_fast hold_slow hold_fast
puts [format "eco: before, setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF)" \
    $setup_slow $setup_fast $hold_slow $hold_fast]

if {min($setup_slow, $setup_fast, $hold_slow, $hold_fast) >= 0} {
    puts "eco: no repair needed"
    save_stage 7_eco
    file copy -force $level_dir/7_route.spef $level_dir/7_eco.spef
    write_def $level_dir/7_eco.def
    exit 0
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repairs
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 2 -skip_last_gasp
repair_hold -hold_margin 2 -max_buffer_percent 10
detailed_placement

# New wiring for every net of a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rewired"
global_route -end_incremental
detailed_route -output_drc $level_dir/7_eco.drc.rpt -verbose 1
set violations 0
if {[file exists $level_dir/7_eco.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $level_dir/7_eco.drc.rpt]]
}
puts "eco: $violations violations after detailed route"

# Fill, supplies and extraction
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose
save_stage 7_eco
write_def $level_dir/7_eco.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/7_eco.spef
read_extracted $level_dir/7_eco.spef
lassign [slacks] setup_slow setup_fast hold_slow hold_fast
puts [format "eco: after, setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF)" \
    $setup_slow $setup_fast $hold_slow $hold_fast]
