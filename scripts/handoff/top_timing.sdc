# Top level timing views, in ps
# Drivers, uncertainty and port delays are left out, as in the partitions' views: write_timing_model would count
# them into every arc, and the chip applies its own. It takes no derate either (a view written with the 5% derates
# equals one written without), so the views carry plain delays and the chip applies its own OCV.

# Clocks
# aclk is clk divided by two outside the block, with rising edges aligned
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports aclk]
