# Partition timing views, in ps and fF

# Drivers, uncertainty and port delays are left out. write_timing_model would count a clock port's driving cell
# into every arc, and the top applies its own around the views.

# Clock
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
