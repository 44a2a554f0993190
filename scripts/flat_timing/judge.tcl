# Verdict on the flat timing sessions (tclsh judge.tcl FLAT_DIR UNANNOTATED_PERCENT SESSION...)

lassign $argv flat_dir unannotated_limit
set sessions [lrange $argv 2 end]
if {![llength $sessions]} {
    puts "usage: tclsh judge.tcl FLAT_DIR UNANNOTATED_PERCENT SESSION..."
    exit 1
}
set levels {top u_ingress u_egress0 u_egress1 u_egress2 u_egress3}
set faults {}

proc read_report {path} {
    if {![file isfile $path]} {
        return ""
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# The figure that PATTERN captures in TEXT, or a fault when it is not there
proc figure {session report text pattern} {
    if {![regexp -line $pattern $text -> value]} {
        lappend ::faults "$session: $report has no line matching '$pattern'"
        return ""
    }
    return $value
}

set summary {}
lappend summary "Slack in ps. Unannotated are the loaded drivers without full parasitics, in percent of all drivers (at most $unannotated_limit%)."
lappend summary [format "%-12s %10s %12s %10s %12s %12s" session "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated]

foreach session $sessions {
    set directory [file join $flat_dir $session]

    # Slack
    set text [read_report $directory/slack.rpt]
    set setup_wns [figure $session slack.rpt $text {^worst slack max (-?[0-9.]+)$}]
    set hold_wns [figure $session slack.rpt $text {^worst slack min (-?[0-9.]+)$}]
    set setup_tns [figure $session slack.rpt $text {^tns max (-?[0-9.]+)$}]
    set hold_tns [figure $session slack.rpt $text {^tns min (-?[0-9.]+)$}]
    # A slack that rounds to -0.00 is still negative, so the sign decides.
    if {$setup_wns ne "" && [string index $setup_wns 0] eq "-"} {
        lappend faults "$session: setup slack $setup_wns ps"
    }
    if {$hold_wns ne "" && [string index $hold_wns 0] eq "-"} {
        lappend faults "$session: hold slack $hold_wns ps"
    }

    # Annotation
    set text [read_report $directory/annotation.rpt]
    figure $session annotation.rpt $text {^Found ([0-9]+) unannotated drivers\.$}
    figure $session annotation.rpt $text {^Found ([0-9]+) partially unannotated drivers\.$}
    set drivers [figure $session annotation.rpt $text {^drivers ([0-9]+)$}]
    set missing [figure $session annotation.rpt $text {^loaded drivers not fully annotated ([0-9]+)$}]
    set share ""
    if {$drivers ne "" && $missing ne ""} {
        if {$drivers == 0} {
            lappend faults "$session: no drivers in the design"
        } else {
            set share [expr {100.0 * $missing / $drivers}]
            if {$share > $unannotated_limit} {
                lappend faults [format "%s: %d of %d loaded drivers (%.2f%%) not fully annotated, above %s%%" \
                    $session $missing $drivers $share $unannotated_limit]
            }
        }
    }
    lappend summary [format "%-12s %10s %12s %10s %12s %11s%%" $session $setup_wns $setup_tns $hold_wns $hold_tns \
        [expr {$share eq "" ? "-" : [format %.2f $share]}]]

    # Paths across boundaries: each instance, direction and check has its line
    set text [read_report $directory/boundary.rpt]
    foreach instance [lrange $levels 1 end] {
        foreach direction {input output} {
            foreach check {setup hold} {
                set slack [figure $session boundary.rpt $text "^$instance $direction $check (-?\[0-9.\]+|none) "]
                if {$slack ne ""} {
                    dict set boundary $session "$instance $direction $check" $slack
                }
            }
        }
    }

    # Clock insertion at the registers of every level
    # A register that no clock reaches is untimed, which fails the check.
    set text [read_report $directory/clocks.rpt]
    figure $session clocks.rpt $text {^(registers that no clock reaches)$}
    foreach {line level count} [regexp -all -inline -line {^unclocked (\S+) ([0-9]+)$} $text] {
        lappend faults "$session: $count registers in $level have no clock arrival (listed in clocks.rpt)"
    }
    foreach level $levels {
        set line [figure $session clocks.rpt $text "^(clk $level \[0-9\]+ .*)$"]
        if {$line ne ""} {
            dict set clocks $session $level [lrange $line 2 end]
        }
    }
}

# Boundaries
lappend summary "" "Worst slack (ps) of paths through each partition's pins, setup and hold"
lappend summary [format "%-12s %-10s %9s %9s %9s %9s" session instance "in setup" "in hold" "out setup" "out hold"]
foreach session $sessions {
    if {![info exists boundary] || ![dict exists $boundary $session]} continue
    foreach instance [lrange $levels 1 end] {
        set row [format "%-12s %-10s" $session $instance]
        foreach key {"input setup" "input hold" "output setup" "output hold"} {
            set value "-"
            if {[dict exists $boundary $session "$instance $key"]} {
                set value [dict get $boundary $session "$instance $key"]
            }
            append row [format " %9s" $value]
        }
        lappend summary $row
    }
}

# Clock insertion and skew across levels
lappend summary "" "clk insertion at the registers (ps): late mean, late range, and the mean's offset from the top's"
lappend summary [format "%-12s %-10s %9s %7s %17s %8s" session level registers mean "late min to max" "offset"]
foreach session $sessions {
    if {![info exists clocks] || ![dict exists $clocks $session top]} continue
    set top_mean [lindex [dict get $clocks $session top] 2]
    set earliest ""
    set latest ""
    foreach level $levels {
        if {![dict exists $clocks $session $level]} continue
        lassign [dict get $clocks $session $level] registers late_min late_mean late_max early_min
        lappend summary [format "%-12s %-10s %9d %7.1f %8.1f to %6.1f %+8.1f" $session $level $registers $late_mean \
            $late_min $late_max [expr {$late_mean - $top_mean}]]
        set earliest [expr {$earliest eq "" ? $early_min : min($earliest, $early_min)}]
        set latest [expr {$latest eq "" ? $late_max : max($latest, $late_max)}]
    }
    lappend summary [format "%-12s skew across all levels, latest late arrival less earliest early one: %.1f ps" \
        $session [expr {$latest - $earliest}]]
}

set channel [open [file join $flat_dir summary.rpt] w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

if {[llength $faults]} {
    puts ""
    puts [join [lmap fault $faults {string cat "MISS " $fault}] \n]
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: PASS"
