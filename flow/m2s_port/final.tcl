# Final database, netlists and parasitics of the routed top
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)

load_top_stage $stage_dir $views 6_route {slow fast} 1
write_db $stage_dir/7_final.odb
write_def $stage_dir/7_final.def
file copy -force $stage_dir/6_route.spef $stage_dir/7_final.spef

# Netlists, without and with supply pins
write_verilog $stage_dir/7_final.v
write_verilog -include_pwr_gnd $stage_dir/7_final_power.v
