# Timing view of one level in a wrapper, at its ports by port group, one mode and one corner (run by sta)
# The wrapper holds one instance of the view, its ports tied to the wrapper's. The hand-off SDC of the mode sets
# clocks, drivers, loads and port budgets, and the chip's derate goes onto the view's arcs.

source [file dirname [info script]]/groups.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(READBACK_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set out $::env(READBACK_OUT)
set liberty $::env(READBACK_LIBERTY)
set sdc $::env(READBACK_HANDOFF_SDC)
set reference $::env(READBACK_REFERENCE)
set delay_derate [list $::env(READBACK_DELAY_LATE) $::env(READBACK_DELAY_EARLY)]
set check_derate [list $::env(READBACK_CHECK_LATE) $::env(READBACK_CHECK_EARLY)]
set input_margin $::env(READBACK_INPUT_MARGIN)

foreach path [list $liberty $sdc $reference] {
    if {![file isfile $path]} {
        puts "readback view: missing $path"
        exit 1
    }
}
file mkdir $out

# Kit drivers and the view
set process [dict get {slow SS fast FF} $corner]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_2*.lib.gz]
read_liberty $liberty
set view_cell [lindex [get_lib_cells -quiet */$level] 0]
if {$view_cell eq ""} {
    puts "readback view: $liberty has no cell $level"
    exit 1
}

# Latest clock arrival inside the view, from its max_clock_tree_path arcs
set channel [open $liberty r]
set text [read $channel]
close $channel
set tree_paths {}
set clock_pins {}
set pin ""
set wanted 0
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set wanted 0
    } elseif {[regexp {^\s*clock : true;} $line]} {
        lappend clock_pins $pin
    } elseif {[regexp {^\s*timing_type : max_clock_tree_path;} $line]} {
        set wanted 1
    } elseif {$wanted && [regexp {^\s*values\("(-?[0-9.]+)"\);} $line -> value]} {
        dict set tree_paths $pin $value
        set wanted 0
    }
}
foreach pin $clock_pins {
    if {![dict exists $tree_paths $pin]} {
        puts "readback view: clock pin $pin of $liberty has no max_clock_tree_path"
        exit 1
    }
}
if {![dict size $tree_paths]} {
    puts "readback view: $liberty has no clock pin"
    exit 1
}

# Wrapper
set declarations {}
set connections {}
set names {}
set ports [$view_cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    if {$name in {VDD VSS}} continue
    set direction [get_property [get_lib_pins [get_full_name $view_cell]/$name] direction]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        set bits {}
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    } else {
        set range ""
    }
    if {$direction ni {input output}} {
        puts "readback view: pin $name of $level is $direction"
        exit 1
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
    lappend names $name
}
$ports finish
set channel [open $out/wrapper.v w]
puts $channel "module readback_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_view (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $out/wrapper.v
link_design readback_wrapper

# Budget reference: the late and early clock arrival at the register that flat timing counts the budgets from
set channel [open $reference r]
set lines [split [string trim [read $channel]] \n]
close $channel
set latency {}
foreach line [lrange $lines 1 end] {
    if {[lindex $line 0] ne "flat"} continue
    lassign $line kind clock pin late early
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts "readback view: no clock arrival for $clock at $pin in $reference"
        exit 1
    }
    if {[dict exists $latency $clock]} {
        puts "readback view: $reference gives two references for $clock"
        exit 1
    }
    dict set latency $clock [list $late $early]
}

# Constraints
# Each command of the hand-off SDC is read here or refused. A port delay that names a reference pin, which the
# wrapper does not have, is moved by that pin's clock arrival instead, late for a max delay and early for a min delay,
# as flat timing takes it. An input delay also takes the chip's margin for the insertion delay that the view's check
# arcs fold in. The SDC's own derates are for the netlist's cells and give way to the chip's derate of the view.
set channel [open $sdc r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set applied 0
set refused {}
set number 0
foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)} $line -> command
    switch -- $command {
        current_design {
            if {$line ne "current_design $level"} {
                lappend refused "line $number: $line, not $level"
            }
        }
        set_timing_derate {
        }
        set_input_delay - set_output_delay {
            set port_list {\[get_ports (\{[^\}]*\}|\S+)\]}
            if {![regexp "^$command (-?\[0-9.\]+) (.*) $port_list\$" $line -> value options ports]} {
                lappend refused "line $number: $command without a delay or ports"
                continue
            }
            set clock ""
            set pin ""
            regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
            regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin
            regsub {\-clock \[get_clocks \{[^\}]+\}\]} $options "" options
            regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $options "" options
            set sides {}
            set kept {}
            foreach word $options {
                switch -- $word {
                    -min - -max { lappend sides [string range $word 1 end] }
                    -add_delay - -rise - -fall - -clock_fall { lappend kept $word }
                    default { lappend refused "line $number: $command option $word" }
                }
            }
            if {$clock eq "" || [get_clocks -quiet $clock] eq ""} {
                lappend refused "line $number: $command without a known clock"
                continue
            }
            if {![llength $sides]} {
                set sides {min max}
            }
            set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            foreach side $sides {
                set delay $value
                if {$pin ne ""} {
                    if {![dict exists $latency $clock]} {
                        lappend refused "line $number: no reference arrival for $clock"
                        continue
                    }
                    lassign [dict get $latency $clock] late early
                    set arrival [expr {$side eq "max" ? $late : $early}]
                    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
                }
                if {$command eq "set_input_delay" && [dict exists $tree_paths $source]} {
                    set margin [expr {$input_margin * [dict get $tree_paths $source]}]
                    set delay [expr {$delay + ($side eq "max" ? $margin : -$margin)}]
                }
                $command $delay -clock $clock {*}$kept -$side -add_delay [get_ports [string trim $ports "{}"]]
            }
            incr applied
            continue
        }
        create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_load -
        set_driving_cell - set_max_delay - set_min_delay - set_false_path - set_multicycle_path -
        set_clock_groups - set_max_transition - set_max_capacitance - set_max_fanout - set_input_transition {
            if {[regexp {get_(pins|cells|nets)} $line]} {
                lappend refused "line $number: $command names objects inside the level"
                continue
            }
            if {[catch {eval $line} message]} {
                lappend refused "line $number: $message"
                continue
            }
        }
        default {
            lappend refused "line $number: unknown command $command"
            continue
        }
    }
    incr applied
}
if {[llength $refused]} {
    puts [join [lmap item $refused {string cat "readback view: $sdc " $item}] \n]
    exit 1
}
set_propagated_clock [all_clocks]

# Chip derate on the view's delay and check arcs
set view_instance [get_cells u_view]
set_timing_derate -late [lindex $delay_derate 0] -cell_delay $view_instance
set_timing_derate -early [lindex $delay_derate 1] -cell_delay $view_instance
set_timing_derate -late [lindex $check_derate 0] -cell_check $view_instance
set_timing_derate -early [lindex $check_derate 1] -cell_check $view_instance

set channel [open $out/view.rpt w]
puts $channel "sdc commands applied $applied"
dict for {clock values} $latency {
    puts $channel "reference $clock late_ps [lindex $values 0] early_ps [lindex $values 1]"
}
dict for {pin value} $tree_paths {
    puts $channel [format "max_clock_tree_path %s %.2f input_margin_ps %.2f" $pin $value [expr {$input_margin * $value}]]
}
puts $channel "derate delay late [lindex $delay_derate 0] early [lindex $delay_derate 1]"
puts $channel "derate check late [lindex $check_derate 0] early [lindex $check_derate 1]"
close $channel

# Worst slack of each port group
write_groups $level $mode $out/groups.rpt
report_worst_slack -max -digits 2 > $out/slack.rpt
report_worst_slack -min -digits 2 >> $out/slack.rpt
