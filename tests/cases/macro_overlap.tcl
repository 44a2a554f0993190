# Deliberate test fault: a placed ingress with one data SRAM moved onto its neighbour, which check_stage must refuse
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {$inst getName} else continue}]]
set first [$block findInst [lindex $macros 0]]
set second [$block findInst [lindex $macros 1]]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
write_db $::env(LEVEL_DIR)/4_place.odb
