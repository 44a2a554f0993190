# Setup and hold values of a partition's timing view, taken from the derated timing of its session
#
# write_timing_model leaves the derates out of the checks that it writes at the inputs: each setup and hold value of
# the view equals the partition's underated timing. The top applies its derates to the view's delay arcs but never
# to its checks, so the top read hold at the inputs better than flat timing did, by 5% of the partition's clock
# latency and of the input's path: 17 ps at FF on the ingress's egr_crd_req[2] (225.8 ps in the view, 243.0 ps in the
# partition's derated timing). These procedures write every check value again from the session's derated timing.
#
# With an input delay of zero at an input, a hold value is minus the input's min slack and a setup value is the
# period less its max slack, rising and falling data apart. The same figures taken once more with the derates at 1.0
# must equal the view's own values: that shows each figure lands on its arc, and the rewrite stops otherwise.

# An unconstrained input's slack reads INF, which Tcl also takes for a number
proc finite_figure {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Setup and hold figures of every input but the clock: a dict of port -> {setup|hold} -> {rise|fall} -> ps
proc view_check_figures {clock_port} {
    set period [get_property [get_clocks clk] period]
    set figures [dict create]
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name eq $clock_port} continue
        foreach edge {rise fall} {
            set hold [get_property $port slack_min_$edge]
            set setup [get_property $port slack_max_$edge]
            if {[finite_figure $hold]} {
                dict set figures $name hold $edge [expr {-$hold}]
            }
            if {[finite_figure $setup]} {
                dict set figures $name setup $edge [expr {$period - $setup}]
            }
        }
    }
    return $figures
}

# All delay derates of the view's SDC at 1.0
proc clear_view_derates {} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
    }
    set srams [get_lib_cells -quiet */fakeregfile_*]
    if {[llength $srams]} {
        set_timing_derate -early 1.0 -cell_delay $srams
        set_timing_derate -late 1.0 -cell_delay $srams
    }
}

# Rewrite the check values of a view in place. plain holds the underated figures, derated the ones to write; a value
# further than tolerance ps from its plain figure, an arc without a figure or a figure without an arc stops it.
proc rewrite_view_checks {lib plain derated {tolerance 0.05}} {
    set channel [open $lib r]
    set lines [split [read $channel] \n]
    close $channel

    set pin ""
    set type ""
    set edge ""
    set rewritten 0
    set worst_shift 0.0
    set worst_arc ""
    set seen [dict create]
    set output {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
            set edge $name
        } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail] &&
                  $type in {setup_rising hold_rising}} {
            set check [string map {_rising ""} $type]
            if {![dict exists $plain $pin $check $edge] || ![dict exists $derated $pin $check $edge]} {
                error "view checks: $lib: no figure for the $check check of $pin, $edge"
            }
            set expected [dict get $plain $pin $check $edge]
            if {abs($value - $expected) > $tolerance} {
                error [format "view checks: %s: %s %s %s reads %.3f ps in the view, %.3f ps underated here" \
                    $lib $pin $check $edge $value $expected]
            }
            set new [dict get $derated $pin $check $edge]
            if {abs($new - $value) > abs($worst_shift)} {
                set worst_shift [expr {$new - $value}]
                set worst_arc "$pin $check $edge"
            }
            set line [format "%s%.5f%s" $head $new $tail]
            dict set seen $pin $check $edge 1
            incr rewritten
        }
        lappend output $line
    }

    # Every figure must have found its arc
    dict for {name checks} $derated {
        dict for {check edges} $checks {
            foreach edge [dict keys $edges] {
                if {![dict exists $seen $name $check $edge]} {
                    error "view checks: $lib: $name has a $check figure ($edge) but no such arc in the view"
                }
            }
        }
    }
    if {!$rewritten} {
        error "view checks: $lib: no setup or hold value found"
    }

    set channel [open $lib.checks w]
    puts -nonewline $channel [join $output \n]
    close $channel
    file rename -force $lib.checks $lib
    puts [format "view checks: %d values of %s written with the derates, the largest change %+.2f ps (%s)" \
        $rewritten [file tail $lib] $worst_shift $worst_arc]
}
