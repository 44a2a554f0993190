# M2S path of a CXL.mem upstream switch port

This repository holds the host-to-device (M2S) path of one upstream port of an eight-port CXL.mem memory-pooling switch,
implemented on ASAP7 at 1.0 GHz at the slow corner. Link flits come in on the west edge. The ingress partition unpacks them,
decodes each address against eight windows, translates it and queues it by class. A slot crossbar in the top level moves up
to four slots a cycle to four egress partitions, which repack the messages into their downstream ports' flits on the east
edge. The design has three levels (`m2s_port`, `m2s_ingress`, and `m2s_egress` placed four times) and 28 SRAM macros.

![The top level on the reshaped outline after its clock tree, with the M7 bands over the partitions (T13, a trial on the ingress's tree-stage views)](runs/images/m2s_port_cts.png)

The RTL is frozen at commit d72e303, and the late arbitration change is a patch in `eco/` applied to a copy. The outline
was reshaped to the ceilings that the limits now hold (188.75 x 289.44 um, 1.53 times as tall as wide), so every level
has been rebuilt since the first full pass. Figures below name their run; the flow is that of the commit that carries
this README, except where a run record says which setting a run predates. **The design is not signed off.** The egress
passes sign-off on the new outline (S9), and so does the changed egress of the late change (S11). The ingress on the new
outline has routed with no marker (I11) but misses timing and has had no sign-off run yet, and the top has been routed
only as a trial on the ingress's tree-stage views (T13), so the top's and the ingress's sign-off figures below are still
those of the first full pass (S5, S7 on the old outline), and are marked.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup WNS at SS: egress +120.3 ps; ingress -43.2 ps (old outline, S5; the reshaped I11 reads -77.6 ps on its extracted route, not signed off); top -11.0 ps on a scan port in `func` (old outline, S7) | S9, S5, I11, S7 |
| hold | 8 ps uncertainty | sign-off hold WNS: egress +3.8 ps at FF; ingress +2.5 ps (S5); top -1.0 ps at FF on one scan input (S7) | S9, S5, S7 |
| read request latency | at most 18 cycles | 13 | bench `latency` |
| dequeue to credit output | at most 4 cycles | 2 | bench `latency` |
| sustained slots in | 4.0 a cycle | 4.0000 | bench `workload` |
| sustained slots out of each egress | 2.0 a cycle | 2.0000 | bench `workload` |
| longest wait of a ready RwD (late change) | granted at least once every 16 flits | passed over in at most 6 flits in the bench on the frozen and the changed design; the model bounds the frozen arbiter at 3 (68-byte) and 1 (256-byte) | bench `rwd_wait`, `make model` |
| SLVT share | at most 28% of cells | egress 17.0% routed; ingress 18.8% routed; top 24.2% after the tree | E7, I11, T13 |
| utilization | 52% ingress, 54% egress, routed | egress 54.0% routed; ingress 47.4% placed, 51.2% after the tree, 53.3% routed | E7, I11 |
| die area | ingress 20,350, egress 5,800, top 56,400 um2 at most | 20,344, 5,683 and 54,632 um2 | floorplan |
| outline | 1.45 to 1.55 times as tall as wide | 188.75 x 289.44 um (1.53) | T13 |
| channels between partitions | at most 12 um | spine 12 um, egress channels 8 um | floorplan |
| SRAMs | 28 | 28 (12 in the ingress, 4 in each egress) | synthesis |
| hold buffers | as few as skew allows | egress 637 routed (835 at freeze); ingress 5,742 routed (3,489 in I4); top 467 after the tree (1,906 in T12) | E7, I11, T13 |
| scan | chains of at most 800 flops, balanced within 10% | egress 6 of 509-510, flushed on E7; ingress 12 of 779-780 and top 4 of 327-328, flushed on the old outline | `make scan-shift` |
| static IR drop | 3% per rail (2% top, 1% each partition) | egress 0.88% (estimate: SRAM power as stated); ingress 0.85% (S5, old outline); top 1.89% VDD and 2.02% VSS with the new grid on T12 (trial), 4.65% and 4.48% before | S9, S5, `runs/top-grid.rst` |
| power | | egress 30.8 mW (estimate, TT, bench workload) | S9 |
| flat timing | no negative slack | not yet run on the reshaped levels; on the old outline -189.0 ps setup on scan inputs in `func` and -15.5 ps hold at FF | F2 |
| late change | at most 3% of the egress's instances | 60 of 9,885 instances (0.61%): 27 added, 8 removed, 25 rewired; setup +91.4 ps, hold +4.8 ps at FF after it, no route marker | ECO on E7 (`runs/eco-egress.rst`) |
| sign-off | SIGNOFF PASS at every level, both configurations | egress PASS (S9); changed egress PASS (S11, with the [frozen] boundary and its share and wait goals); ingress and top not yet run on the new outline (FAIL on the old one, S5 and S7) | S9, S11, S5, S7 |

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
`eco/` with a unit test of its forced grant, and the hand-off target writes every level's views.

Open, each in `signoff/pending` with its figure:
- The ingress on the new outline (I11) routed without overflow or marker once M3 and M5 kept 15% of their tracks in
  reserve, after four runs that did not (`runs/closure.rst`). On its extracted route it misses setup by 77.6 ps and hold
  by 23.5 ps, with 5,742 hold buffers and 53.3% utilization, because its clock tree still moves in routing. Its final
  stage and sign-off have not run.
- The top has been routed only as a trial (T13) on the ingress's tree-stage views; its sign-off figures are still those of
  the old outline (S7). Its new grid brings the static drop to 1.89% on VDD and 2.02% on VSS on T12's layout (trial),
  against 2%, and the cut pitch and via names that caused its DRC misses are in the flow but not yet checked on a
  whole-die run.
- Flat timing and the shift simulation of the ingress and the top have not run on the new outline.
- The late change has run as an ECO on the signed-off egress (E7). Its sign-off configuration holds the same limits,
  the frozen boundary and its two goals, and gives SIGNOFF PASS (S11). The project's shift simulation
  finds one of its six chains broken and another 7 flops longer than its report (`runs/eco-egress.rst`). The top has
  not been rebuilt on the changed egress, and flat timing has not run on either configuration, so no release is made.
- The ingress is more than twice its cell estimate, and its hold buffers rose from 3,489 (I4) to 5,742 (I11).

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level, the partition port table and the M7 reservation, in `build/handoff/` |

Built files go to `build/`, which may be a link to a cache folder.
