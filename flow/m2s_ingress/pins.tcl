# Ingress pins
# Link on the west edge. Each lane copy leaves the east edge opposite its egress door, beside the credit returns
# from that egress. Egress K stands at 69.29K um from the partition's foot and is 61.29 um tall. Dequeue and drop
# events leave the south edge at its west end, towards the credit merge, and the register bus, enable, reset, scan
# and clock come from the spine's foot at the south-east corner.

# West edge
place_group west 1.0 [expr {$die_height - 1.0}] {lnk_valid lnk_flit_start lnk_slot_type* lnk_data* lnk_credit}

# East edge
# At each door, a crossbar station in the spine takes the four lanes onto the egress's two: bit B of every lane feeds
# both station multiplexers, whose registers drive the egress's pins in_data[B] (lower half of its west edge) and
# in_data[128+B] (upper half), 21.5 um apart. The lanes therefore leave bit by bit, the four lanes' bit B side by side,
# in bit order over the door, so that each bit's multiplexers can stand beside its four pins and only their two outputs
# run along the spine. Lane by lane (a quarter of the door each), every lane net spanned 20 um or more of the spine,
# and door 0, where the register bus also runs, kept its routing markers (M3 and M5 82% full at y = 52 um).
# The slot types and hits, which select the multiplexers of every bit, leave at the middle of the door, and the credit
# returns at its top, beside the egress's credit pins.
set egress_height 61.29
set egress_pitch [expr {$egress_height + 8.0}]
set slot_bits 128
proc exact_port {name} {
    return [string map {[ \\[ ] \\]} $name]
}
foreach door {0 1 2 3} {
    set bottom [expr {$egress_pitch * $door}]
    set top [expr {min($bottom + $egress_height - 0.55, $die_height - 1.0)}]
    set order {}
    for {set bit 0} {$bit < $slot_bits} {incr bit} {
        if {$bit == $slot_bits / 2} {
            lappend order door${door}_lane_type* door${door}_lane_hit*
        }
        for {set lane 0} {$lane < 4} {incr lane} {
            lappend order [exact_port "door${door}_lane_data\[[expr {$lane * $slot_bits + $bit}]\]"]
        }
    }
    lappend order [exact_port "egr_crd_req\[$door\]"] [exact_port "egr_crd_rwd\[$door\]"]
    place_group east [expr {$bottom + 0.5}] $top $order
}

# South edge
place_group south 1.0 14.0 {deq_* drop_*}
place_group south [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}] {clk}
place_group south [expr {$die_width / 2 + 2.0}] [expr {$die_width - 1.0}] \
    {rst_sync_n port_enable csr_* scan_en test_mode scan_in* scan_out*}
