# M2S path of a CXL.mem upstream switch port

This repository holds the host-to-device (M2S) path of one upstream port of an eight-port CXL.mem memory-pooling switch,
implemented on ASAP7 at 1.0 GHz at the slow corner. Link flits come in on the west edge. The ingress partition unpacks them,
decodes each address against eight windows, translates it and queues it by class. A slot crossbar in the top level moves up
to four slots a cycle to four egress partitions, which repack the messages into their downstream ports' flits on the east
edge. The design has three levels (`m2s_port`, `m2s_ingress`, and `m2s_egress` placed four times) and 28 SRAM macros.

![The top level routed with the partitions in place (T12)](runs/images/m2s_port_route.png)

The RTL is frozen at commit d72e303 (see below). Figures are from the runs recorded in `runs/`, made with the flow of the
commit that carries this README, with two exceptions: the ingress is I4, which predates the stitching stage's scan hop
buffers, and the top's sign-off runs (S6 on T11, S7 on T12) read the bump list of the first outline, which the
configuration has since widened to the whole die (the IR figure below comes from a run of that check alone). The design is not signed
off: the egress passes sign-off, and the ingress and the top fail it on the items listed in `signoff/pending`.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup WNS at SS: egress +105.9 ps, ingress -55.4 ps (78 endpoints), top -11.0 ps on a scan port in `func` | S3, S4, S7 |
| hold | 8 ps uncertainty | sign-off hold WNS: egress +7.9 ps, ingress +2.5 ps, top -1.0 ps (FF, one scan input) | S3, S4, S7 |
| read request latency | at most 18 cycles | 13 | bench `latency` |
| dequeue to credit output | at most 4 cycles | 2 | bench `latency` |
| sustained slots in | 4.0 a cycle | 4.0000 | bench `workload` (B3) |
| sustained slots out of each egress | 2.0 a cycle | 2.0000 | bench `workload` (B3) |
| SLVT share | at most 28% of cells | egress 16.8%, ingress 19.5%, top 15.4% (routed) | E5, I4, T12 |
| utilization | 52% ingress, 54% egress | ingress 49.0% placed, 52.3% after the tree, 53.1% routed; egress 51.8% placed, 55.7% routed | I4, E5 |
| channels between partitions | at most 12 um | spine 12 um, egress channels 8 um | floorplan |
| outline | about 1.5 times as tall as wide | 196.47 x 276.48 um (1.41) | T12 |
| SRAMs | 28 | 28 (12 in the ingress, 4 in each egress) | synthesis |
| cells (estimates) | ingress 21,000, egress 19,000, top 13,000 | routed: ingress 48,783, egress 10,029, top 13,167 | I4, E5, T12 |
| scan | chains of at most 800 flops, balanced within 10% | ingress 12 of 779-780, egress 6 of 509-510, top 4 of 327-328; all flushed in the shift simulation on the routed databases (T12 for the top) | `make scan-shift` |
| static IR drop | 3% per rail (2% top, 1% each partition) | egress and ingress pass sign-off's ir check at 1% (estimates: SRAM power as stated); top 4.65% VDD, 4.48% VSS | S3, S4, ir check on T12 |
| power | | egress 30.8 mW, ingress 108.9 mW, top with all partitions 238.6 mW (estimates, TT, bench workload) | S3, S4, S6 |
| flat timing | no negative slack | setup -189.0 ps at SS on scan inputs in `func`, -44.6 ps inside the ingress; hold -15.5 ps at FF into an egress | F2 |
| sign-off | SIGNOFF PASS at every level | egress PASS; ingress FAIL (slack, clock slew and port skew, slew, one port buffer); top FAIL (DRC, IR drop, slack, clock slew, slew, levels) | S3, S4, S7 |

The timing of paths through the SRAMs rests on their typical-only views, so every slack above that touches an SRAM is an
estimate.

## RTL freeze

The RTL, bench and models are frozen at commit d72e303; later RTL changes need a reason from a report, a review or a
failing test. Coverage (100% of lines, 99.5% of branches) runs in CI from here on. Measured at the freeze:

| level | synthesized cells | cells after routing | standard-cell area | SRAM area | core |
|---|---|---|---|---|---|
| `m2s_ingress` | 42,799 | 48,783 | 7,589 um2 | 2,281 um2 | 73.87 x 254.07 um |
| `m2s_egress` | 8,595 | 10,029 | 1,905 um2 | 936 um2 | 92.66 x 55.89 um |
| `m2s_port` (own cells) | | 11,475 after the tree | 1,368 um2 after the tree | | |

## What is closed and what is open

Closed: the specification and interface, the review table, the two protocol models, the full-size RTL of all three levels
with 28 SRAMs, the self-checking bench (eleven runs, every output checked against a reference model), the four bench
figures at their goals, coverage and mutants in signoff and coverage in CI. Every level is routed to GDS: the egress
(signed off, `runs/egress-signoff.rst`), the ingress with no detailed-route violation (`runs/ingress-routing.rst`), and
the top with none in T12 (`runs/top-routing.rst`). Every level has had a sign-off run, and flat timing has run on the
routed databases (`runs/top-signoff.rst`). The scan shift simulation flushes every chain of every level. `make signoff`
rebuilds every level and runs the command and the project's checks.

Open:
- The ingress misses setup by 55.4 ps at SS on 78 endpoints with its extracted parasitics, its clock slew reaches 285 ps
  at TT on seven pins, its port registers are up to 69 ps apart, and 18 pins exceed the slew limit at SS. A trial (I5,
  `runs/ingress-closure.rst`) closed its output miss and its missing scan port buffer through the stitching stage,
  which the flow now has, while its other changes made setup, clock slew and port skew worse and were left out. An ECO
  round on the routed database did not run through (`runs/ingress-routing.rst`).
- At the top, the supply stacks from M2 to M7 break two DRC rules (M5 may not bend, V6 spacing) 10,892 times, and the
  static drop reaches 4.7% inside the northern egresses, against 2%. Its clock slew (184 ps at TT) and 60 slews at SS,
  mostly on the long scan wires to the northern egress, miss. Its setup misses are scan ports in `func`; flat timing
  adds the ingress's own misses and 15.5 ps of hold at FF into one egress.
- The ingress is more than twice its cell estimate, and both partitions end above their utilization targets once hold
  buffers and repairs are in. The outline is 1.41 times as tall as wide.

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
| `make function` | the same with mutants and coverage |
| `make model` | the two Murphi protocol models (outside CI, about four minutes) |
| `make partitions` | both partitions through placement |
| `make partitions-final` | both partitions to their final databases, netlists and GDS |
| `make place-m2s_port`, `make final-m2s_port` | the top through placement, or to its final database and merged GDS, on the partitions' views |
| `make early` | `signoff run --early` on every level |
| `make ci` | function checks, the ingress through placement, the early checks on every level, the four-state run, and the placement, floorplan and scan checks with their failing inputs |
| `make signoff` | every level from this checkout to GDS, `signoff run` on each, then the project's own checks (hours) |
| `make fourstate`, `make scan-shift`, `make flat-timing`, `make slvt-share` | the project's own checks |

Built files go to `build/`, which may be a link to a cache folder.
