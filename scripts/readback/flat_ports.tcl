# Flat timing of one level at its ports, by port group, one mode and one corner (run by sta)
# The level is loaded as the flat timing check loads it: the top with its partitions, or a partition alone.

source [file dirname [info script]]/groups.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(READBACK_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set out $::env(READBACK_OUT)
set sdc $::env(READBACK_SDC)
set egress_instances {u_egress0 u_egress1 u_egress2 u_egress3}

# Inputs
set kinds [expr {$level eq "m2s_port" ? {TOP INGRESS EGRESS} : {TOP}}]
set inputs {}
foreach kind $kinds {
    foreach file {NETLIST SPEF} {
        set name READBACK_${kind}_$file
        set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
        if {![file isfile $path]} {
            puts "readback flat: missing $name ($path)"
            exit 1
        }
        dict set inputs $kind $file $path
    }
}
foreach path [list $sdc $::env(READBACK_HANDOFF_SDC)] {
    if {![file isfile $path]} {
        puts "readback flat: missing SDC $path"
        exit 1
    }
}
file mkdir $out

# Kit views as flat timing reads them
source [file dirname [info script]]/../flat_timing/kit_views.tcl
read_kit_views $platform $corner $out/liberty

# Netlists and parasitics, the top's SPEF first
foreach kind [lreverse $kinds] {
    read_verilog [dict get $inputs $kind NETLIST]
}
link_design $level
proc read_parasitics {} {
    global inputs kinds egress_instances
    read_spef [dict get $inputs TOP SPEF]
    if {"INGRESS" in $kinds} {
        read_spef -path u_ingress [dict get $inputs INGRESS SPEF]
        foreach instance $egress_instances {
            read_spef -path $instance [dict get $inputs EGRESS SPEF]
        }
    }
}
read_parasitics

# Constraints, then the parasitics again, since a load set after them is left out until they are read again. At the
# top the budgets count from the top's own registers, as at sign-off and in the hand-off SDC (budget_reference.tcl).
set ::clock_tree_built 1
if {$level eq "m2s_port"} {
    source [file dirname [info script]]/../flat_timing/budget_reference.tcl
    if {[catch {read_sdc_with_top_budgets $sdc $out/flat.sdc} message]} {
        puts "readback flat: $message"
        exit 1
    }
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# Budget reference
# The port budgets count from the register that the SDC picked nearest the mean clock arrival. Its late and early
# arrivals are where the view's budgets start. The register that the hand-off SDC names is given alongside.
report_worst_slack -max -digits 2 > $out/slack.rpt
report_worst_slack -min -digits 2 >> $out/slack.rpt
set channel [open $out/reference.rpt w]
puts $channel "kind clock pin late_ps early_ps"
proc write_arrival {channel kind clock name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $channel "$kind $clock $name missing missing"
        return
    }
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        puts $channel "$kind $clock $name unclocked unclocked"
        return
    }
    puts $channel [format "%s %s %s %.2f %.2f" $kind $clock $name [sta::time_sta_ui [$late arrival]] \
        [sta::time_sta_ui [$early arrival]]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock name
    write_arrival $channel flat $clock $name
}
set handoff [open $::env(READBACK_HANDOFF_SDC) r]
set handoff_text [read $handoff]
close $handoff
set named {}
foreach line [split $handoff_text \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] &&
        [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
        dict set named "$clock $name" 1
    }
}
foreach key [dict keys $named] {
    write_arrival $channel handoff {*}$key
}
close $channel

# Worst slack of each port group
write_groups $level $mode $out/groups.rpt
