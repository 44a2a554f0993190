# Views of one placed partition at one corner (openroad, with LEVEL, DB, CORNER and VIEWS set)
source $::env(REPOSITORY)/flow/m2s_port/views.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)

read_kit_lef
read_kit_liberty $corner
read_db $::env(DB)
read_sdc $::env(REPOSITORY)/flow/m2s_port/abstract.sdc
source $platform/setRC.tcl

# Parasitics: extracted where the database has them beside it, else from placement
set spef [file rootname $::env(DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Views
# Only one corner is loaded in this session. With several, every view gets the slow corner's clock-to-output.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
