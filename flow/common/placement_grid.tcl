# Macro placement helpers: lookup by master and hierarchy, placement on the site grid, hold buffer room

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc level_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The one macro of a master under a hierarchy path (glob, on the unescaped instance name)
proc find_macro {master path} {
    set found {}
    foreach inst [level_macros] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $path $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $path"
    }
    return [lindex $found 0]
}

# Lower-left corner on the core's site grid, rounded up, in microns from the core's origin
proc place_on_grid {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set snapped_x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    set snapped_y [expr {ceil($y / $row_height - 1e-6) * $row_height}]
    $inst setOrient $orientation
    $inst setLocation [expr {[$core xMin] + [dbu $snapped_x]}] [expr {[$core yMin] + [dbu $snapped_y]}]
    $inst setPlacementStatus FIRM
}

# The SRAM pins are 24 nm squares on M4 at a 96 nm pitch, and the router reaches one only where a track passes through
# its centre. The macro moves up or right by less than a track pitch, so that every pin centre lies on an M4 track
# along the pin edge's normal and, on a north or south edge, on an M5 track for the via from above. A macro at the
# core's top or right edge moves down or left instead.
proc align_pins_to_tracks {inst} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set edge [pin_edge $inst]
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin $iterm
            break
        }
    }
    set box [$pin getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift_x 0
    set shift_y [track_shift [$block findTrackGrid [$tech findLayer M4]] y $center_y]
    if {$edge in {north south}} {
        set shift_x [track_shift [$block findTrackGrid [$tech findLayer M5]] x $center_x]
    }
    set core [$block getCoreArea]
    set bounds [$inst getBBox]
    if {[$bounds xMax] + $shift_x > [$core xMax]} {
        set shift_x [expr {$shift_x - [track_pitch [$block findTrackGrid [$tech findLayer M5]] x]}]
    }
    if {[$bounds yMax] + $shift_y > [$core yMax]} {
        set shift_y [expr {$shift_y - [track_pitch [$block findTrackGrid [$tech findLayer M4]] y]}]
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    $inst setPlacementStatus $status
}

proc track_pitch {grid axis} {
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [expr {[lindex $positions 1] - [lindex $positions 0]}]
}

# Distance up to the next track of a grid, in database units
proc track_shift {grid axis position} {
    set origin [lindex [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] 0]
    set pitch [track_pitch $grid $axis]
    return [expr {(($origin - $position) % $pitch + $pitch) % $pitch}]
}

proc bbox_microns {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The edge of a placed macro that holds its signal pins
proc pin_edge {inst} {
    lassign [bbox_microns $inst] x0 y0 x1 y1
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr sums $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Along each macro's pin edge, a full blockage over the rows' halo keeps cells off the pins. Beyond it lies a
# strip where global placement fills at most half the sites, so that the hold buffers that the SRAM inputs need
# (about five an input) find room beside the pins after the clock tree.
set hold_buffers_per_input 5
set hold_strip_density 50
proc reserve_hold_buffer_room {row_halo} {
    global hold_buffers_per_input hold_strip_density
    set buffer_area [expr {[microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]] * 0.27}]
    set block [ord::get_db_block]
    lassign $row_halo halo_x halo_y
    foreach inst [level_macros] {
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set tied 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                incr inputs
            }
        }
        lassign [bbox_microns $inst] x0 y0 x1 y1
        set edge [pin_edge $inst]
        if {$edge in {west east}} {
            set length [expr {$y1 - $y0}]
            set halo $halo_x
        } else {
            set length [expr {$x1 - $x0}]
            set halo $halo_y
        }
        set depth [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($length * (100 - $hold_strip_density) / 100.0)}]
        foreach {near far density} [list 0 $halo 100 $halo [expr {$halo + $depth}] $hold_strip_density] {
            switch $edge {
                west { set box [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1] }
                east { set box [list [expr {$x1 + $near}] $y0 [expr {$x1 + $far}] $y1] }
                south { set box [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]] }
                north { set box [list $x0 [expr {$y1 + $near}] $x1 [expr {$y1 + $far}]] }
            }
            lassign $box bx0 by0 bx1 by1
            set blockage [odb::dbBlockage_create $block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]]
            $blockage setMaxDensity $density
        }
        puts [format "floorplan: %s pins %s, %d inputs, hold buffer strip %.2f um deep" [$inst getName] $edge $inputs $depth]
    }
}

proc expect_pin_edge {inst edge} {
    set found [pin_edge $inst]
    if {$found ne $edge} {
        error "floorplan: [$inst getName] has its pins on the $found edge, not the $edge edge"
    }
}
