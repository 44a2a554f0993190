# Egress pins
# Lanes, credit returns, register bus, enable, reset, scan and clock on the west edge, which faces the spine and
# the crossbar station at the door. The downstream port leaves the east edge.

# West edge
place_group west 1.0 10.0 {rst_sync_n port_enable csr_* scan_en test_mode scan_in* scan_out*}
place_group west 10.5 11.5 {clk}
place_group west 12.0 43.5 {in_type* in_data*}
place_group west 44.0 47.6 {crd_*}

# East edge
place_group east 1.0 47.6 {dn_valid dn_flit_start dn_slot_type* dn_data* dn_crd_*}
