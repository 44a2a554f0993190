# Ingress pins
# Link on the west edge. Each lane copy leaves the east edge opposite its egress door, beside the credit returns
# from that egress. Egress K stands at 69.29K um from the partition's foot and is 61.29 um tall. Dequeue and drop
# events leave the south edge at its west end, towards the credit merge, and the register bus, enable, reset, scan
# and clock come from the spine's foot at the south-east corner.

# West edge
place_group west 1.0 [expr {$die_height - 1.0}] {lnk_valid lnk_flit_start lnk_slot_type* lnk_data* lnk_credit}

# East edge
set egress_height 61.29
set egress_pitch [expr {$egress_height + 8.0}]
foreach door {0 1 2 3} {
    set bottom [expr {$egress_pitch * $door}]
    set top [expr {min($bottom + $egress_height - 0.55, $die_height - 1.0)}]
    place_group east [expr {$bottom + 0.5}] $top \
        [list door${door}_lane_type* door${door}_lane_hit* door${door}_lane_data* \
            "egr_crd_req\\\[$door\\\]" "egr_crd_rwd\\\[$door\\\]"]
}

# South edge
place_group south 1.0 14.0 {deq_* drop_*}
place_group south [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}] {clk}
place_group south [expr {$die_width / 2 + 2.0}] [expr {$die_width - 1.0}] \
    {rst_sync_n port_enable csr_* scan_en test_mode scan_in* scan_out*}
