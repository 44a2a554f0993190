# Port budgets of flat timing, counted from the same registers as at sign-off (sourced by flat_timing.tcl and by the
# read-back's flat timing, scripts/readback/flat_ports.tcl)
#
# The top's SDC counts its port budgets from the register nearest the mean clock arrival (at_mean_arrival of
# /opt/signoff/sdc.tcl). At the top the partitions are hardened blocks, which that helper leaves out, so signoff, the
# top's flow and the hand-off SDC take the mean of the top's own registers. In flat timing the partitions' registers are
# registers too, and their mean lies later: 483.8 against 472.2 ps at SS and 308.0 against 282.1 ps at FF on T31, since
# the ingress's 9,367 registers sit 15 ps (SS) and 45 ps (FF) after the top's. Flat timing then timed other budgets than
# sign-off: every input 12 ps shorter at SS, and its hold 26 ps easier at FF. read_sdc_with_top_budgets reads the SDC
# with flat_budget_reference in place of at_mean_arrival, which ranks only the registers outside the partition
# instances, with the helper's own measure.

set flat_partition_instances {u_ingress u_egress0 u_egress1 u_egress2 u_egress3}
set flat_budget_references {}

proc flat_partition_register {name} {
    global flat_partition_instances
    foreach instance $flat_partition_instances {
        if {[string match $instance/* $name]} {
            return 1
        }
    }
    return 0
}

# The words '-clock CLOCK -reference_pin PIN' for the top register nearest the mean of the top's registers
proc flat_budget_reference {clock} {
    global flat_budget_references
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "flat budget reference: $clock has no propagated arrival at any register"
    }
    set top_pins {}
    set times {}
    dict for {pin corners} $pins {
        if {[flat_partition_register [sta::get_full_name $pin]]} continue
        dict set top_pins $pin $corners
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    if {![dict size $top_pins]} {
        error "flat budget reference: $clock reaches no register of the top's own"
    }
    set top_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set ranked {}
    dict for {pin corners} $top_pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "flat budget reference: $clock reaches every top register inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set all_mean [lindex [dict values $means] 0]
    set top_mean [lindex [dict values $top_means] 0]
    set ::clock_arrival::chosen($name,$label) $pin
    lappend flat_budget_references [format "%s %s (top registers' mean %.1f ps, all levels' %.1f ps)" $name $label \
        [sta::time_sta_ui $top_mean] [sta::time_sta_ui $all_mean]]
    return [list -clock $name -reference_pin $pin]
}

# Read an SDC with flat_budget_reference in place of each at_mean_arrival, through a copy written to copy. It stops
# unless the SDC takes exactly one reference for clk and one for aclk.
proc read_sdc_with_top_budgets {sdc copy} {
    global flat_budget_references
    set flat_budget_references {}
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    set calls [regsub -all {\mat_mean_arrival\M} $text flat_budget_reference text]
    if {$calls != 2} {
        error "$sdc calls at_mean_arrival $calls times, not once for clk and once for aclk"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $copy
    if {[llength $flat_budget_references] != 2} {
        error "$sdc took [llength $flat_budget_references] budget references, not one for clk and one for aclk"
    }
}
