# M2S path of a CXL.mem upstream switch port

This repository holds the host-to-device (M2S) path of one upstream port of an eight-port CXL.mem memory-pooling switch,
implemented on ASAP7 at 1.0 GHz at the slow corner. Link flits come in on the west edge. The ingress partition unpacks them,
decodes each address against eight windows, translates it and queues it by class. A slot crossbar in the top level moves up
to four slots a cycle to four egress partitions, which repack the messages into their downstream ports' flits on the east
edge. The design has three levels (`m2s_port`, `m2s_ingress`, and `m2s_egress` placed four times) and 28 SRAM macros.

![The routed top level with the M7 bands over the partitions (T25, release run R2)](runs/images/m2s_port_route.png)

The RTL is frozen at commit d72e303, and the late arbitration change is a patch in `eco/` applied to a copy. The
outline was reshaped to the ceilings that the limits hold (188.75 x 289.44 um, 1.53 times as tall as wide), and every
level has been rebuilt on it. The figures below come from release run R2: one `make signoff` in a clean clone of
commit 9e9a37e (15:02 to 21:38 UTC on 2026-12-23), which built the egress E9, the ingress I22, the top T25 on them,
the late change's egress X6 on E9 and its top Y10 on T25's route and X6, ran `signoff run --release` on each (S50 to
S54), and ran the project's own checks, flat timing F13 (frozen) and F14 (late change) among them. Bench and model
figures come from the bench runs inside those sign-offs and from `make model`. The commits after 9e9a37e change
records and documents alone.

**Release 1.0 (commit afcd92b) signed off in both configurations in R2,** with SIGNOFF PASS on the ingress (S52 on
I22), the egress (S50 on E9), the top (S53 on T25), the changed egress (S51 on X6) and the top on the changed egress
(S54 on Y10), nothing open in `signoff/pending`, and flat timing (F13, F14), the scan shift through every chain, the
four-state run, the SLVT share, the floorplan and bump checks and their failing-input tests passing. R2 started from
partition stages that an earlier build had stamped, not from an empty build folder.

**Release 1.0 does not rebuild to SIGNOFF PASS from an empty build folder.** In R3 (afcd92b, empty `build/`, 3 h 49 min)
the ingress's slew repair after routing changed one cell and saved its database after extraction, which drops the
detailed router's patches from the wires in memory. The ingress then failed routing, drc and lvs, and both tops failed
drc and levels, although every slack passed. The route stage now writes each routed database and DEF before it extracts
(`write_routed_stage` in `flow/common/post_route.tcl`), and the slew repair is a round of the route repair
(`flow/m2s_ingress/route_repair.tcl`), one round a session; its split ran on a copy of the ingress at a lowered target
(I23s), which passed sign-off's routing, drc and lvs (S55). The release run of 1.0.1 from an empty build has not been
made yet, so `signoff/pending` lists R3's misses (`runs/ninth-pass.rst`).

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS at SS: egress +120.3 ps; changed egress +103.8 ps; ingress +10.1 ps; top +34.0 ps, outputs included; late change's top +34.5 ps | S50, S51, S52, S53, S54 |
| hold | 8 ps uncertainty | egress +3.8 ps at FF; changed egress +4.8 ps; ingress +4.1 ps; top +8.9 ps; late change's top +7.4 ps | S50, S51, S52, S53, S54 |
| read request latency | at most 18 cycles | 13 | bench `latency` |
| dequeue to credit output | at most 4 cycles | 2 | bench `latency` |
| sustained slots in | 4.0 a cycle | 4.0000 | bench `workload` |
| sustained slots out of each egress | 2.0 a cycle | 2.0000 | bench `workload` |
| longest wait of a ready RwD (late change) | granted at least once every 16 flits | passed over in at most 6 flits in the bench on the frozen and the changed design; the model bounds the frozen arbiter at 3 (68-byte) and 1 (256-byte) | bench `rwd_wait` in S51 and S54, `make model` |
| late change | at most 3% of the egress's instances | 58 of 9,885 instances (0.59%): 26 added, 8 removed, 24 rewired; 0.34% by sign-off's count of added, removed and resized cells | X6, S51 |
| SLVT share | at most 28% of cells | egress 17.0%; ingress 18.1%; top 17.8% | `make slvt-share` on E9, I22, T25 |
| utilization | 52% ingress, 54% egress, routed | egress 54.0%; ingress 52.4% | E9, I22 (`make check-floorplan-*`) |
| die area | ingress 20,350, egress 5,800, top 56,400 um2 at most | 20,344, 5,683 and 54,632 um2 | S52, S50, S53 |
| outline | 1.45 to 1.55 times as tall as wide | 188.75 x 289.44 um (1.53) | T25 (`make check-floorplan-m2s_port`) |
| channels between partitions | at most 12 um | spine 12 um, egress channels 8 um | floorplan |
| SRAMs | 28 | 28 (12 in the ingress, 4 in each egress) | synthesis |
| hold buffers | as few as skew allows | egress 637; ingress 3,290; top 839 (840 on the changed egress) | E9, I22, T25, Y10 |
| clock slew and port skew | 60 ps at TT; 50 ps at the port registers | egress 57.5 ps and 43.5 ps; ingress 55.4 ps and 40.7 ps; top 34.0 ps and 44.8 ps | S50, S52, S53 |
| slew | 320 ps at SS | met at every level (ingress worst 298 ps) | S50 to S54 |
| scan | chains of at most 800 flops, balanced within 10% | egress 6 of 509-510, ingress 12 of 779-780 and top 4 of 327-328, all flushed; changed egress 6 of 509-510, flushed against its traced report | `make scan-shift`, `make scan-shift-eco` in R2 |
| static IR drop | 3% per rail (2% top, 1% each partition) | egress 0.88%; ingress 0.86%; top 1.77% worst rail (estimates: SRAM power as stated) | S50, S52, S53 |
| detailed route | no marker | none at any level; DRC and LVS pass at every level | E9, I22, T25, X6, Y10, S50 to S54 |
| flat timing | no negative slack | setup +10.14 ps at SS, hold +2.97 ps at SS and +4.13 ps at FF (frozen); +10.14 ps, +1.13 ps and +4.14 ps (late change) | F13, F14 |
| sign-off | SIGNOFF PASS at every level, both configurations | ingress PASS (S52); egress PASS (S50); top PASS (S53); changed egress PASS (S51); top on the changed egress PASS (S54) | S52, S50, S53, S51, S54 |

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

Closed: the specification and interface, the review tables (the plan's, the outline's at RTL freeze, the late
change's and the findings of each pass), the protocol models with the late change's arbiter runs, the full-size RTL of
all three levels with 28 SRAMs, the self-checking bench (twelve runs, every output checked against a reference model,
the RwD wait bound asserted in every run), the bench figures at their goals, coverage and mutants in sign-off and CI.
The outline meets its ceilings and its ratio. One `make signoff` from a clean checkout (release run R2) signs off every
level of both configurations (S50 to S54), and flat timing (F13, F14), the scan shift through every chain, the
four-state run, the SLVT share and the floorplan checks pass on the same databases (`runs/eighth-pass.rst`). The late
change is a patch in `eco/` with a unit test of its forced grant; its ECO stage keeps the spare flops on their chains
and traces its own chain report, the changed egress signs off (S51 on X6), its top signs off (S54 on Y10), and flat
timing passes on it (F14). The hand-off target writes every level's views in both configurations.

Also closed since 1.0: the route stage's write order and the slew repair as a round of the route repair (C-29, C-30);
mutants 8, 11 and 108 are caught (the lane bench for 8 and 11, outside a release; a twelfth run of the ingress's bench
for 108), and mutant 110 is proven to change no output (`make proof-mutants`); the hand-off views have a read-back check
(`make readback`), which passes on the egress's views.

Open:
- The release run of 1.0.1 from an empty build, the hand-off views from it and their read-back on the top, and the
  integration notes brought to it.
- The ingress's detailed router does not repeat at eight threads: two route stages from one tree stage start from
  identical guides and placement and differ in the router's first pass (I23, I24). Each settles with no marker, and a
  route stage closes whatever route it gets. The egress and its late change repeat exactly (E10 is E9).
- In R3, flat hold into `u_egress0` on the late change was +0.03 ps at SS, and the mean clock arrival of the four
  egress placements lay from +31.8 to -46.0 ps of the top's registers. The repair stage gave the launch branches of
  `u_egress2` and `u_egress3` SLVT buffers after tuning them (T26, C-34). Clock buffers now keep their cell there, and
  the repair also shortens a late branch. On T28 the four placements came to +10.2 to +31.9 ps in flat timing (F16,
  PASS), against +32.3 to -42.2 ps before; `u_egress2`'s remaining 21 ps between the repair's reading and flat timing
  is not traced, and the flow's own hold on the views read -3.5 ps at FF.
- The read-back fails on T26's top views at FF on 14 input comparisons, by up to 33.5 ps: the top's hand-off SDC
  counts input budgets from one of its own registers (303.3 ps), and flat timing from an egress register (328.8 ps).
- The partitions' timing views are written without derates; the integration notes state the derate that the chip
  applies, and flat timing covers the block.
- Mutant 103 of the top's run (a line crossing's second read a cycle late) and mutant 98 of the late change's top run
  survive without a test; 110 survives the sign-off's count although proven. The design misses the workload's 2.0 slot
  rate at an egress on 8 of 40 other seeds (1.9985 to 1.9995); the bench's seed passes, and this is not yet traced.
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
| `make signoff` | both configurations of every level from this checkout to GDS, `signoff run --release` on each, then the project's own checks; the steps run three at a time where one does not need another, each level at the thread count of its signed-off run, with logs and exit codes in `build/signoff-steps` (hours) |
| `make fourstate`, `make scan-shift`, `make flat-timing`, `make slvt-share`, `make check-bumps` | the project's own checks |
| `make bumps` | the top's bump list for sign-off, from its outline |
| `make eco-rtl`, `make eco-bench`, `make eco-arbiter-unit` | the late change's patched RTL, its bench run and the unit test of its forced grant |
| `make -f flow/eco.mk eco-m2s_egress` | the late change as an ECO on the routed, signed-off egress |
| `make eco-m2s_port` | the top's repair and final stages again on the changed egress's views and GDS |
| `make scan-shift-eco`, `make flat-timing-eco` | the shift simulation and flat timing of the late change |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level, the partition port table and the M7 reservation, in `build/handoff/` |
| `make readback`, `make test-readback` | the top's hand-off LEF against its final DEF and the M7 bands, and its timing views with the chip's derate against flat timing, by port group; and the same refusing a moved pin, an obstruction in a band and a view without insertion delay |
| `make proof-mutants`, `make test-proof-mutants` | the induction proof that mutant 110 changes no output of the ingress scheduler, and the same refusing a mutant that does |

Built files go to `build/`, which may be a link to a cache folder.
