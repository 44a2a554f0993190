# Sign-off of the egress partition after the late change to the grant rule
# The settings below the [frozen] table are those of the egress's own configuration. That file can't be included,
# since its design and files would add to these, so they are repeated here and must follow it.
include = "signoff/m2s_egress.limits.toml"
design = "$eco_rtl/m2s_egress.json"

# A dry run on another start names its own folders: -D eco_dir=... -D eco_rtl=...
[vars]
eco_dir = "build/flow-eco/m2s_egress"
eco_rtl = "build/rtl-eco"

[files]
synth = "$eco_dir/1_synth.v"
odb = "$eco_dir/8_final.odb"
gds = "$eco_dir/8_final.gds"

# The change starts from the signed-off final database, as copied by the ECO stage, so that a later run of the
# partition flow does not move the start. Logic, placement and routing change by design; the boundary does not.
[frozen]
start = "$eco_dir/0_start.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Changed cells over the start's, in percent: added, removed and resized cells from the frozen check's figures.
# Rewired cells are not among signoff's figures, so the whole share with them is scripts/eco_share.py's, which the
# ECO stage runs against the same limit.
[[goal]]
figure = "eco_cell_share_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# Longest wait of a ready RwD, in flits passed over, over every bench run: granted at least once every 16 flits
[[goal]]
figure = "bench_max_rwd_wait_flits"
max = 15

# Modes: the SDC reads the mode's name and holds scan_en and test_mode by it
[[mode]]
name = "func"
sdc = ["flow/m2s_egress/m2s_egress.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/m2s_egress/m2s_egress.sdc"]

# SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# Port budgets, functional mode
# Downstream ports take the top's budget plus 60 ps for its port buffer and wire in the east port strip. The ports
# that face the top's own registers (station at the door, register hub) get half the cycle.
[[timing.port]]
name = ["dn_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_sync_n", "port_enable"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Scan ports carry no traffic in func and are timed at clk there, half a cycle each side as at the top
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched into chains after placement"

# Register bus
# The egress's fields are at most 6 bits wide and written by the low byte lane, so the upper read bits are zero
# and the upper write bits and byte strobes are not read.
[[allow]]
what = "constant_output"
names = ["csr_rdata[6]", "csr_rdata[7]", "csr_rdata[8]", "csr_rdata[9]", "csr_rdata[10]", "csr_rdata[11]", "csr_rdata[12]", "csr_rdata[13]", "csr_rdata[14]", "csr_rdata[15]", "csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "read bits above the egress's 6-bit register fields, zero by the register map"

[[allow]]
what = "unread_input"
names = ["csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "write bits and byte strobes above the egress's 6-bit register fields, ignored by the register map"
