# Scan shift simulation of one level
# (tclsh scan_shift.tcl LEVEL DATABASE CHAIN_REPORT OUTPUT_DIR ?-partitions FLOW_PART_DIR? ?-swap?)
#
# With -swap, the SI pins of the first flop of chain 0 and the last flop of chain 1 are swapped in the netlist, and
# the run must fail on those chains. A level that holds partitions needs -partitions, the folder of their flows.

package require json

set usage "usage: tclsh scan_shift.tcl LEVEL DATABASE CHAIN_REPORT OUTPUT_DIR ?-partitions FLOW_PART_DIR? ?-swap?"
lassign $argv level database report output_dir
if {$output_dir eq ""} {
    error $usage
}
set mode ""
set partition_dir ""
set options [lrange $argv 4 end]
while {[llength $options]} {
    set options [lassign $options option]
    switch -- $option {
        -swap {
            set mode swap
        }
        -partitions {
            set options [lassign $options partition_dir]
            if {$partition_dir eq ""} {
                error $usage
            }
        }
        default {
            error $usage
        }
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts "scan shift: FAIL, $message"
    exit 1
}

foreach path [list $database $report] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}
file mkdir $output_dir

# Chains from the stitching report: name, flops, inverted, first flop, last flop
set chains {}
foreach line [split [read_text $report] \n] {
    if {[regexp {^scan_in\[(\d+)\]\s+(\d+)\s+(yes|no)\s+(\S+),\s+(\S+)\s*$} $line -> index length inverted first last]} {
        dict set chains $index [list $length [expr {$inverted eq "yes"}] $first $last]
    }
}
set chain_count [dict size $chains]
if {$chain_count == 0} {
    fail "no chains in $report"
}
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $chains $index]} {
        fail "$report lists no chain $index"
    }
}

# Netlist
set netlist [file join $output_dir netlist.v]
set swap {}
if {$mode eq "swap"} {
    if {$chain_count < 2} {
        fail "a swap needs two chains"
    }
    set swap [list [lindex [dict get $chains 0] 2] [lindex [dict get $chains 1] 3]]
}
file delete -force $netlist
if {[catch {
    exec env DATABASE=$database NETLIST=$netlist SWAP_FLOPS=$swap \
        openroad -exit -no_init -threads 1 scripts/scan_shift/write_netlist.tcl >& [file join $output_dir netlist.log]
}] || ![file exists $netlist]} {
    fail "OpenROAD could not write the netlist (log in [file join $output_dir netlist.log])"
}
set text [read_text $netlist]

# Ports of the level, whose netlist is its only module
if {[regexp -all -line {^module\s} $text] != 1 || ![regexp -line "^module\\s+$level\\s" $text]} {
    fail "$netlist does not hold $level alone"
}
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
    lappend ports [list $direction [string trim $range] $name]
}

# Cell models
# Combinational cells and flops come from the typical Liberty of each flavour used. Yosys writes no model of the clock
# gate, whose Liberty function is a state table, so the testbench's model of the one gate in use stands in.
set masters [lsort -unique [lmap {match master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $text] {set master}]]
set flavours [lsort -unique [lmap master $masters {
    expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] ? $flavour : [continue]}
}]]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set commands {}
foreach flavour $flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
        if {[llength $files] != 1} {
            fail "no single $group $vt typical Liberty in $libraries"
        }
        append commands "read_liberty -ignore_miss_func [lindex $files 0]; "
    }
}
set cells [file join $output_dir cells.v]
if {[catch {exec yosys -q -p "$commands write_verilog -noattr $cells" >& [file join $output_dir cells.log]}]} {
    fail "Yosys could not write the cell models (log in [file join $output_dir cells.log])"
}
set modelled [regexp -all -inline -line {^module\s+(\w+)} [read_text $cells]]
set modelled [lmap {match name} $modelled {set name}]

set models [list $cells]
set physical {}
set partitions {}
foreach master $masters {
    if {$master eq "module" || $master in $modelled} continue
    if {[file exists tb/models/$master.sv]} {
        lappend models tb/models/$master.sv
    } elseif {$partition_dir ne "" && [file isdirectory [file join $partition_dir $master]]} {
        lappend partitions $master
    } elseif {[file exists rtl/sim/$master.sv]} {
        lappend models rtl/sim/$master.sv
    } elseif {[regexp -line "^\\s*$master\\s+\\S+\\s*\\(\\);" $text] && ![regexp -line "^\\s*$master\\s+\\S+\\s*\\(\\s*\\." $text]} {
        append physical "module $master;\nendmodule\n\n"
    } else {
        fail "no simulation model of $master"
    }
}
set physical_file [file join $output_dir physical.v]
write_text $physical_file "// Cells without pins (taps, fillers), written by scripts/scan_shift/scan_shift.tcl\n\n$physical"
lappend models $physical_file

# Partition stubs
# The partitions are hard macros at this level and their own runs flush their chains. Each gets a model of its ports
# alone, taken from its final netlist or else from its stitched database, so its outputs stay undriven and the scan
# ports that reach it are not checked here.
set stubs ""
set partition_chains 0
foreach partition $partitions {
    set source [file join $partition_dir $partition 8_final.v]
    if {![file exists $source]} {
        set partition_database [file join $partition_dir $partition 5_stitch.odb]
        set source [file join $output_dir $partition.v]
        set log [file join $output_dir $partition.log]
        if {![file exists $partition_database]} {
            fail "no 8_final.v or 5_stitch.odb of the partition $partition in $partition_dir"
        }
        file delete -force $source
        if {[catch {
            exec env DATABASE=$partition_database NETLIST=$source SWAP_FLOPS= \
                openroad -exit -no_init -threads 1 scripts/scan_shift/write_netlist.tcl >& $log
        }] || ![file exists $source]} {
            fail "OpenROAD could not write the netlist of $partition (log in $log)"
        }
    }
    set partition_text [read_text $source]
    if {[regexp -all -line {^module\s} $partition_text] != 1
        || ![regexp -lineanchor "^module\\s+$partition\\s*\\(\[^)\]*\\);" $partition_text header]} {
        fail "$source does not hold $partition alone"
    }
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\S+;} $partition_text]
    if {![regexp -line {^\s*input\s+(?:\[(\d+):0\]\s+)?scan_in;} $partition_text match msb]} {
        fail "$partition in $source has no scan_in port"
    }
    set width [expr {$msb eq "" ? 1 : $msb + 1}]
    set instances [regexp -all -line "^\\s*$partition\\s+\\S+\\s*\\(" $text]
    incr partition_chains [expr {$width * $instances}]
    append stubs "$header\n[join $declarations \n]\nendmodule\n\n"
}
if {$partitions ne ""} {
    set stub_file [file join $output_dir partitions.v]
    set title "// Port-only models of [join $partitions {, }], outputs undriven, written by scripts/scan_shift/scan_shift.tcl"
    write_text $stub_file "$title\n\n$stubs"
    lappend models $stub_file
}

# Wrapper with the testbench's ports
# The design's clocks all take the shift clock, the scan controls come from the testbench, and every other input is 0.
set design [json::json2dict [read_text design.json]]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]
set connections {}
set scan_width 0
foreach port $ports {
    lassign $port direction range name
    switch -- $name {
        scan_en - test_mode {
            lappend connections ".$name ($name)"
        }
        scan_in - scan_out {
            if {![regexp {\[(\d+):0\]} $range -> msb]} {
                fail "$name of $level is not a bus from bit 0"
            }
            set scan_width [expr {$msb + 1}]
            lappend connections ".$name ($name\[$msb:0\])"
        }
        default {
            if {$name in $clocks} {
                lappend connections ".$name (scan_clock)"
            } elseif {$direction eq "input"} {
                lappend connections ".$name ('0)"
            } else {
                lappend connections ".$name ()"
            }
        }
    }
}
if {$partitions eq ""} {
    if {$scan_width != $chain_count} {
        fail "$level has $scan_width scan chain ports, the report lists $chain_count chains"
    }
} else {
    # The level's own chains come first on its scan ports, and the rest pass through to the partitions.
    if {$scan_width != $chain_count + $partition_chains} {
        fail "$level has $scan_width scan chain ports, but its report lists $chain_count chains and its partitions\
            take $partition_chains"
    }
    puts "scan shift: $partition_chains of the $scan_width scan chain ports of $level left to the partitions' own runs"
}
set wrapper [file join $output_dir scan_shift_dut.sv]
write_text $wrapper [string cat \
    "// $level in shift mode, written by scripts/scan_shift/scan_shift.tcl\n" \
    "module scan_shift_dut (\n" \
    "  input  logic        scan_clock,\n" \
    "  input  logic        scan_en,\n" \
    "  input  logic        test_mode,\n" \
    "  input  logic \[63:0\] scan_in,\n" \
    "  output logic \[63:0\] scan_out\n" \
    ");\n\n" \
    "  $level u_level (\n    [join $connections ",\n    "]\n  );\n\n" \
    "  assign scan_out\[63:$scan_width\] = '0;\n\n" \
    "endmodule\n"]

# Build and run
set image [file join $output_dir scan_shift.vvp]
set build_log [file join $output_dir build.log]
file delete -force $image
if {[catch {
    exec iverilog -g2012 -Wno-timescale -Wno-implicit-dimensions -Wno-portbind -s scan_shift_tb -o $image \
        scripts/scan_shift/scan_shift_tb.sv $wrapper $netlist {*}$models >& $build_log
}] || ![file exists $image]} {
    puts [read_text $build_log]
    fail "iverilog could not build the simulation (log in $build_log)"
}
set plusargs [list +chains=$chain_count]
dict for {index chain} $chains {
    lappend plusargs +length$index=[lindex $chain 0] +inverted$index=[lindex $chain 1]
}
set run_log [file join $output_dir run.log]
set status [catch {exec vvp -n $image {*}$plusargs >& $run_log}]
set result [read_text $run_log]
puts -nonewline $result
set passed [regexp -line {^SCAN_SHIFT PASS$} $result]
set failed [regexp -line {^SCAN_SHIFT FAIL$} $result]

if {$mode eq ""} {
    if {$status || !$passed || $failed} {
        fail "$level (log in $run_log)"
    }
    puts "scan shift: PASS, $chain_count chains of $level flushed"
    exit 0
}

# The swapped netlist must fail on the two chains whose pins were swapped, and not by a crash
set caught [regexp -all -line {^SCAN chain [01]: FAIL} $result]
if {$status || $passed || !$failed || $caught != 2} {
    fail "the netlist with [join $swap { and }] swapped was not caught on chains 0 and 1 (log in $run_log)"
}
puts "scan shift fault test: PASS, the swap of [join $swap { and }] fails chains 0 and 1"
exit 0
