# Deliberate test fault: the top's constraints with the port budgets counted from the clock's edge at the port, with no
# reference register, which flat timing must refuse, since it could not count them from the top's registers
# Top level of the M2S path, in ps and fF
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
# aclk is clk divided by two in the switch's clock unit, with rising edges aligned at our boundary, so the two are
# timed together and the register bus between them needs no synchroniser. In shift both ports carry the scan clock.
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
    create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
} else {
    create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
    create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports aclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Sign-off holds scan_en and test_mode at 0 in func and at 1 in shift. The flow leaves them free, so that it also
# repairs the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set shifting [expr {$mode eq "shift"}]
    set_case_analysis $shifting [get_ports scan_en]
    set_case_analysis $shifting [get_ports test_mode]
} else {
    # In the flow the two are timed at the shift period: they only ever change in shift, at 100 MHz, and func holds
    # them at 0. Without this the flow would build their trees for 1 GHz.
    set test_controls [get_ports {scan_en test_mode}]
    set_multicycle_path 10 -setup -from $test_controls -to [get_clocks clk]
    set_multicycle_path 9 -hold -from $test_controls -to [get_clocks clk]
    set_multicycle_path 5 -setup -end -from $test_controls -to [get_clocks aclk]
    set_multicycle_path 4 -hold -end -from $test_controls -to [get_clocks aclk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs sit inside the partitions and appear here only in flat timing. They have only a typical view, so they
# take 10% on each side.
set sram_cells [get_lib_cells -quiet */fakeregfile_*]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Port budgets, from the mean clock arrival at the registers
set core_clock [list -clock clk]
set bus_clock [list -clock aclk]
set link_inputs [get_ports lnk_* -filter "direction == input"]
set link_outputs [get_ports lnk_* -filter "direction == output"]
set credit_outputs [get_ports crd_*]
set downstream_inputs [get_ports dn* -filter "direction == input"]
set downstream_outputs [get_ports dn* -filter "direction == output"]
set bus_inputs [get_ports axi_* -filter "direction == input"]
set bus_outputs [get_ports axi_* -filter "direction == output"]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
    # Scan shift: 4 ns of the 10 ns cycle on every port
    set core_inputs [concat $link_inputs $downstream_inputs $test_inputs]
    set core_outputs [concat $link_outputs $credit_outputs $downstream_outputs $test_outputs]
    set_input_delay {*}$core_clock -max 4000 $core_inputs
    set_input_delay {*}$core_clock -min 0 $core_inputs
    set_output_delay {*}$core_clock -max 4000 $core_outputs
    set_output_delay {*}$core_clock -min 0 $core_outputs
    set_input_delay {*}$bus_clock -max 4000 $bus_inputs
    set_input_delay {*}$bus_clock -min 0 $bus_inputs
    set_output_delay {*}$bus_clock -max 4000 $bus_outputs
    set_output_delay {*}$bus_clock -min 0 $bus_outputs
} else {
    # Link, west edge
    set_input_delay {*}$core_clock -max 400 $link_inputs
    set_input_delay {*}$core_clock -min 0 $link_inputs
    set_output_delay {*}$core_clock -max 550 $link_outputs
    set_output_delay {*}$core_clock -min 0 $link_outputs

    # Credit return to the sibling's packer, west edge
    set_output_delay {*}$core_clock -max 550 $credit_outputs
    set_output_delay {*}$core_clock -min 0 $credit_outputs

    # Downstream ports, east edge
    set_input_delay {*}$core_clock -max 450 $downstream_inputs
    set_input_delay {*}$core_clock -min 0 $downstream_inputs
    set_output_delay {*}$core_clock -max 500 $downstream_outputs
    set_output_delay {*}$core_clock -min 0 $downstream_outputs

    # AXI4-Lite, south edge
    set_input_delay {*}$bus_clock -max 900 $bus_inputs
    set_input_delay {*}$bus_clock -min 0 $bus_inputs
    set_output_delay {*}$bus_clock -max 900 $bus_outputs
    set_output_delay {*}$bus_clock -min 0 $bus_outputs

    # Scan ports carry no traffic here. They are still timed at clk, as in the partitions, so that the flow, which
    # leaves scan_en free, repairs hold on the shift paths and closes scan_en's tree with room to spare.
    set_input_delay {*}$core_clock -max 500 $test_inputs
    set_input_delay {*}$core_clock -min 0 $test_inputs
    set_output_delay {*}$core_clock -max 500 $test_outputs
    set_output_delay {*}$core_clock -min 0 $test_outputs
}

# Resets
# rst_n and aresetn are asynchronous to their clocks and reach only the first stage of their two-flop synchronisers.
# The bound keeps the wire from the south pins to that stage well inside a cycle.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# A hold check means nothing on a raw reset, which has no fixed phase to either clock.
set_false_path -hold -from [get_ports {rst_n aresetn}]
