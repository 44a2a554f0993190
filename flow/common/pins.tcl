# Pin placement helpers: ordered groups of ports spread over a span of one edge, on the layers' tracks

# Edge layers and the tracks that pins may use (every second track, so neighbouring pins keep a free track)
set pin_layers {
    west {M4 M6} east {M4 M6} south {M5} north {M5}
}
set pin_tracks {
    M4 {0.012 0.096} M5 {0.012 0.096} M6 {0.016 0.128}
}
set pin_widths {M4 0.024 M5 0.024 M6 0.032}
set pin_length 0.192
set placed_pins [dict create]

# Ports that match the patterns, each pattern's bits in index order
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {![string match $pattern $name]} continue
            set base $name
            set index -1
            regexp {^(.*)\[(\d+)\]$} $name -> base index
            lappend matched [list $base $index $name]
        }
        foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $matched]] {
            set name [lindex $entry 2]
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Spans of an edge that a macro covers within a micron of it: no M4 pin there, since the macro blocks M4
proc blocked_spans {edge} {
    set spans {}
    set die [[ord::get_db_block] getDieArea]
    foreach macro [level_macros] {
        lassign [bbox_microns $macro] x0 y0 x1 y1
        switch $edge {
            west { if {$x0 - [microns [$die xMin]] < 1.0} { lappend spans [list $y0 $y1] } }
            east { if {[microns [$die xMax]] - $x1 < 1.0} { lappend spans [list $y0 $y1] } }
            south { if {$y0 - [microns [$die yMin]] < 1.0} { lappend spans [list $x0 $x1] } }
            north { if {[microns [$die yMax]] - $y1 < 1.0} { lappend spans [list $x0 $x1] } }
        }
    }
    return $spans
}

proc place_group {edge from to patterns} {
    global pin_layers pin_tracks pin_widths pin_length placed_pins
    set ports [ports_matching $patterns]
    if {![llength $ports]} {
        error "pins: no port matches $patterns"
    }
    set die [[ord::get_db_block] getDieArea]
    set blocked [blocked_spans $edge]

    # Free slots of the span, on every layer of the edge
    set slots {}
    foreach layer [dict get $pin_layers $edge] {
        lassign [dict get $pin_tracks $layer] offset pitch
        set first [expr {int(ceil(($from + 0.1 - $offset) / $pitch))}]
        for {set track $first} {$offset + $track * $pitch <= $to - 0.1} {incr track} {
            set position [expr {$offset + $track * $pitch}]
            set free 1
            if {$layer eq "M4"} {
                foreach span $blocked {
                    if {$position >= [lindex $span 0] - 0.2 && $position <= [lindex $span 1] + 0.2} {
                        set free 0
                    }
                }
            }
            if {$free} {
                lappend slots [list $position $layer]
            }
        }
    }
    set slots [lsort -real -index 0 $slots]
    if {[llength $ports] > [llength $slots]} {
        error "pins: [llength $ports] ports for [llength $slots] slots on the $edge edge, $from to $to um"
    }

    # Ports spread evenly over the slots, in order
    set step [expr {double([llength $slots]) / [llength $ports]}]
    set count 0
    foreach port $ports {
        lassign [lindex $slots [expr {int($count * $step)}]] position layer
        set width [dict get $pin_widths $layer]
        switch $edge {
            west { set location [list [expr {[microns [$die xMin]] + $pin_length / 2}] $position]; set size [list $pin_length $width] }
            east { set location [list [expr {[microns [$die xMax]] - $pin_length / 2}] $position]; set size [list $pin_length $width] }
            south { set location [list $position [expr {[microns [$die yMin]] + $pin_length / 2}]]; set size [list $width $pin_length] }
            north { set location [list $position [expr {[microns [$die yMax]] - $pin_length / 2}]]; set size [list $width $pin_length] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        dict set placed_pins $port 1
        incr count
    }
    puts [format "pins: %d ports on the %s edge, %.1f to %.1f um (%s to %s)" [llength $ports] $edge $from $to [lindex $ports 0] [lindex $ports end]]
}

proc check_all_pins_placed {} {
    global placed_pins
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed_pins [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports have no place: [lrange $missing 0 19]"
    }
}
