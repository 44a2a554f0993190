# Sign-off of the top level on the changed egress
# The settings below the [frozen] table are those of the top's own configuration. That file can't be included, since
# its design and files would add to these, so they are repeated here and must follow it.
include = ["signoff/m2s_port.limits.toml", "signoff/m2s_port.bumps.toml"]
design = "$eco_rtl/design.json"

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "aclk"]]

# The changed egress's views, and the top's folder of the ECO stage
[vars]
views = "build/flow-top-eco/views"
eco_top = "build/flow-top-eco"
eco_egress = "build/flow-eco/m2s_egress"
eco_rtl = "build/rtl-eco"

[files]
synth = "$eco_top/1_synth.v"
odb = "$eco_top/7_final.odb"
gds = "$eco_top/7_final.gds"

# The change keeps the egress's outline and pins, so the top's own cells and wires stay as they were, and only its
# final stage runs again, with the changed egress in the views and the GDS merge. The top's final database is then the
# frozen one, which a [frozen] table cannot start from (signoff stops with "frozen.start is the final layout itself"),
# so the ECO stage compares the changed egress's abstract with the frozen one instead.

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
gds = "$eco_egress/8_final.gds"
lib = { slow = "$views/m2s_egress_slow.lib", typical = "$views/m2s_egress_typical.lib", fast = "$views/m2s_egress_fast.lib" }
# The changed egress is signed off under its own configuration's name
report = "build/signoff/m2s_egress_eco/report.json"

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
