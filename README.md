# M2S path of a CXL.mem upstream switch port

This repository holds the host-to-device (M2S) path of one upstream port of an eight-port CXL.mem memory-pooling switch,
implemented on ASAP7 at 1.0 GHz at the slow corner. Link flits come in on the west edge. The ingress partition unpacks them,
decodes each address against eight windows, translates it and queues it by class. A slot crossbar in the top level moves up
to four slots a cycle to four egress partitions, which repack the messages into their downstream ports' flits on the east
edge. The design has three levels (`m2s_port`, `m2s_ingress`, and `m2s_egress` placed four times) and 28 SRAM macros.

![The top level after placement](runs/images/m2s_port_place.png)

Figures are from commit FIGURES_COMMIT, before the clock tree: the levels are placed, not routed, so the timing figures
are estimates with placement parasitics, and nothing here is signed off yet.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | placed setup WNS: ingress +6.1 ps, egress +201 ps, top +198 ps | P4, P3, T3 |
| read request latency | at most 18 cycles | 13 | bench `latency` |
| dequeue to credit output | at most 4 cycles | 2 | bench `latency` |
| sustained slots in | 4.0 a cycle | 4.0000 | bench `workload` (B3) |
| sustained slots out of each egress | 2.0 a cycle | 2.0000 | bench `workload` (B3) |
| SLVT share | at most 28% of cells | ingress 18.3%, egress 16.5% | P4, P3 |
| utilization | 52% ingress, 54% egress | 52.4%, 54.0% | P4, P3 |
| channels between partitions | at most 12 um | spine 10 um, egress channels 8 um | floorplan |
| outline | about 1.5 times as tall as wide | 184.97 x 276.48 um (1.49) | T3 |
| SRAMs | 28 | 28 (12 in the ingress, 4 in each egress) | synthesis |
| cells (estimates) | ingress 21,000, egress 19,000, top 13,000 | ingress 43,604, egress 9,071, top 10,284 with port buffers | P4, P3, T3 |
| static IR drop | 3% per rail (2% top, 1% each partition) | not run yet | |
| setup and hold at SS and FF with extracted parasitics | no negative slack | not run yet (no clock tree or routing) | |
| sign-off | SIGNOFF PASS at every level | not run yet | |

## What is closed and what is open

Closed: the specification and interface, the review table, the two protocol models, the full-size RTL of all three levels
with 28 SRAMs, the self-checking bench (eleven runs, every output checked against a reference model, all passing), and the
four bench figures at their goals. Coverage (lines 100%, branches 99.5%) and mutants run in signoff. All three levels are
placed on the floorplan at 1.0 GHz at SS with non-negative setup slack.

Open: scan stitching, the clock trees, routing, GDS and every sign-off check that needs a layout (timing with extracted
parasitics, power, IR drop, DRC and LVS), flat timing, and the scan shift and four-state simulations. The ingress is twice
its cell estimate. `signoff/pending` lists what is known to fail.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, rates, memories, clocks and resets, and the floorplan.
- `doc/interface.rst`: ports, message formats, registers, and what happens where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the run table, a record of each run that decided something, and layout pictures.

## Tools

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts
as signed off. The protocol models need Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | what CI runs: `make ci` |
| `make lint` | Verilator lint of the RTL |
| `make bench` | signoff's lock, design and bench checks on the top |
| `make function` | the same with mutants |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make partitions` | both partitions through placement |
| `make place-m2s_port` | the top through placement, on the partitions' views |
| `make early` | `signoff run --early` on every level |
| `make ci` | function checks, the ingress through placement, the early checks and the floorplan check |

Built files go to `build/`, which may be a link to a cache folder.
