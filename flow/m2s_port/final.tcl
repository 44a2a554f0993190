# Final database, netlists and parasitics of the routed top
source $::env(REPOSITORY)/flow/m2s_port/views.tcl
set stage_dir $::env(STAGE_DIR)
set views $::env(VIEWS)

load_top_stage $stage_dir $views 6_route {slow fast} 1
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
write_db $stage_dir/7_final.odb
write_def $stage_dir/7_final.def

# Via names of the top's own, in the DEF that the GDS is streamed from
# pdngen names a via by its shape, and the partitions' grids make vias of the same names with other pads. The GDS
# merge joins cells of one name, which once put both pads in every supply stack and bent M5, so each via that the
# DEF defines takes the block's name as a prefix.
set channel [open $stage_dir/7_final.def]
set def [read $channel]
close $channel
if {![regexp {\nVIAS \d+ ;\n(.*?)\nEND VIAS\n} $def -> vias]} {
    error "7_final.def has no VIAS section"
}
set via_names [lmap {line name} [regexp -all -inline -line {^\s*- (\S+)} $vias] {set name}]
foreach name $via_names {
    regsub -all "\\m$name\\M" $def m2s_port_$name def
}
set channel [open $stage_dir/7_final.def w]
puts -nonewline $channel $def
close $channel
puts "final: [llength $via_names] vias of the DEF renamed m2s_port_*"

# Parasitics again, under the new names. Extraction drops the router's patches, so it comes after the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/7_final.spef

# Netlists, without and with supply pins
write_verilog $stage_dir/7_final.v
write_verilog -include_pwr_gnd $stage_dir/7_final_power.v
