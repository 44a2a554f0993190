# Egress pins
# Lanes, credit returns, register bus, enable, reset, scan and clock on the west edge, which faces the spine and
# the crossbar station at the door. The downstream port leaves the east edge.

# West edge
place_group west 1.0 10.0 {rst_sync_n port_enable csr_* scan_en test_mode scan_in* scan_out*}
place_group west 10.5 11.5 {clk}
place_group west 12.0 [expr {$die_height - 5.3}] {in_type* in_data*}
place_group west [expr {$die_height - 4.8}] [expr {$die_height - 1.0}] {crd_*}

# East edge
place_group east 1.0 [expr {$die_height - 1.0}] {dn_valid dn_flit_start dn_slot_type* dn_data* dn_crd_*}
