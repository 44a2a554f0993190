# A timing view as if written with ideal clocks, from a good one (tclsh, GOOD.lib OUTPUT.lib): every arc of a clock
# pin loses the middle of that pin's clock tree path, and the tree paths become 0.
lassign $argv source target
set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

# Clock tree paths of each clock pin
set insertion {}
set pin ""
set tree ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set tree ""
    } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> tree]} {
    } elseif {$tree ne "" && [regexp {^\s*values\("(-?[0-9.]+)"\);} $line -> value]} {
        dict lappend insertion $pin $value
        set tree ""
    }
}
if {![dict size $insertion]} {
    puts "no clock tree path in $source"
    exit 1
}
set middle [dict map {pin values} $insertion {expr {([lindex $values 0] + [lindex $values 1]) / 2.0}}]

# Arcs
set kept {}
set related ""
set type ""
set table ""
set changed 0
foreach line $lines {
    if {[regexp {^\s*timing\(\) \{} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set shift ""
        if {[string match *clock_tree_path $type]} {
            set numbers [lmap value [split $numbers ,] {format %.5f 0}]
            set line "$head[join $numbers ,]$tail"
            incr changed
        } elseif {[dict exists $middle $related] && $table in {cell_rise cell_fall} && $type eq "rising_edge"} {
            set shift [expr {-[dict get $middle $related]}]
        } elseif {[dict exists $middle $related] && $table in {rise_constraint fall_constraint}} {
            set shift [expr {$type eq "setup_rising" ? [dict get $middle $related] : -[dict get $middle $related]}]
        }
        if {$shift ne ""} {
            set numbers [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
            set line "$head[join $numbers ,]$tail"
            incr changed
        }
    }
    lappend kept $line
}
set channel [open $target w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "$target: $changed tables moved by the clock tree path's middle ([join [lmap {pin value} $middle {format "%s %.1f ps" $pin $value}] {, }])"
