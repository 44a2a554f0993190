# Four-state run of m2s_port in Icarus (tclsh fourstate.tcl OUTPUT_DIR ?FAULTY_FILE?)
#
# With a faulty file, the module that it defines replaces the RTL file of that name, and the run must fail with
# unknown outputs.

package require json

lassign $argv output_dir faulty_file
if {$output_dir eq ""} {
    error "usage: tclsh fourstate.tcl OUTPUT_DIR ?FAULTY_FILE?"
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Sources
set design [json::json2dict [read_text design.json]]
set rtl_files [dict get $design files]
set models [list rtl/sim/fakeregfile_64x64.sv rtl/sim/fakeregfile_32x46.sv tb/models/ICGx1_ASAP7_75t_L.sv]

if {$faulty_file ne ""} {
    if {![regexp -line {^\s*module\s+(\w+)} [read_text $faulty_file] -> module]} {
        error "fourstate: $faulty_file defines no module"
    }
    set index [lsearch -exact $rtl_files rtl/$module.sv]
    if {$index < 0} {
        error "fourstate: design.json has no rtl/$module.sv to replace"
    }
    set rtl_files [lreplace $rtl_files $index $index $faulty_file]
}

foreach path [concat $rtl_files $models] {
    if {![file exists $path]} {
        error "fourstate: missing $path"
    }
}

# Build
# Icarus warns that constant part selects in always_comb make the process sensitive to the whole vector. That costs
# only simulation time, so those lines are filtered from the log shown.
file mkdir $output_dir
set image [file join $output_dir fourstate.vvp]
set build_log [file join $output_dir build.log]
file delete -force $image
set status [catch {
    exec iverilog -g2012 -Wall -Wno-timescale -s fourstate_tb -o $image \
        {*}$rtl_files {*}$models scripts/fourstate/fourstate_tb.sv >& $build_log
}]
set messages [lsearch -all -inline -not -regexp [split [read_text $build_log] \n] {sorry: constant selects|^$}]
if {$status || ![file exists $image]} {
    puts [join $messages \n]
    puts "fourstate: FAIL, iverilog could not build the bench (log in $build_log)"
    exit 1
}

# Any other warning means that Icarus reads some RTL otherwise than intended (an implicit net, for example), so the
# run would not show the RTL's own unknowns.
if {[llength $messages]} {
    puts [join $messages \n]
    puts "fourstate: FAIL, iverilog warned about the sources (log in $build_log)"
    exit 1
}

# Run
set run_log [file join $output_dir run.log]
set status [catch {exec vvp -n $image >& $run_log}]
set text [read_text $run_log]
puts -nonewline $text
set passed [regexp -line {^FOURSTATE PASS$} $text]
set failed [regexp -line {^FOURSTATE FAIL$} $text]
set unknown 0
regexp -line {^FOURSTATE \d+ cycles checked after reset, (\d+) unknown values} $text -> unknown

if {$faulty_file eq ""} {
    if {$status || !$passed || $failed} {
        puts "fourstate: FAIL (log in $run_log)"
        exit 1
    }
    puts "fourstate: PASS"
    exit 0
}

# The faulty file must be caught by an unknown output, not by a crash or an unfinished run
if {$passed || !$failed || $unknown == 0} {
    puts "fourstate fault test: FAIL, $faulty_file was not caught as unknown outputs (log in $run_log)"
    exit 1
}
puts "fourstate fault test: PASS, $faulty_file caught ($unknown unknown values)"
exit 0
