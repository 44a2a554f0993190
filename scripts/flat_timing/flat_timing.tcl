# Flat timing of the top and its five partition instances, one mode and one corner a session (run by sta)

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set out $::env(FLAT_OUT)
set sdc $::env(FLAT_SDC)
set egress_instances {u_egress0 u_egress1 u_egress2 u_egress3}

# Inputs
# A missing file stops the session here, so that no level is timed without its netlist or its parasitics.
set inputs {}
foreach level {TOP INGRESS EGRESS} {
    foreach kind {NETLIST SPEF} {
        set name FLAT_${level}_$kind
        set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
        if {![file isfile $path]} {
            puts "flat timing: missing $name ($path)"
            exit 1
        }
        dict set inputs $level $kind $path
    }
}
if {![file isfile $sdc]} {
    puts "flat timing: missing SDC $sdc"
    exit 1
}
file mkdir $out

source [file dirname [info script]]/kit_views.tcl
read_kit_views $platform $corner $out/liberty

# Netlists, the egress once for its four instances
read_verilog [dict get $inputs EGRESS NETLIST]
read_verilog [dict get $inputs INGRESS NETLIST]
read_verilog [dict get $inputs TOP NETLIST]
link_design m2s_port

# Parasitics
# The top's SPEF must come first. OpenSTA joins a partition's port net to the top's net across the instance pin only
# when the top's net is already annotated. Read the other way round, every net that crosses a boundary loses the
# partition's side of its wire.
proc read_parasitics {} {
    global inputs egress_instances
    read_spef [dict get $inputs TOP SPEF]
    read_spef -path u_ingress [dict get $inputs INGRESS SPEF]
    foreach instance $egress_instances {
        read_spef -path $instance [dict get $inputs EGRESS SPEF]
    }
}
read_parasitics

# Constraints, as signoff reads them once the tree is built, with the port budgets counted from the top's registers
source [file dirname [info script]]/budget_reference.tcl
set ::clock_tree_built 1
if {[catch {read_sdc_with_top_budgets $sdc $out/flat.sdc} message]} {
    puts "flat timing: $message"
    exit 1
}
set channel [open $out/budgets.rpt w]
puts $channel "Port budgets count from (reference register of each clock):"
puts $channel [join $flat_budget_references \n]
close $channel
set_propagated_clock [all_clocks]

# OpenSTA leaves out a load set after the parasitics until they are read again. The SDC sets the port loads, and it
# must follow the parasitics, because its port budgets pick the register nearest the mean clock arrival.
read_parasitics

# Annotation
# A driver with no load (a dummy clock load, a spare gate's output, an unused SRAM bit) has no wire to annotate and
# is left out of the count.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt r]
set lines [split [read $channel] \n]
close $channel

# A driver that can't be looked up again counts as unannotated.
set unannotated 0
foreach line $lines {
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net ""
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set pin [get_ports $name]
        set net [get_nets -quiet $name]
    }
    if {$pin ne ""} {
        if {$net eq "" || $net eq "NULL"} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs] == 0} continue
    }
    incr unannotated
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output && is_hierarchical == 0"]]
incr drivers [llength [all_inputs]]
set channel [open $out/annotation.rpt a]
puts $channel "drivers $drivers"
puts $channel "loaded drivers not fully annotated $unannotated"
close $channel

# Slack
report_worst_slack -max -digits 2 > $out/slack.rpt
report_worst_slack -min -digits 2 >> $out/slack.rpt
report_tns -max -digits 2 >> $out/slack.rpt
report_tns -min -digits 2 >> $out/slack.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 2 > $out/setup.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 2 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 2 > $out/hold.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 2 >> $out/hold.rpt

# Paths across the partitions' boundaries
# Each line gives the worst path into and out of one instance, then its worst paths follow in full.
set channel [open $out/boundary.rpt w]
puts $channel "instance direction check slack_ps startpoint endpoint"
close $channel
foreach instance [concat u_ingress $egress_instances] {
    foreach direction {input output} {
        set pins [get_pins $instance/* -filter "direction == $direction"]
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                set line "$instance $direction $check none - -"
            } else {
                set worst [lindex $ends 0]
                foreach end $ends {
                    if {[get_property $end slack] < [get_property $worst slack]} {
                        set worst $end
                    }
                }
                set line [format "%s %s %s %.2f %s %s" $instance $direction $check [get_property $worst slack] \
                    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            }
            set channel [open $out/boundary.rpt a]
            puts $channel $line
            close $channel
        }
    }
}
foreach instance [concat u_ingress $egress_instances] {
    foreach side {max min} {
        report_checks -through [get_pins $instance/*] -path_delay $side -group_path_count 5 -format end -digits 2 \
            >> $out/boundary.rpt
        report_checks -through [get_pins $instance/*] -path_delay $side -fields {fanout cap slew} -digits 2 \
            >> $out/boundary.rpt
    }
}

# Clock insertion delay at the registers of each level
# The late arrival of the rising edge is the insertion delay, and the early one gives the spread that hold sees.
set latencies {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set level top
    regexp {^(u_ingress|u_egress[0-3])/} $name -> level
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        dict lappend unclocked $level $name
        continue
    }
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    dict lappend latencies "$clock $level" [list [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
}
set channel [open $out/clocks.rpt w]
puts $channel "clock level registers late_min_ps late_mean_ps late_max_ps early_min_ps"
dict for {key values} $latencies {
    set late [lmap value $values {lindex $value 0}]
    set early [lmap value $values {lindex $value 1}]
    puts $channel [format "%s %d %.1f %.1f %.1f %.1f" $key [llength $values] [tcl::mathfunc::min {*}$late] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}
puts $channel ""
puts $channel "registers that no clock reaches"
dict for {level names} $unclocked {
    puts $channel [format "unclocked %s %d" $level [llength $names]]
    foreach name $names {
        puts $channel "  $name"
    }
}
close $channel
