# Verdict on the read-back of a level's timing views against flat timing
# (tclsh judge.tcl LEVEL READBACK_DIR TOLERANCE_PS SESSION...)

source [file join [file dirname [info script]] groups.tcl]
lassign $argv level directory tolerance
set sessions [lrange $argv 3 end]
if {![llength $sessions] || ![string is double -strict $tolerance]} {
    puts "usage: tclsh judge.tcl LEVEL READBACK_DIR TOLERANCE_PS SESSION..."
    exit 1
}
set faults {}

# Figures of one groups.rpt: {group direction check} -> {slack startpoint endpoint}
proc read_groups {path} {
    if {![file isfile $path]} {
        lappend ::faults "missing $path"
        return {}
    }
    set channel [open $path r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "group direction check slack_ps ports startpoint endpoint"} {
        lappend ::faults "$path has no header line"
        return {}
    }
    set figures {}
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\S+) (in|out) (setup|hold) (-?[0-9.]+|none|noports) ([0-9]+) (\S+) (\S+)$} $line -> \
                group direction check slack ports start end]} {
            lappend ::faults "$path: unparsed line '$line'"
            continue
        }
        dict set figures "$group $direction $check" [list $slack $start $end]
    }
    return $figures
}

proc read_reference {path} {
    if {![file isfile $path]} {
        lappend ::faults "missing $path"
        return {}
    }
    set channel [open $path r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set found {}
    foreach line [lrange $lines 1 end] {
        set arrival {(-?[0-9.]+|missing|unclocked)}
        if {![regexp "^(flat|handoff) (\\S+) (\\S+) $arrival $arrival\$" $line -> kind clock pin late early]} {
            lappend ::faults "$path: unparsed line '$line'"
            continue
        }
        if {$kind eq "flat" && ![string is double -strict $late]} {
            lappend ::faults "$path: no clock arrival at $pin, which flat timing counts the $clock budgets from"
            continue
        }
        dict lappend found $kind [list $clock $pin $late $early]
    }
    if {![dict exists $found flat]} {
        lappend ::faults "$path gives no register that flat timing counts the budgets from"
    }
    return $found
}

set summary {}
lappend summary "Worst slack (ps) of each port group, flat timing against the timing view with the chip's derate."
lappend summary "A view more optimistic than flat timing by more than $tolerance ps fails."
lappend summary [format "%-12s %-11s %-4s %-6s %9s %9s %9s" session group dir check flat view "view-flat"]
set references {}
foreach session $sessions {
    set mode [lindex [split $session _] 0]
    if {![dict exists $port_groups $level $mode]} {
        lappend faults "no port groups of $level in mode $mode"
        continue
    }
    set flat [read_groups [file join $directory flat $session groups.rpt]]
    set view [read_groups [file join $directory view $session groups.rpt]]
    set reference [read_reference [file join $directory flat $session reference.rpt]]
    foreach kind {flat handoff} {
        if {![dict exists $reference $kind]} continue
        foreach entry [dict get $reference $kind] {
            lassign $entry clock pin late early
            lappend references [format "%-12s %-8s %-5s late %7s early %7s  %s" $session $kind $clock $late $early \
                $pin]
        }
    }
    foreach group [dict get $port_groups $level $mode] {
        lassign $group name direction
        foreach check {setup hold} {
            set key "$name $direction $check"
            set row [format "%-12s %-11s %-4s %-6s" $session $name $direction $check]
            if {![dict exists $flat $key] || ![dict exists $view $key]} {
                lappend faults "$session: $key missing from the flat or the view report"
                lappend summary "$row   missing"
                continue
            }
            set flat_slack [lindex [dict get $flat $key] 0]
            set view_slack [lindex [dict get $view $key] 0]
            if {"noports" in [list $flat_slack $view_slack]} {
                lappend faults "$session: $key matches no port"
                lappend summary "$row   no port"
                continue
            }
            if {$flat_slack eq "none" && $view_slack eq "none"} {
                lappend faults "$session: $key has no constrained path in flat timing or in the view"
                lappend summary [format "%s %9s %9s" $row none none]
                continue
            }
            if {$view_slack eq "none"} {
                lappend faults "$session: $key has paths in flat timing ($flat_slack ps) and none in the view"
                lappend summary [format "%s %9s %9s" $row $flat_slack none]
                continue
            }
            if {$flat_slack eq "none"} {
                lappend summary [format "%s %9s %9s %9s" $row none $view_slack "view only"]
                continue
            }
            set difference [expr {$view_slack - $flat_slack}]
            lappend summary [format "%s %9.2f %9.2f %+9.2f" $row $flat_slack $view_slack $difference]
            if {$difference > $tolerance} {
                lappend faults [format "%s: %s: the view is %.2f ps more optimistic than flat timing (%.2f against %.2f ps, through %s)" \
                    $session $key $difference $view_slack $flat_slack [lindex [dict get $flat $key] 2]]
            }
        }
    }
}
lappend summary "" "Clock arrival (ps) at the register that each SDC counts the budgets from, in flat timing"
set summary [concat $summary $references]

set channel [open [file join $directory summary.rpt] w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {[llength $faults]} {
    puts ""
    puts [join [lmap fault $faults {string cat "MISS " $fault}] \n]
    puts "readback timing: FAIL"
    exit 1
}
puts "readback timing: PASS"
