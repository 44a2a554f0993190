# Final database, netlists and parasitics of the routed top
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
source $::env(REPOSITORY)/flow/common/post_route.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)

load_top_stage $stage_dir $views 6_repair {slow fast} 1
set block [ord::get_db_block]

# Nets named like an instance
# The tree's delay buffers and their output nets share a name, which a netlist puts in one name space, and which
# Yosys then refuses. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

# Database and DEF, with via names of the top's own in the DEF that the GDS is streamed from, then parasitics again
# under the new net names
source $::env(REPOSITORY)/flow/common/def_vias.tcl
write_routed_stage $stage_dir/7_final {prefix_def_vias $stage_dir/7_final.def m2s_port}

# Netlists, without and with supply pins
write_verilog $stage_dir/7_final.v
write_verilog -include_pwr_gnd $stage_dir/7_final_power.v
