# Kit views of one corner for flat timing, with the clock gates' view copied at run time

# Clock gates
# The kit's ICG splits CLK to GCLK into a default arc and conditional falling arcs. OpenSTA drops the default arc,
# the only rising one, once a condition holds, so with scan_en at 1 no rising edge passes any gate and shift leaves
# every gated register untimed. The run-time copy of the view keeps all three arcs without their conditions, and the
# falling edge then takes the worse of them.
proc read_gate_view {source target} {
    set channel [open $source r]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set in_gate 0
    set in_output 0
    foreach line $lines {
        if {[regexp {^\s*cell \(} $line]} {
            set in_gate [regexp {^\s*cell \(ICGx} $line]
            set in_output 0
        } elseif {[regexp {^\s*pin \((\w+)\)} $line -> pin]} {
            set in_output [expr {$pin eq "GCLK"}]
        }
        if {$in_gate && $in_output && [regexp {^\s*(when|sdf_cond) :} $line]} continue
        lappend kept $line
    }
    set channel [open $target w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    read_liberty $target
}

# Kit views of one corner
# The SRAMs ship one typical view, which serves both corners with the SDC's 10% derate.
proc read_kit_views {platform corner folder} {
    set process [dict get {slow SS fast FF} $corner]
    file mkdir $folder
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib.gz]
        }
        set sequential [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_2*.lib]
        read_gate_view $sequential $folder/[file tail $sequential]
    }
    foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
