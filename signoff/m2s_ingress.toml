# Sign-off of the ingress partition
include = "signoff/m2s_ingress.limits.toml"
design = "designs/m2s_ingress.json"

[files]
synth = "build/flow-part/m2s_ingress/1_synth.v"
odb = "build/flow-part/m2s_ingress/8_final.odb"
gds = "build/flow-part/m2s_ingress/8_final.gds"

# Modes: the SDC reads the mode's name and holds scan_en and test_mode by it
[[mode]]
name = "func"
sdc = ["flow/m2s_ingress/m2s_ingress.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/m2s_ingress/m2s_ingress.sdc"]

# SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

# Port budgets, functional mode
# Link ports take the top's budget plus 60 ps for its port buffer and wire in the west port strip. The ports that
# face the top's own registers (station at each door, credit merge, register hub) get half the cycle.
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["door*", "deq_*", "drop_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["egr_crd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_sync_n", "port_enable"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Scan ports carry no traffic in func and are timed at clk there, as at the top. The scan outputs face the top's
# ports, so they take the top's budget plus 60 ps for its port buffer and wire.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.56]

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

# Lane rules at the doors, checked on the ingress alone: a lane's type and hit bits, and the data that an empty lane
# keeps, never reach the top's ports unless a door takes the lane, so the top's bench cannot see them.
[[extra_bench]]
top = "ingress_lanes_tb"
files = ["tb/ingress_lanes_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched into chains after placement"

# Register bus
# The ingress's fields are at most 24 bits wide, so the top byte lane of a write is not read.
[[allow]]
what = "unread_input"
names = ["csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[3]"]
reason = "write bits and the byte strobe of the top byte lane, above the ingress's 24-bit register fields"
