# Sign-off of the top level, with both partitions as hardened blocks
include = "signoff/m2s_port.limits.toml"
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

# Supply from the bumps
# Bumps sit on a 50 um grid from (25, 25) over the whole die, VDD and VSS alternating. Each is fed at six points on
# the two M9 straps of its net under its 16 um pad (straps every 8 um, VDD from x = 4 and VSS from x = 8). The row
# at y = 275 overhangs the die's north edge and keeps the four points inside it.
[power]
sources.VDD = [
  ["M9", 20.0, 19.0], ["M9", 20.0, 25.0], ["M9", 20.0, 31.0], ["M9", 28.0, 19.0], ["M9", 28.0, 25.0], ["M9", 28.0, 31.0],
  ["M9", 124.0, 19.0], ["M9", 124.0, 25.0], ["M9", 124.0, 31.0], ["M9", 132.0, 19.0], ["M9", 132.0, 25.0], ["M9", 132.0, 31.0],
  ["M9", 68.0, 69.0], ["M9", 68.0, 75.0], ["M9", 68.0, 81.0], ["M9", 76.0, 69.0], ["M9", 76.0, 75.0], ["M9", 76.0, 81.0],
  ["M9", 172.0, 69.0], ["M9", 172.0, 75.0], ["M9", 172.0, 81.0], ["M9", 180.0, 69.0], ["M9", 180.0, 75.0], ["M9", 180.0, 81.0],
  ["M9", 20.0, 119.0], ["M9", 20.0, 125.0], ["M9", 20.0, 131.0], ["M9", 28.0, 119.0], ["M9", 28.0, 125.0], ["M9", 28.0, 131.0],
  ["M9", 124.0, 119.0], ["M9", 124.0, 125.0], ["M9", 124.0, 131.0], ["M9", 132.0, 119.0], ["M9", 132.0, 125.0], ["M9", 132.0, 131.0],
  ["M9", 68.0, 169.0], ["M9", 68.0, 175.0], ["M9", 68.0, 181.0], ["M9", 76.0, 169.0], ["M9", 76.0, 175.0], ["M9", 76.0, 181.0],
  ["M9", 172.0, 169.0], ["M9", 172.0, 175.0], ["M9", 172.0, 181.0], ["M9", 180.0, 169.0], ["M9", 180.0, 175.0], ["M9", 180.0, 181.0],
  ["M9", 20.0, 219.0], ["M9", 20.0, 225.0], ["M9", 20.0, 231.0], ["M9", 28.0, 219.0], ["M9", 28.0, 225.0], ["M9", 28.0, 231.0],
  ["M9", 124.0, 219.0], ["M9", 124.0, 225.0], ["M9", 124.0, 231.0], ["M9", 132.0, 219.0], ["M9", 132.0, 225.0], ["M9", 132.0, 231.0],
  ["M9", 68.0, 269.0], ["M9", 68.0, 275.0], ["M9", 76.0, 269.0], ["M9", 76.0, 275.0], ["M9", 172.0, 269.0], ["M9", 172.0, 275.0],
  ["M9", 180.0, 269.0], ["M9", 180.0, 275.0],
]
sources.VSS = [
  ["M9", 72.0, 19.0], ["M9", 72.0, 25.0], ["M9", 72.0, 31.0], ["M9", 80.0, 19.0], ["M9", 80.0, 25.0], ["M9", 80.0, 31.0],
  ["M9", 168.0, 19.0], ["M9", 168.0, 25.0], ["M9", 168.0, 31.0], ["M9", 176.0, 19.0], ["M9", 176.0, 25.0], ["M9", 176.0, 31.0],
  ["M9", 24.0, 69.0], ["M9", 24.0, 75.0], ["M9", 24.0, 81.0], ["M9", 32.0, 69.0], ["M9", 32.0, 75.0], ["M9", 32.0, 81.0],
  ["M9", 120.0, 69.0], ["M9", 120.0, 75.0], ["M9", 120.0, 81.0], ["M9", 128.0, 69.0], ["M9", 128.0, 75.0], ["M9", 128.0, 81.0],
  ["M9", 72.0, 119.0], ["M9", 72.0, 125.0], ["M9", 72.0, 131.0], ["M9", 80.0, 119.0], ["M9", 80.0, 125.0], ["M9", 80.0, 131.0],
  ["M9", 168.0, 119.0], ["M9", 168.0, 125.0], ["M9", 168.0, 131.0], ["M9", 176.0, 119.0], ["M9", 176.0, 125.0], ["M9", 176.0, 131.0],
  ["M9", 24.0, 169.0], ["M9", 24.0, 175.0], ["M9", 24.0, 181.0], ["M9", 32.0, 169.0], ["M9", 32.0, 175.0], ["M9", 32.0, 181.0],
  ["M9", 120.0, 169.0], ["M9", 120.0, 175.0], ["M9", 120.0, 181.0], ["M9", 128.0, 169.0], ["M9", 128.0, 175.0], ["M9", 128.0, 181.0],
  ["M9", 72.0, 219.0], ["M9", 72.0, 225.0], ["M9", 72.0, 231.0], ["M9", 80.0, 219.0], ["M9", 80.0, 225.0], ["M9", 80.0, 231.0],
  ["M9", 168.0, 219.0], ["M9", 168.0, 225.0], ["M9", 168.0, 231.0], ["M9", 176.0, 219.0], ["M9", 176.0, 225.0], ["M9", 176.0, 231.0],
  ["M9", 24.0, 269.0], ["M9", 24.0, 275.0], ["M9", 32.0, 269.0], ["M9", 32.0, 275.0], ["M9", 120.0, 269.0], ["M9", 120.0, 275.0],
  ["M9", 128.0, 269.0], ["M9", 128.0, 275.0],
]
