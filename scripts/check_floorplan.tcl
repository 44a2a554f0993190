# Floorplan and scan targets of one level, held on one of its databases and its flow settings (LEVEL, DB, SETTINGS)

set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc pass {text} {
    puts "ok   $text"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Settings, read as text: make variables (export NAME = VALUE), or Tcl lines that set a variable, source another
# settings file or set the routing layers
proc read_settings {path {settings {}}} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[file extension $path] eq ".mk"} {
            if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
                dict set settings $name $value
            }
        } elseif {[regexp {^\s*set\s+(\w+)\s+([^\[\]$]+?)\s*$} $line -> name value]} {
            dict set settings $name [string trim $value "{}\""]
        } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> included] && ![string match {*$*} $included]} {
            set settings [read_settings $included $settings]
        } elseif {[regexp {^\s*set_routing_layers\s.*-signal\s+(\w+)-(\w+)} $line -> low high]} {
            dict set settings min_routing_layer $low
            dict set settings max_routing_layer $high
        }
    }
    return $settings
}

# The first of several names that the settings give
proc setting {settings names} {
    foreach name $names {
        if {[dict exists $settings $name]} {
            return [lindex [dict get $settings $name] 0]
        }
    }
    error "the settings give none of: $names"
}

# A key of one table of a limits file
proc limit {path table key} {
    set channel [open $path r]
    set current ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*\[+([^\]]+)\]+} $line -> name]} {
            set current $name
        } elseif {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"\\s#\]+)" $line -> value]} {
            close $channel
            return $value
        }
    }
    close $channel
    error "$path has no $key under \[$table\]"
}

proc side {block pin} {
    set die [$block getDieArea]
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc check_sides {block rules} {
    foreach {pattern wanted} $rules {
        set wrong {}
        set count 0
        foreach term [$block getBTerms] {
            if {![string match $pattern [$term getName]]} continue
            foreach pin [$term getBPins] {
                incr count
                if {[side $block $pin] ne $wanted} {
                    lappend wrong [$term getName]
                }
            }
        }
        if {$count == 0} {
            miss "no placed pin matches $pattern"
        } elseif {[llength $wrong]} {
            miss "[llength $wrong] pins of $pattern are not on the $wanted edge: [lrange $wrong 0 4]"
        } else {
            pass "$count pins of $pattern on the $wanted edge"
        }
    }
}

# Standard cells that lie closer to a macro than its keep-out
proc check_keepout {block macros keepout} {
    set reach [ord::microns_to_dbu $keepout]
    foreach macro $macros {
        set box [$macro getBBox]
        set inside 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach
                && [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
                incr inside
            }
        }
        if {$inside} {
            miss "$inside cells lie within the $keepout um keep-out of [$macro getName]"
        }
    }
    pass "keep-out of $keepout um checked around [llength $macros] macros"
}

proc check_orientation {macros allowed} {
    foreach macro $macros {
        if {[$macro getOrient] ni $allowed} {
            miss "[$macro getName] is placed [$macro getOrient], not one of $allowed"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            miss "[$macro getName] is [$macro getPlacementStatus], not fixed in place"
        }
    }
    pass "orientation and placement status of [llength $macros] macros checked"
}

# Chains traced back from each scan output to its scan input, through the scan flops' SI pins and across buffers and
# inverters. A flop's output also feeds its function, so only the backward trace, one driver a net, is unique.
proc check_chains {block} {
    set lengths {}
    foreach term [$block getBTerms] {
        if {![string match scan_out* [$term getName]]} continue
        set net [$term getNet]
        set length 0
        set reached 0
        set seen [dict create]
        while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
            dict set seen [$net getName] 1
            if {[llength [lmap bterm [$net getBTerms] {expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]}}]]} {
                set reached 1
                break
            }
            set previous "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    incr length
                    set previous [[$inst findITerm SI] getNet]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set previous [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
                }
            }
            set net $previous
        }
        if {$length && !$reached} {
            miss "the chain to [$term getName] does not start at a scan input"
        }
        if {$length} {
            lappend lengths [$term getName] $length
        }
    }
    if {![dict size $lengths]} {
        puts "note no scan chain is stitched yet, so chains are not checked"
        return
    }
    set values [dict values $lengths]
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    if {$longest > 800} {
        miss "a chain holds $longest flops, more than 800"
    } elseif {$longest - $shortest > 0.1 * $longest} {
        miss "chains hold $shortest to $longest flops, more than 10% apart"
    } else {
        pass "[dict size $lengths] chains of $shortest to $longest flops"
    }
}

proc check_top {block settings limits} {
    # Outline
    set die [$block getDieArea]
    set ratio [expr {double([$die dy]) / [$die dx]}]
    if {$ratio < 1.45 || $ratio > 1.55} {
        miss [format "die is %.3f times as tall as wide, not 1.45 to 1.55" $ratio]
    } else {
        pass [format "die %.3f x %.3f um, %.3f times as tall as wide" [um [$die dx]] [um [$die dy]] $ratio]
    }

    # Partitions
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {m2s_ingress m2s_egress}} {
            lappend partitions $inst
        }
    }
    if {[llength $partitions] != 5} {
        miss "[llength $partitions] partitions placed, not 5"
    }
    check_orientation $partitions {R0}
    check_keepout $block $partitions [setting $settings partition_halo]

    # Channels between facing partitions, with no other partition in between
    set limit [ord::microns_to_dbu 12.0]
    foreach first $partitions {
        foreach second $partitions {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
                set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                    [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
                set width [expr {[lindex $gap 2] - [lindex $gap 0]}]
            } elseif {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
                set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                    [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
                set width [expr {[lindex $gap 3] - [lindex $gap 1]}]
            } else {
                continue
            }
            lassign $gap x1 y1 x2 y2
            set between 0
            foreach other $partitions {
                set c [$other getBBox]
                if {$other ne $first && $other ne $second && [$c xMax] > $x1 && [$c xMin] < $x2
                    && [$c yMax] > $y1 && [$c yMin] < $y2} {
                    set between 1
                }
            }
            if {$between} continue
            if {$width > $limit} {
                miss "channel of [um $width] um between [$first getName] and [$second getName], more than 12"
            } else {
                pass "channel of [um $width] um between [$first getName] and [$second getName]"
            }
        }
    }

    # Pin sides
    set rules {lnk_* west crd_* west dn* east axi_* south clk south aclk south rst_n south aresetn south
        scan_* south test_mode south}
    check_sides $block $rules
    foreach inst $partitions {
        if {![regexp {^u_egress(\d+)$} [$inst getName] -> index]} continue
        set box [$inst getBBox]
        set outside 0
        foreach term [$block getBTerms] {
            if {![string match dn${index}_* [$term getName]]} continue
            foreach pin [$term getBPins] {
                if {[[$pin getBBox] yMin] < [$box yMin] || [[$pin getBBox] yMax] > [$box yMax]} {
                    incr outside
                }
            }
        }
        if {$outside} {
            miss "$outside pins of dn${index}_ are not opposite [$inst getName]"
        } else {
            pass "dn${index}_ opposite [$inst getName]"
        }
    }

    # Routing layers
    set top_layer [limit $limits routing top_layer]
    if {[setting $settings max_routing_layer] ne $top_layer} {
        miss "the flow routes up to [setting $settings max_routing_layer], the limits' top layer is $top_layer"
    } else {
        pass "the flow routes up to $top_layer"
    }
    set partition_limits [file join [file dirname $limits] m2s_egress.limits.toml]
    set partition_layer [limit $partition_limits routing top_layer]
    if {[setting $settings partition_routing_layer] ne $partition_layer} {
        miss "the flow takes the partitions up to [setting $settings partition_routing_layer], their limits say $partition_layer"
    }
    set tech [$block getTech]
    set supply_layer [limit $limits routing top_supply_layer]
    set high {}
    foreach term [$block getBTerms] {
        set ceiling_layer [expr {[$term getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]
        set ceiling [[$tech findLayer $ceiling_layer] getRoutingLevel]
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $ceiling && [$term getName] ni $high} {
                    lappend high [$term getName]
                }
            }
        }
    }
    if {[llength $high]} {
        miss "pins above their top layer: [lrange $high 0 4]"
    } else {
        pass "signal pins at $top_layer or below, supply pins at $supply_layer or below"
    }
    set ceiling [[$tech findLayer $partition_layer] getRoutingLevel]
    foreach inst $partitions {
        foreach mterm [[$inst getMaster] getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $ceiling} {
                        miss "pin [$mterm getName] of [[$inst getMaster] getName] lies on [[$box getTechLayer] getName]"
                        break
                    }
                }
            }
        }
    }
    pass "partition pins at $partition_layer or below"

    # M7 reservation
    set layer_name [setting $settings reserved_layer]
    set period [setting $settings reserved_period]
    set width [setting $settings reserved_width]
    set offset [setting $settings reserved_offset]
    if {$layer_name ne $top_layer} {
        miss "the reservation is on $layer_name, not on the top's highest routing layer $top_layer"
    }
    set layer [$tech findLayer $layer_name]
    set bands {}
    for {set x $offset} {$x < [um [$die xMax]]} {set x [expr {$x + $period}]} {
        lappend bands [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {min($x + $width, [um [$die xMax]])}]]
    }

    # A third of the layer's tracks across the die
    # Tracks are counted on the block's track grid of the layer, a track being reserved where its centre line lies in
    # a band.
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        miss "the block has no track grid on $layer_name"
    } else {
        set tracks 0
        set reserved 0
        foreach x [$grid getGridX] {
            if {$x < [$die xMin] || $x > [$die xMax]} continue
            incr tracks
            foreach {left right} $bands {
                if {$x >= $left && $x < $right} {
                    incr reserved
                    break
                }
            }
        }
        if {$tracks == 0} {
            miss "the track grid of $layer_name has no vertical track inside the die"
        } elseif {3 * $reserved < $tracks} {
            miss [format "%d of the die's %d %s tracks (%.1f%%) lie in the reserved bands, fewer than a third (%d)" \
                $reserved $tracks $layer_name [expr {100.0 * $reserved / $tracks}] \
                [expr {($tracks + 2) / 3}]]
        } else {
            pass [format "%d of the die's %d %s tracks (%.1f%%) lie in the reserved bands, at least a third" \
                $reserved $tracks $layer_name [expr {100.0 * $reserved / $tracks}]]
        }
    }
    foreach {left right} $bands {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $left && [$box xMax] >= $right
                && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            miss "no full-height $layer_name blockage covers [um $left] to [um $right] um"
        }
    }
    set intrusions 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] ne $layer} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
                }
                foreach {left right} $bands {
                    if {[$box xMax] > $left && [$box xMin] < $right} {
                        incr intrusions
                    }
                }
            }
        }
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                foreach {left right} $bands {
                    if {[$box xMax] > $left && [$box xMin] < $right} {
                        incr intrusions
                    }
                }
            }
        }
    }
    if {$intrusions} {
        miss "$intrusions wires, vias or pins on $layer_name lie in the reserved bands"
    } else {
        pass "[expr {[llength $bands] / 2}] reserved bands on $layer_name, clear of wires, vias and pins"
    }
}

# The edge of a placed macro that holds most of its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set counts {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        dict incr counts [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Standard cells, taps and SRAMs over the core, in percent; fill after routing is free room
proc utilization {block} {
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

proc check_partition {block level settings limits} {
    # Utilization
    # The figure of the database under check is judged, at most the target once rounded to a whole percent. Given
    # the routed database, that is the figure that counts, since hold and repair buffers take room too. The other
    # stages' figures in the same folder are printed beside it.
    set targets {m2s_ingress 52 m2s_egress 54}
    set utilization [utilization $block]
    set target [dict get $targets $level]
    set folder [file dirname $::env(DB)]
    foreach stage {4_place 6_cts 7_route 8_final} {
        set path $folder/$stage.odb
        if {![file exists $path] || [file normalize $path] eq [file normalize $::env(DB)]} continue
        set other [odb::dbDatabase_create]
        odb::read_db $other $path
        puts [format "note utilization %.1f%% in %s" [utilization [[$other getChip] getBlock]] $stage]
        odb::dbDatabase_destroy $other
    }
    set stage [file rootname [file tail $::env(DB)]]
    if {round($utilization) > $target} {
        miss [format "utilization %.1f%% in %s, target %d%%" $utilization $stage $target]
    } else {
        pass [format "utilization %.1f%% in %s (target %d%%)" $utilization $stage $target]
    }
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    # SRAMs
    # Each is fixed on the row grid, up to less than a routing track's pitch (48 nm) by which the floorplan moves it
    # to put its pins on the tracks. Sites are only 54 nm wide, so across the rows any place passes. It faces the
    # logic with its pins (at least 5 um of core in front of them, for the hold buffers) and keeps a placement
    # blockage along its pin edge.
    set counts {m2s_ingress 12 m2s_egress 4}
    if {[llength $macros] != [dict get $counts $level]} {
        miss "[llength $macros] SRAMs in the database, not [dict get $counts $level]"
    }
    check_orientation $macros {R0 R90 R180 R270 MX MY MXR90 MYR90}
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set front [ord::microns_to_dbu 5.0]
    set track_pitch [ord::microns_to_dbu 0.048]
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        set offset_x [expr {([$box xMin] - [$core xMin]) % $site_width}]
        set offset_y [expr {([$box yMin] - [$core yMin]) % $row_height}]
        if {min($offset_x, $site_width - $offset_x) >= $track_pitch || min($offset_y, $row_height - $offset_y) >= $track_pitch} {
            miss "$name is off the placement grid"
        }
        set edge [pin_edge $macro]
        switch $edge {
            west { set room [expr {[$box xMin] - [$core xMin]}] }
            east { set room [expr {[$core xMax] - [$box xMax]}] }
            south { set room [expr {[$box yMin] - [$core yMin]}] }
            north { set room [expr {[$core yMax] - [$box yMax]}] }
        }
        if {$room < $front} {
            miss "$name has its pins on the $edge edge, [um $room] um from the core's edge"
        }
        set kept 0
        foreach blockage [$block getBlockages] {
            set keepout [$blockage getBBox]
            switch $edge {
                west { set touches [expr {[$keepout xMax] == [$box xMin]}] }
                east { set touches [expr {[$keepout xMin] == [$box xMax]}] }
                south { set touches [expr {[$keepout yMax] == [$box yMin]}] }
                north { set touches [expr {[$keepout yMin] == [$box yMax]}] }
            }
            if {$edge in {west east}} {
                set spans [expr {[$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax]}]
            } else {
                set spans [expr {[$keepout xMin] <= [$box xMin] && [$keepout xMax] >= [$box xMax]}]
            }
            if {$touches && $spans} {
                set kept 1
            }
        }
        if {!$kept} {
            miss "$name has no placement blockage along its pins on the $edge edge"
        }
    }
    check_keepout $block $macros 0.0
    pass "pin edges and keep-outs of [llength $macros] SRAMs checked"

    # Pin sides
    if {$level eq "m2s_ingress"} {
        check_sides $block {lnk_* west door* east egr_crd_* east}
    } else {
        check_sides $block {dn_* east in_* west crd_* west}
    }

    # Routing layers
    set top_layer [limit $limits routing top_layer]
    set layer [setting $settings {max_routing_layer MAX_ROUTING_LAYER}]
    if {$layer ne $top_layer} {
        miss "the flow routes up to $layer, the limits' top layer is $top_layer"
    } else {
        pass "the flow routes up to $top_layer"
    }
}

if {[catch {
    set level $::env(LEVEL)
    set settings [read_settings $::env(SETTINGS)]
    set limits signoff/$level.limits.toml
    if {![file exists $limits]} {
        error "no $limits"
    }
    read_db $::env(DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$::env(DB) holds no design"
    }
    puts "check_floorplan $level: $::env(DB) with $::env(SETTINGS)"
    if {$level eq "m2s_port"} {
        check_top $block $settings $limits
    } else {
        check_partition $block $level $settings $limits
    }
    check_chains $block
} message]} {
    # Anything unread fails too, apart from the misses
    puts "check_floorplan: can't check: $message"
    exit 2
}

if {$misses} {
    puts "check_floorplan $level: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan $level: PASS"
exit 0
