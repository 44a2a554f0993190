# Deliberate test fault: a placed ingress with 4,000 unplaced DECAPx10 cells, 5% of its core, which the floorplan check
# must count against the utilization target
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
for {set index 0} {$index < 4000} {incr index} {
    odb::dbInst_create $block $master test_fault_decap_$index
}
write_db $::env(LEVEL_DIR)/4_place.odb
