# Clock tree paths of the top's timing view, with the partitions' own trees
#
# write_timing_model picks the latest and the earliest sink of a clock by latency, which for a partition's view is
# the arrival at its clock pin plus the view's own clock tree path. It then writes the arrival at the pin alone. On
# T31 at SS the top's max_clock_tree_path on clk read 45.06 ps, the arrival at the ingress's clock pin, where the
# ingress's registers sit 527 ps after the port. The min read 201.17 ps, the arrival at door 0's egress, more than
# the max. A chip that adds a margin in proportion to the insertion delay then adds less than a tenth of it. These
# procedures write both values again as the pin arrival plus the view's tree, and stop on a value that is neither.

# Value lines of the clock tree path arcs of a Liberty file's lines: {index pin side edge head value tail} each
proc tree_path_lines {lines} {
    set found {}
    set pin ""
    set side ""
    set edge ""
    set index 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set side ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            set side [expr {$type eq "max_clock_tree_path" ? "max" : $type eq "min_clock_tree_path" ? "min" : ""}]
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> name]} {
            set edge $name
        } elseif {$side ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
            lappend found [list $index $pin $side $edge $head $value $tail]
        }
        incr index
    }
    return $found
}

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# Clock tree paths of the clock pins of a Liberty file: pin -> {max|min} -> {rise|fall} -> ps
proc liberty_tree_paths {lib} {
    set paths [dict create]
    foreach entry [tree_path_lines [read_lines $lib]] {
        lassign $entry index pin side edge head value tail
        dict set paths $pin $side $edge $value
    }
    return $paths
}

# Latest and earliest sink of a clock, counting a view's own tree: {max|min} -> {rise|fall} -> {total arrival sink}.
# view_paths holds the liberty_tree_paths of each view by cell name. Timing must be up to date.
proc clock_insertion {clock view_paths} {
    set insertion [dict create]
    set sinks 0

    # Arrivals count from the clock's own edge, as the view's arcs do
    set edge_times [dict create]
    foreach edge {rise fall} time [[get_clocks $clock] waveform] {
        dict set edge_times $edge [sta::time_sta_ui $time]
    }

    foreach pin [all_registers -clock_pins -clock $clock] {
        set vertex [lindex [$pin vertices] 0]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        foreach side {max min} {
            foreach edge {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
                if {$path eq "NULL"} continue
                set arrival [expr {[sta::time_sta_ui [$path arrival]] - [dict get $edge_times $edge]}]
                set tree 0.0
                if {[dict exists $view_paths $cell]} {
                    if {![dict exists $view_paths $cell $port $side $edge]} {
                        error "clock tree paths: the view $cell has no ${side}_clock_tree_path ($edge) on $port"
                    }
                    set tree [dict get $view_paths $cell $port $side $edge]
                }
                set total [expr {$arrival + $tree}]
                set later [expr {$side eq "max"}]
                if {![dict exists $insertion $side $edge] ||
                    ($later && $total > [lindex [dict get $insertion $side $edge] 0]) ||
                    (!$later && $total < [lindex [dict get $insertion $side $edge] 0])} {
                    dict set insertion $side $edge [list $total $arrival [get_full_name $pin]]
                }
            }
        }
        incr sinks
    }
    if {!$sinks} {
        error "clock tree paths: clock $clock has no sink"
    }
    return $insertion
}

# Rewrite the clock tree paths of a view in place. insertion holds the clock_insertion of each clock pin. A value
# further than tolerance ps from both the sink's pin arrival and its total, or a clock pin without its arcs, stops it.
proc rewrite_clock_tree_paths {lib insertion {tolerance 0.05}} {
    set lines [read_lines $lib]
    set seen [dict create]
    set notes {}
    foreach entry [tree_path_lines $lines] {
        lassign $entry index pin side edge head value tail
        if {![dict exists $insertion $pin]} continue
        if {![dict exists $insertion $pin $side $edge]} {
            error "clock tree paths: $lib: no figure for the ${side}_clock_tree_path of $pin, $edge"
        }
        lassign [dict get $insertion $pin $side $edge] total arrival sink
        if {abs($value - $arrival) > $tolerance && abs($value - $total) > $tolerance} {
            error [format "clock tree paths: %s: %s %s %s reads %.3f ps, where %s has %.3f ps at its pin and\
                %.3f ps with its tree" $lib $pin $side $edge $value $sink $arrival $total]
        }
        lset lines $index [format "%s%.5f%s" $head $total $tail]
        dict set seen $pin $side $edge 1
        lappend notes [format "%s %s %s %.2f -> %.2f ps (%s)" $pin $side $edge $value $total $sink]
    }

    dict for {name sides} $insertion {
        dict for {side edges} $sides {
            foreach edge [dict keys $edges] {
                if {![dict exists $seen $name $side $edge]} {
                    error "clock tree paths: $lib: $name has no ${side}_clock_tree_path arc ($edge)"
                }
            }
        }
    }

    set channel [open $lib.tree w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file rename -force $lib.tree $lib
    foreach note $notes {
        puts "clock tree paths: [file tail $lib] $note"
    }
}
