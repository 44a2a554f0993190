# Final database, netlists and parasitics of a routed partition
source $::env(REPOSITORY)/flow/common/setup.tcl

load_stage 7_route {slow fast} 1
save_stage 8_final
write_def $level_dir/8_final.def
file copy -force $level_dir/7_route.spef $level_dir/8_final.spef

# Netlists, without and with supply pins
write_verilog $level_dir/8_final.v
write_verilog -include_pwr_gnd $level_dir/8_final_power.v
