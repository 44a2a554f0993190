# Sign-off of the top level, with both partitions as hardened blocks
# The bumps follow the outline: make bumps writes their file
include = ["signoff/m2s_port.limits.toml", "signoff/m2s_port.bumps.toml"]
design = "design.json"

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "aclk"]]

# Partition views, written by the top's flow from the partitions' databases
[vars]
views = "build/flow-top/views"

[files]
synth = "build/flow-top/1_synth.v"
odb = "build/flow-top/7_final.odb"
gds = "build/flow-top/7_final.gds"

# Modes: the SDC reads the mode's name and holds scan_en and test_mode by it
[[mode]]
name = "func"
sdc = ["flow/m2s_port/m2s_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/m2s_port/m2s_port.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

# Partitions, by their views from the partitions' final databases
[[macro]]
name = "m2s_ingress"
lef = "$views/m2s_ingress.lef"
gds = "build/flow-part/m2s_ingress/8_final.gds"
lib = { slow = "$views/m2s_ingress_slow.lib", typical = "$views/m2s_ingress_typical.lib", fast = "$views/m2s_ingress_fast.lib" }

[[macro]]
name = "m2s_egress"
lef = "$views/m2s_egress.lef"
gds = "build/flow-part/m2s_egress/8_final.gds"
lib = { slow = "$views/m2s_egress_slow.lib", typical = "$views/m2s_egress_typical.lib", fast = "$views/m2s_egress_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "outside pins, each released through a two-flop synchroniser on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode holds both synchronised resets released, so the raw resets reach no register that shifts"

# Egress read data above its register fields
# The egress drives read bits 6 to 31 at zero, so its timing view gives those pins no arc from clk, and they read as
# asynchronous at the register hub.
[[crossing]]
scheme = "static"
from = ["u_egress*.csr_rdata"]
to = ["u_csr_hub.response_data"]
reason = "constant zero: read bits above the egress's 6-bit register fields, tied inside the egress by the register map"

# Scan ports in func
# The specification budgets them in shift only. In func they carry no traffic and are timed at clk with half a
# cycle on each side, which the SDC states and this entry holds it to.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and stitched into chains after placement"
