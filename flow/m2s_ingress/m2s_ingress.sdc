# Ingress partition, in ps and fF
source /opt/signoff/sdc.tcl

# Modes func and shift, as signoff names them. The flow leaves the mode unset and times func with the test controls
# free, so that its repairs also buffer scan_en and mend the paths that it starts.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# scan_en and test_mode are held by the mode: 0 for functional operation, 1 for scan shift.
if {$mode ne "flow"} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port budgets
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Link, through the top's west port strip: the top's 400 ps (input) and 550 ps (beat credit) plus 60 ps for
    # its port buffer and wire
    set link_inputs [get_ports lnk_* -filter "direction == input"]
    set link_outputs [get_ports lnk_* -filter "direction == output"]
    set_input_delay {*}$outside -max 460 $link_inputs
    set_input_delay {*}$outside -min 0 $link_inputs
    set_output_delay {*}$outside -max 610 $link_outputs
    set_output_delay {*}$outside -min 0 $link_outputs

    # Lane copies out and egress credits in, one cycle to or from the crossbar station at each door, split evenly
    # with the top
    set_output_delay {*}$outside -max 500 [get_ports door*_*]
    set_output_delay {*}$outside -min 0 [get_ports door*_*]
    set_input_delay {*}$outside -max 500 [get_ports egr_crd_*]
    set_input_delay {*}$outside -min 0 [get_ports egr_crd_*]

    # Dequeue and drop events to the credit merge in the south strip, split evenly with the top
    set_output_delay {*}$outside -max 500 [get_ports {deq_* drop_*}]
    set_output_delay {*}$outside -min 0 [get_ports {deq_* drop_*}]

    # Register bus and port enable from the top's hub, split evenly with the top
    set_input_delay {*}$outside -max 500 [get_ports {csr_* port_enable} -filter "direction == input"]
    set_input_delay {*}$outside -min 0 [get_ports {csr_* port_enable} -filter "direction == input"]
    set_output_delay {*}$outside -max 500 [get_ports csr_* -filter "direction == output"]
    set_output_delay {*}$outside -min 0 [get_ports csr_* -filter "direction == output"]

    # Reset, re-timed at the top; the partition keeps 600 ps for its buffer tree
    set_input_delay {*}$outside -max 400 [get_ports rst_sync_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_sync_n]

    # Scan, also timed at the functional clock: the flow's repairs see scan_en, and the chains once stitched
    if {$mode eq "flow"} {
        set_input_delay {*}$outside -max 4000 [get_ports {scan_en test_mode}]
        set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
        # The test controls change only in scan shift, at its 10 ns period, so the flow gives their trees the
        # shift budget of 6 ns rather than one functional cycle.
        set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
        set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
    }
    set_input_delay {*}$outside -max 500 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]
    # The scan outputs go straight to the top's ports on the south edge, so the top's port buffer and wire come on
    # top of its 500 ps. At 500 ps here, with no room for them, scan_out[15] missed by 34 ps at the top (S26).
    set_output_delay {*}$outside -max 560 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
