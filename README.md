# M2S path of a CXL.mem upstream switch port

This repository holds the host-to-device (M2S) path of one upstream port of an eight-port CXL.mem memory-pooling switch,
implemented on ASAP7 at 1.0 GHz at the slow corner. Link flits come in on the west edge. The ingress partition unpacks them,
decodes each address against eight windows, translates it and queues it by class. A slot crossbar in the top level moves up
to four slots a cycle to four egress partitions, which repack the messages into their downstream ports' flits on the east
edge. The design has three levels (`m2s_port`, `m2s_ingress`, and `m2s_egress` placed four times) and 28 SRAM macros.

![The routed top level with the M7 bands over the partitions (T22)](runs/images/m2s_port_route.png)

The RTL is frozen at commit d72e303, and the late arbitration change is a patch in `eco/` applied to a copy. The
outline was reshaped to the ceilings that the limits hold (188.75 x 289.44 um, 1.53 times as tall as wide), and every
level has been rebuilt on it. The figures below come from the runs that they name: the egress E9 and the late change X5
on it, rebuilt from a clean checkout with the flow of commit cafdaf4 (unchanged for the egress since 77f969c), the
ingress I18 with the flow of cafdaf4 except the read data registers' threshold after routing (50 ps then), I19 with
that of 614d697, the top T22 on I18 and E9 with the flow of 614d697, and flat timing F10 on those three. These figures
were last brought up to date in the commit after 614d697.
**The design is not signed off.** The egress passes sign-off (S36 on E9), and so does the changed egress of the late
change (S38 on X5). The ingress (I18) has one miss left, the register read path (-5.5 ps, S37): its slew pins are
gone, and S37 ends FAIL only because the slew row no longer fails and has been removed. With the committed flow (I19)
the read path passes and one scan path misses hold at FF by 1.0 ps (S40, timing only).
The top (T19) routes without a marker and passes routing, DRC, LVS, static drop, port skew and clock slew (S30). Rebuilt
with the repair stage reading the budgets on the extracted wires (T21), its hold passes again (+6.6 ps at FF) and one
scan output misses its `func` budget by 16.3 ps, and routing, DRC, LVS, drop, port skew and clock slew pass again (S35). Flat timing passes hold and misses setup
by 48.7 ps on one egress's scan inputs (F9). The late change's top was last signed off on T18's route (Y4, S27).

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS at SS: egress +120.3 ps; changed egress +103.8 ps; ingress -5.5 ps on 8 endpoints (I18), met (I19); top met, outputs included | S36, S38, S37, S40, S39 |
| hold | 8 ps uncertainty | egress +3.8 ps at FF; changed egress +4.8 ps; ingress +4.2 ps (I18), -1.0 ps on one scan path (I19); top met (+4.2 ps in the flow) | S36, S38, S37, S40, S39 |
| read request latency | at most 18 cycles | 13 | bench `latency` |
| dequeue to credit output | at most 4 cycles | 2 | bench `latency` |
| sustained slots in | 4.0 a cycle | 4.0000 | bench `workload` |
| sustained slots out of each egress | 2.0 a cycle | 2.0000 | bench `workload` |
| longest wait of a ready RwD (late change) | granted at least once every 16 flits | passed over in at most 6 flits in the bench on the frozen and the changed design; the model bounds the frozen arbiter at 3 (68-byte) and 1 (256-byte) | bench `rwd_wait`, S19, `make model` |
| late change | at most 3% of the egress's instances | 58 of 9,885 instances (0.59%): 26 added, 8 removed, 24 rewired; 0.34% by sign-off's count of added, removed and resized cells | X5, S19 |
| SLVT share | at most 28% of cells | egress 17.0%; ingress 18.1%; top 16.9% | E9, I18, T22 |
| utilization | 52% ingress, 54% egress, routed | egress 54.0%; ingress 52.4% | E9, I18 |
| die area | ingress 20,350, egress 5,800, top 56,400 um2 at most | 20,344, 5,683 and 54,632 um2 | S17, S29, floorplan |
| outline | 1.45 to 1.55 times as tall as wide | 188.75 x 289.44 um (1.53) | T19 |
| channels between partitions | at most 12 um | spine 12 um, egress channels 8 um | floorplan |
| SRAMs | 28 | 28 (12 in the ingress, 4 in each egress) | synthesis |
| hold buffers | as few as skew allows | egress 637; ingress 3,275; top 1,027 | E9, I18, T22 |
| clock slew and port skew | 60 ps at TT; 50 ps at the port registers | egress met; ingress met; top clock slew 38.5 ps, port skew 45.1 ps | S36, S37, S30 |
| slew | 320 ps at SS | egress met; ingress met; top met | S36, S37, S30 |
| scan | chains of at most 800 flops, balanced within 10% | egress 6 of 509-510 and ingress 12 of 779-780, all flushed; changed egress 6 of 509-510, flushed against its traced report | `make scan-shift`, `make scan-shift-eco` |
| static IR drop | 3% per rail (2% top, 1% each partition) | egress 0.88%; top 1.82% worst rail (estimates: SRAM power as stated) | S17, S39 |
| detailed route | no marker | egress, ingress and top none (T21 and T22); DRC and LVS of the top pass on T21 and T22 | E9, I18, T22, S35, S39 |
| flat timing | no negative slack | -22.75 ps setup at SS on `u_egress3`'s scan input `scan_in[35]`; hold +1.9 ps at FF | F10 |
| sign-off | SIGNOFF PASS at every level, both configurations | egress PASS (S36); changed egress PASS (S38); ingress FAIL (S37: the read path above, and the slew row that no longer fails, now removed); top FAIL on T22 (S39: every check but the ingress's level passes, and its only slack line is the output row that no longer fails, now removed); the top on the changed egress OPEN on T18's route (S27) | S36, S38, S37, S35, S27 |

The timing of paths through the SRAMs rests on their typical-only views, so every slack above that touches an SRAM is an
estimate, and so is every IR and power figure, since the SRAMs' power is taken as stated (1.2 mW for a 64x64, 0.8 mW
for a 32x46).

## RTL freeze

The RTL, bench and models are frozen at commit d72e303; later RTL changes need a reason from a report, a review or a
failing test. Coverage (100% of lines, 99.5% of branches) runs in CI from here on. Measured at the freeze:

| level | synthesized cells | cells after routing | standard-cell area | SRAM area | core |
|---|---|---|---|---|---|
| `m2s_ingress` | 42,799 | 48,783 | 7,589 um2 | 2,281 um2 | 73.87 x 254.07 um |
| `m2s_egress` | 8,595 | 10,029 | 1,905 um2 | 936 um2 | 92.66 x 55.89 um |
| `m2s_port` (own cells) | | 11,475 after the tree | 1,368 um2 after the tree | | |

## What is closed and what is open

Closed: the specification and interface, the review tables (the plan's, the outline's at RTL freeze and the late
change's), the protocol models with the late change's arbiter runs, the full-size RTL of all three levels with 28
SRAMs, the self-checking bench (twelve runs, every output checked against a reference model, the RwD wait bound asserted
in every run), the bench figures at their goals, coverage and mutants in sign-off and CI. The outline meets its
ceilings and its ratio. The egress on the new outline signs off (S9, `runs/closure.rst`). The late change is a patch in
`eco/` with a unit test of its forced grant; its ECO stage keeps the spare flops on their chains and traces its own
chain report, and the changed egress signs off (S13, S19, `runs/eco-egress.rst`). The hand-off target writes every
level's views. Since the fourth pass (`runs/fourth-pass.rst`), the ingress meets its utilization (52.4%), hold,
port skew, clock slew and output budgets, and the top, with the ingress's door pins in bit order, routes without a
marker and passes routing, DRC, LVS, static drop, port skew and clock slew (S30). Flat timing passes hold (F9).

Open, each in `signoff/pending` with its figure:
- The ingress (I18, S37): the register read path from `csr_addr` into `csr_rdata` (-5.5 ps at SS). Its input budget
  launches at the reference register's late clock and the path captures on the early one, 71 ps apart with the 5%
  derates. Vt swaps and repairs on the extracted wires after routing brought setup from -66.6 ps (I14) to -17.0 ps
  (`runs/fourth-pass.rst`), and a buffer at the `clk` port with a slew margin after routing took it to -5.5 ps and the
  slew pins from 3 to none (`runs/fifth-pass.rst`). The flow now moves the read data registers to at least 10 ps after
  the mean clock arrival after routing (I19).
- The top's timing closes on T22 (S39): its repair stage now counts outputs within 30 ps of their budget as failing and
  repeats every scan input into a partition. The top is built on I18, so it must be built again on I19.
- Flat timing (F10): -22.75 ps at SS on `u_egress3`'s scan input `scan_in[35]`, the longest run from the south edge
  (-48.7 ps on F9 before the repeaters).
- The late change's top has not been rebuilt on T19 (Y5 stopped; Y6 was cut off), so its sign-off (S27) is on T18.
- Ingress mutants 8, 11, 108 and 110 and the scheduler's mutant 103 survive without a better test, for the reasons
  in `runs/fourth-pass.rst`.
- The ingress is more than twice its cell estimate.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, rates, memories, clocks and resets, and the floorplan.
- `doc/interface.rst`: ports, message formats, registers, and what happens where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for switch integration: placement, supply and bumps, clocks, resets, budgets, the M7
  reservation, scan, and which figures are estimates.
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
| `make model` | the Murphi protocol models, with the late change's arbiter runs (outside CI, about six minutes) |
| `make partitions` | both partitions through placement |
| `make partitions-final` | both partitions to their final databases, netlists and GDS |
| `make place-m2s_port`, `make final-m2s_port` | the top through placement, or to its final database and merged GDS, on the partitions' views |
| `make early` | `signoff run --early` on every level |
| `make ci` | function checks, the ingress through placement, the early checks on every level, the four-state run, and the placement, floorplan and scan checks with their failing inputs |
| `make signoff` | every level from this checkout to GDS, `signoff run` on each, then the project's own checks (hours) |
| `make fourstate`, `make scan-shift`, `make flat-timing`, `make slvt-share`, `make check-bumps` | the project's own checks |
| `make bumps` | the top's bump list for sign-off, from its outline |
| `make eco-rtl`, `make eco-bench`, `make eco-arbiter-unit` | the late change's patched RTL, its bench run and the unit test of its forced grant |
| `make -f flow/eco.mk eco-m2s_egress` | the late change as an ECO on the routed, signed-off egress |
| `make eco-m2s_port` | the top's repair and final stages again on the changed egress's views and GDS |
| `make scan-shift-eco`, `make flat-timing-eco` | the shift simulation and flat timing of the late change |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level, the partition port table and the M7 reservation, in `build/handoff/` |

Built files go to `build/`, which may be a link to a cache folder.
