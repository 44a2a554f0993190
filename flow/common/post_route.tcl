# Repairs on a routed database, for the top's repair stage
# The caller has loaded the database with both corners and the constraints. Timing is read on the routed wires'
# extracted parasitics, and nets that a repair changes are estimated from placement until they are routed again.

proc read_extracted_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc corner_slacks {} {
    return [list [worst_slack -corner slow -max] [worst_slack -corner fast -max] [worst_slack -corner slow -min] \
        [worst_slack -corner fast -min]]
}

proc report_corner_slacks {label} {
    lassign [corner_slacks] setup_slow setup_fast hold_slow hold_fast
    puts [format "repair: %s, setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF)" $label \
        $setup_slow $setup_fast $hold_slow $hold_fast]
}

# Master and location of every cell, to find what the repairs changed
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Clock leaves that spread too far
# The tree builder's clusters are bounded to 30 um, yet a few leaves of the routed ingress reach registers 85 um
# apart, and their far pins see twice the clock slew allowed. Such a leaf's sinks are cut along their longer side,
# at the widest gap, until each group spans at most max_span um (width plus height). The group nearest the leaf
# buffer stays on it, and every other group gets a copy of the buffer at its centre, fed from the buffer's input.
proc split_groups {sinks max_span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [pin_xy $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns [expr {$width + $height}]] <= $max_span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$height > $width ? 1 : 0}]
    set ordered {}
    foreach sink $sinks {
        lappend ordered [list [lindex [pin_xy $sink] $axis] $sink]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set gap [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    set low {}
    set high {}
    foreach entry [lrange $ordered 0 [expr {$cut - 1}]] {
        lappend low [lindex $entry 1]
    }
    foreach entry [lrange $ordered $cut end] {
        lappend high [lindex $entry 1]
    }
    return [concat [split_groups $low $max_span] [split_groups $high $max_span]]
}

# Each group but the one nearest the buffer gets a copy of the buffer at its centre, fed from the buffer's input, and
# its loads move to the copy's net, named with suffix and the group's index. Returns the number of copies.
proc copy_buffer_to_groups {buffer net groups suffix {sig_type ""}} {
    set block [ord::get_db_block]
    lassign [$buffer getLocation] buffer_x buffer_y
    set centres {}
    set nearest 0
    set nearest_distance -1
    foreach group $groups {
        set x 0
        set y 0
        foreach load $group {
            lassign [pin_xy $load] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest [llength $centres]
            set nearest_distance $distance
        }
        lappend centres [list $x $y]
    }

    set input_net [[$buffer findITerm A] getNet]
    set index -1
    set copies 0
    foreach group $groups centre $centres {
        incr index
        if {$index == $nearest} continue
        set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_$suffix$index]
        set copy_net [odb::dbNet_create $block [$net getName]_$suffix$index]
        if {$sig_type ne ""} {
            $copy_net setSigType $sig_type
        }
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach load $group {
            $load disconnect
            $load connect $copy_net
        }
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        incr copies
    }
    return $copies
}

proc split_wide_leaves {max_span} {
    set block [ord::get_db_block]
    set split 0
    set copies 0
    foreach net [$block getNets] {
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            } else {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set groups [split_groups $sinks $max_span]
        if {[llength $groups] < 2} continue
        incr copies [copy_buffer_to_groups $buffer $net $groups split CLOCK]
        puts "repair: leaf [$net getName] of [llength $sinks] sinks split into [llength $groups] groups"
        incr split
    }
    puts "repair: $split clock leaves split, $copies buffer copies"
}

# Slow loads on a buffer's wire
# A buffer whose output slew is small but whose wire gives its far loads too much has its loads cut into groups as
# the clock leaves are. The repair does not do this: on the enable net of window 5's clock gates (S45) it found the
# violation and changed nothing, since its driver was already the largest buffer.
proc split_slow_net {sta_net max_span} {
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        return 0
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return 0
    }
    set groups [split_groups $loads $max_span]
    if {[llength $groups] < 2} {
        return 0
    }
    copy_buffer_to_groups $buffer $net $groups slew
    puts "route repair: net [$net getName] of [llength $loads] loads split into [llength $groups] groups"
    return 1
}

# Pins over a slew limit, read from the report's table of violators
proc slew_violators {limit_ps} {
    set_max_transition $limit_ps [current_design]
    sta::with_output_to_variable table { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $table "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "route repair: [llength $pins] pins read from the report, [sta::max_slew_violation_count] counted"
    }
    return $pins
}

proc slew_pins_over {limit_ps} {
    set_max_transition $limit_ps [current_design]
    return [sta::max_slew_violation_count]
}

# Vt swaps on the failing setup paths
# An SLVT cell has the LVT cell's footprint, pins and obstructions (only its implant layers differ), so a swap keeps
# the routed wires as they are. The cells of the worst paths are swapped, launching flops too but clock cells aside,
# a round at a time until no path fails or no cell is left to swap.
proc flavour_twin {master_name flavour} {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name "_ASAP7_75t_$flavour" twin
    return [[ord::get_db] findMaster $twin]
}

proc swap_failing_paths {rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
            -slack_max 0.0]
        if {![llength $paths]} break
        set this_round 0
        foreach path_end $paths {
            set path [$path_end path]
            if {$path eq "" || $path eq "NULL"} continue
            foreach pin [$path pins] {
                # A port of the level has no cell, and get_cells stops on it
                if {[catch {get_cells -quiet -of_objects $pin} inst] || $inst eq ""} continue
                set db_inst [sta::sta_to_db_inst [lindex $inst 0]]
                if {$db_inst eq "" || $db_inst eq "NULL"} continue
                set master [[$db_inst getMaster] getName]
                if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master] || [$db_inst isDoNotTouch] ||
                    [string match clk* [$db_inst getName]]} continue
                # The expanded path starts at the clock port, and a faster launch clock costs hold elsewhere
                set clock_cell 0
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set clock_cell 1
                    }
                }
                if {$clock_cell} continue
                set twin [flavour_twin $master SL]
                if {$twin eq "NULL"} continue
                $db_inst swapMaster $twin
                incr this_round
            }
        }
        incr swapped $this_round
        puts [format "repair: round %d, %d failing endpoints, %d cells to SLVT, setup %.1f ps at SS" $round \
            [llength $paths] $this_round [worst_slack -corner slow -max]]
        if {!$this_round} break
    }
    return $swapped
}

# Legalize changed cells alone, with every other cell held where it is, cells swapped in place among them
proc legalize_changed {before args} {
    set changed {}
    foreach inst [changed_cells $before] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            regsub {_ASAP7_75t_[A-Z]+$} $master {} base
            regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} now_base
            if {$base eq $now_base && $location eq [$inst getLocation]} continue
        }
        lappend changed $inst
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $changed $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Database, DEF and parasitics of a routed stage
# Extraction drops the detailed router's patches from the wires in memory (a database written after it lost the
# min-area patches on M2, and its GDS thousands of wires), so the database and the DEF are written ahead of it, along
# with whatever else before_extraction writes, and nothing is written from the session after it.
proc write_routed_stage {path {before_extraction {}}} {
    if {[info exists ::parasitics_extracted]} {
        error "a routed stage written after extraction in the same session"
    }
    write_db $path.odb
    write_def $path.def
    uplevel #0 $before_extraction
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $path.spef
    set ::parasitics_extracted 1
}

# Route the changed nets again
# Only the nets of new, resized and moved cells lose their wires, and a cell swapped to another flavour in place keeps
# them. Routing the neighbours' nets again as well took 2,409 nets of the ingress and left its worst path 59 ps slower
# (I13). The router can stop on a pin without access (DRT-1231) on a cell that no repair touched. Run again as it
# stood, it kept the half of its first pass that it had committed, with 3,428 markers (I14), so the nets of that cell
# lose their wires too before it runs again, up to three times. Nets named in nets, whose pins changed without a
# changed cell, lose their wires as well.
proc route_changed {before drc_report {rounds 64} {nets {}}} {
    set block [ord::get_db_block]
    set touched [dict create]
    set moved 0
    set added 0
    set resized 0
    set swapped 0
    foreach inst [changed_cells $before] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            set now [[$inst getMaster] getName]
            regsub {_ASAP7_75t_[A-Z]+$} $master {} base
            regsub {_ASAP7_75t_[A-Z]+$} $now {} now_base
            if {$base eq $now_base && $location eq [$inst getLocation]} {
                incr swapped
                continue
            }
            if {$master ne $now} {
                incr resized
            }
            if {$location ne [$inst getLocation]} {
                incr moved
            }
        } else {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name $nets {
        dict set touched $name 1
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "repair: $added cells added, $resized resized, $moved moved, $swapped swapped in place,\
        [dict size $touched] nets routed again"
    global_route -end_incremental -allow_congestion

    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -droute_end_iter $rounds \
            -verbose 1} message]} break
        if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            error $message
        }
        set pin [string map {\\ {}} $pin]
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "repair: no access to $pin, the nets of [$inst getName] routed again"
    }
    set markers 0
    if {[file exists $drc_report]} {
        set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
    }
    puts "repair: $markers violations after detailed route"
    return $markers
}

# Registers brought nearer the mean clock arrival
# Registers whose names start with prefix get, on each leaf that reaches them, a buffer beside them that drives them
# alone, one stage at a time until their mean clock arrival at the slow corner lies at most max_lag ps ahead of the mean
# of all registers (a negative max_lag puts them after it), at most three stages. With estimate set, the new nets are estimated after each stage; after routing they
# go without parasitics until they are routed and extracted.
proc register_clock_lag {prefix estimate} {
    if {$estimate} {
        estimate_parasitics -placement
    }
    set sum 0.0
    set count 0
    set group_sum 0.0
    set group_count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set time [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
        set sum [expr {$sum + $time}]
        incr count
        if {[string first $prefix [get_full_name $pin]] == 0} {
            set group_sum [expr {$group_sum + $time}]
            incr group_count
        }
    }
    if {!$group_count} {
        error "no register named $prefix* on the clk tree"
    }
    return [expr {($sum / $count - $group_sum / $group_count) * 1e12}]
}

proc delay_register_clock {prefix max_lag estimate} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set base [string map {/ _ [ _ ] _} $prefix]_clock
    for {set stage 1} {1} {incr stage} {
        set lag [register_clock_lag $prefix $estimate]
        puts [format "clock: %s* %.1f ps before the mean clock arrival" $prefix $lag]
        if {$lag <= $max_lag || $stage > 3} break
        set leaves [dict create]
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] != 0} continue
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} continue
            dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
        }
        set index 0
        dict for {leaf pins} $leaves {
            set name ${base}_${stage}_$index
            while {[$block findInst $name] ne "NULL"} {
                append name _
            }
            # The net's name differs from the buffer's, since SPEF would read name:N as a pin of the buffer
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set sum_x 0
            set sum_y 0
            foreach clock_pin $pins {
                lassign [[$clock_pin getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $clock_pin disconnect
                $clock_pin connect $net
            }
            [$buffer findITerm A] connect [$block findNet $leaf]
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        puts "clock: stage $stage, $index buffers"
    }
}
