# M2S path of a CXL.mem upstream switch port

This repository holds the host-to-device (M2S) path of one upstream port of an eight-port CXL.mem memory-pooling switch,
implemented on ASAP7 at 1.0 GHz at the slow corner. Link flits come in on the west edge. The ingress partition unpacks them,
decodes each address against eight windows, translates it and queues it by class. A slot crossbar in the top level moves up
to four slots a cycle to four egress partitions, which repack the messages into their downstream ports' flits on the east
edge. The design has three levels (`m2s_port`, `m2s_ingress`, and `m2s_egress` placed four times) and 28 SRAM macros.

![The top level after its clock tree, on the partitions' views](runs/images/m2s_port_cts.png)

Figures are from the runs recorded in `runs/`, on the RTL of commit d72e303 (unchanged since). Except where marked, the timing
figures are estimates with placement parasitics before routing, and nothing here is signed off.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | after the clock trees, setup WNS at SS: ingress +10.0 ps, egress +145 ps, top +9.1 ps | `runs/` partition back end, T5b |
| hold | 8 ps uncertainty, FF | after the clock trees, hold WNS at FF: ingress +9.6 ps, egress +9.7 ps, top +7.7 ps | as above |
| read request latency | at most 18 cycles | 13 | bench `latency` |
| dequeue to credit output | at most 4 cycles | 2 | bench `latency` |
| sustained slots in | 4.0 a cycle | 4.0000 | bench `workload` (B3) |
| sustained slots out of each egress | 2.0 a cycle | 2.0000 | bench `workload` (B3) |
| SLVT share | at most 28% of cells | ingress 16.4%, egress 15.5%, top 25.1% (after the trees) | `make slvt-share` |
| utilization | 52% ingress, 54% egress | 52.4% and 51.8% placed; 57.7% and 56.9% after the trees' hold buffers | P4, egress 4_place |
| channels between partitions | at most 12 um | spine 12 um, egress channels 8 um | T5b |
| outline | about 1.5 times as tall as wide | 186.97 x 276.48 um (1.48) | T5b |
| SRAMs | 28 | 28 (12 in the ingress, 4 in each egress) | synthesis |
| cells (estimates) | ingress 21,000, egress 19,000, top 13,000 | placed: ingress 43,604, egress 8,517, top 10,284 with port buffers | P4, egress 4_place, T3 |
| scan | chains of at most 800 flops, balanced within 10% | ingress 12 of 779-780, egress 6 of 509-510, top 4 of 327-328 | 5_stitch, T4 |
| static IR drop | 3% per rail (2% top, 1% each partition) | not run yet | |
| setup and hold with extracted parasitics, flat timing | no negative slack | not run yet (no routed level) | |
| sign-off | SIGNOFF PASS at every level | not run yet | |

## What is closed and what is open

Closed: the specification and interface, the review table, the two protocol models, the full-size RTL of all three levels
with 28 SRAMs, the self-checking bench (eleven runs, every output checked against a reference model, all passing), and the
four bench figures at their goals. Coverage (lines 100%, branches 99.5%) and mutants pass in signoff; two mutants survive,
one that changes no output and one that only delays a data read. All three levels are placed on the floorplan at 1.0 GHz
at SS, scan chains are stitched at every level and flush in the shift simulation (partitions), and the clock trees are
built at every level with non-negative setup and hold slack before routing.

Open: routing of the ingress (its global route did not converge) and of the top (its detailed route stood at 2,010 markers
in the spine). The egress is routed with no violations and has a GDS, at +124.5 ps setup (SS) and -2.1 ps hold (FF, one
endpoint) with its extracted parasitics, but no sign-off run yet. Also open: every sign-off check that needs a routed
layout (timing with extracted parasitics, power, IR drop, DRC and LVS), flat timing on routed views, the top's scan shift
simulation, and RTL freeze. The ingress is twice its cell estimate. No whole sign-off run has been made yet, so
`signoff/pending` holds only the known miss of the project's own flat timing.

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
| `make ci` | function checks, the ingress through placement, the early checks on every level, the four-state run, and the placement, floorplan and scan checks with their failing inputs |
| `make fourstate`, `make scan-shift`, `make flat-timing`, `make slvt-share` | the project's own checks |

Built files go to `build/`, which may be a link to a cache folder.
