# M2S path of a CXL.mem upstream switch port

This repository holds the host-to-device (M2S) path of one upstream port of an eight-port CXL.mem memory-pooling switch,
implemented on ASAP7 at 1.0 GHz at the slow corner. Link flits come in on the west edge. The ingress partition unpacks
them, decodes each address against eight windows, translates it and queues it by class. A slot crossbar in the top level
moves up to four slots a cycle to four egress partitions, which repack the messages into their downstream ports' flits
on the east edge. The design has three levels (`m2s_port`, `m2s_ingress`, and `m2s_egress` placed four times) and 28
SRAM macros.

![The routed top level with the M7 bands over the partitions (T31)](runs/images/m2s_port_route.png)

The RTL was frozen at commit d72e303; the late arbitration change is a patch in `eco/` applied to a copy. Release 1.0.1
changes the top's reset logic, so that a core reset quiets every `clk` output from the fourth edge that samples `rst_n`
low, and widens the M7 bands to a third of the die's tracks. The partitions' figures come from release run R4 of commit
1fe589f, every level built from an empty build folder on 2026-12-24: the egress E11, the ingress I25 and the late
change's egress X7, each passing `signoff run --release` (S56 to S58). The tops' figures come from T31 (frozen) and
Y13 (late change), the repair and final stages of commit bb334bc run again on R4's top route (T29) with the partitions'
views rewritten so that their setup and hold values carry the derates, and from their sign-off runs S63 and S62
(`--release`, commits 590f7d0 to b2e1248) and the project's own checks on the same databases, flat timing F23 and F24
among them. Bench figures come from the bench runs inside those sign-offs, model figures from `make model`
(`runs/tenth-pass.rst`, `runs/eleventh-pass.rst`).

**Release 1.0.1 is not signed off.** Every level of both configurations passes `signoff run --release`: the
egress (S56), the changed egress (S57), the ingress (S58), the frozen top (S63 on T31) and the late change's top (S62
on Y13). The project's own checks pass on the same databases. `make signoff` from an empty build folder (R5, commit
aa78141) rebuilt the egress and the changed egress exactly and passed their sign-off (S64, S65), then stopped at the
ingress, whose route repair could not clear four slow pins on a route that differs from I25's (I26). The repair now
puts a repeater on such nets, and `make signoff` has not run again since.

Release 1.0 (commit afcd92b) passed sign-off at every level in R2, from partition stages that an earlier build had
stamped, but did not rebuild to SIGNOFF PASS from an empty build folder (R3): the ingress's slew repair after routing
saved its database after extraction, which drops the detailed router's patches, and the ingress failed routing, drc and
lvs. Every stage that extracts now writes its database and DEF first (`write_routed_stage` in
`flow/common/post_route.tcl`), and R4's ingress, built from empty, passes sign-off (S58).

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS at SS: egress +120.3 ps; changed egress +103.8 ps; ingress +10.2 ps; top +6.3 ps; late change's top +5.9 ps | S56, S57, S58, S63, S62 |
| hold | 8 ps uncertainty | egress +3.8 ps at FF; changed egress +4.8 ps; ingress +4.1 ps; top +7.6 ps; late change's top +7.7 ps | S56, S57, S58, S63, S62 |
| read request latency | at most 18 cycles | 13 | bench `latency` in S56 to S58 |
| dequeue to credit output | at most 4 cycles | 2 | bench `latency` in S56 to S58 |
| sustained slots in | 4.0 a cycle | 4.0000 | bench `workload` in S56 to S58 |
| sustained slots out of each egress | 2.0 a cycle | 2.0000 | bench `workload` in S56 to S58 |
| core reset | every port quiet from the fourth edge that samples `rst_n` low | quiet from N+3 in four four-cycle resets in mid-traffic | bench `resets` in S56 to S58 |
| longest wait of a ready RwD (late change) | granted at least once every 16 flits | passed over in at most 6 flits in the bench on the frozen and the changed design; the model bounds the frozen arbiter at 3 (68-byte) and 1 (256-byte) | bench `rwd_wait` in S56 and S57, `make model` |
| late change | at most 3% of the egress's instances | 58 of 9,885 instances (0.59%): 26 added, 8 removed, 24 rewired; 0.34% by sign-off's count of added, removed and resized cells | X7, S57 |
| SLVT share | at most 28% of cells | egress 17.0%; ingress 18.1%; top 16.2% | E11, I25, T31 (flow reports) |
| utilization | 52% ingress, 54% egress, routed | egress 54.0%; ingress 52.4% | E11, I25 |
| die area | ingress 20,350, egress 5,800, top 56,400 um2 at most | 20,344, 5,683 and 54,632 um2 | S58, S56, S63 |
| outline | 1.45 to 1.55 times as tall as wide | 188.75 x 289.44 um (1.53) | T31 |
| M7 reservation | one third of the M7 tracks across the outline | 19 bands of 52 tracks: 988 of 2,949 (33.5%) | T31 (`make check-floorplan-m2s_port`) |
| channels between partitions | at most 12 um | spine 12 um, egress channels 8 um | floorplan |
| SRAMs | 28 | 28 (12 in the ingress, 4 in each egress) | synthesis |
| hold buffers | as few as skew allows | egress 637; ingress 3,290; top 1,585 (1,586 on the changed egress; 948 on T29, whose views read the partitions' input hold 8 to 22 ps short) | E11, I25, T31, Y13 |
| clock slew and port skew | 60 ps at TT; 50 ps at the port registers | egress 57.5 ps and 30.6 ps at TT; ingress 55.4 ps and 34.1 ps at TT; top 40.9 ps and 46.2 ps at TT; late change's top 40.9 ps and 45.7 ps | S56, S58, S63, S62 |
| slew | 320 ps at SS | met at every level in those runs (ingress worst 297 ps) | S56 to S58, S62, S63 |
| scan | chains of at most 800 flops, balanced within 10% | egress 6 of 509-510, ingress 12 of 779-780 and top 4 of 327, all flushed | `make scan-shift` on E11, I25, X7 and T31 |
| static IR drop | 3% per rail (2% top, 1% each partition) | egress 0.88%; ingress 0.86%; top 1.81% worst rail; late change's top 1.81% (estimates: SRAM power as stated) | S56, S58, S63, S62 |
| detailed route | no marker | none at any level | E11, I25, X7, T31, Y13 |
| flat timing | no negative slack | frozen: setup +7.05 ps at SS, hold +18.93 ps at SS and +4.11 ps at FF; late change: +6.66 ps, +18.93 ps and +4.11 ps (budgets counted from the top's own registers, as at sign-off) | F23, F24 |
| sign-off | SIGNOFF PASS at every level, both configurations | ingress PASS (S58); egress PASS (S56); changed egress PASS (S57); top PASS (S63 on T31); late change's top PASS (S62 on Y13) | S56 to S58, S62, S63 |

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
The outline meets its ceilings and its ratio. Every level of both configurations of release 1.0 passed sign-off in R2 (S50
to S54). The late change is a patch in `eco/` with a unit test of its forced grant; its ECO stage keeps the spare flops on
their chains and traces its own chain report. The hand-off target writes every level's views in both configurations.

Closed in 1.0.1:
- A core reset quiets every `clk` output from the fourth edge that samples `rst_n` low, and the bench checks it with
  four-cycle resets in mid-traffic (C-35).
- The M7 bands hold a third of the die's tracks, and the floorplan check counts them (C-36).
- The unpacker is back in both tops' mutant draws; its survivor 16 is proven to change no output, and new bench
  sequences catch the skid's mutant 110 and the arbiter's mutant 102 (C-37).
- Built from an empty build folder, the ingress passes sign-off (S58), which 1.0 did not (R3), and so do the egress
  (S56) and the changed egress (S57). The route stage writes its database before it extracts (C-29, C-30).
- The interface specification settles the downstream credit timing, the reset edge count, the AXI4-Lite side of a core
  reset, and the points where a reader had to guess.
- The partitions' timing views carry the derates in their setup and hold values, which `write_timing_model` leaves
  out, so the top's repair sees the partitions' input hold as flat timing does (C-38); flat timing holds at FF on both
  tops (F23, F24), and both tops pass sign-off (S63, S62).
- Flat timing counts the port budgets from the top's own registers, as sign-off and the hand-off SDC do (C-39).
- The bench checks the `clk` outputs of a long core reset from the values launched by the fourth edge too.
- The top's hand-off views count their clock tree paths through the partitions' own trees, which `write_timing_model`
  leaves out (45 ps instead of 527 ps to the latest `clk` register at SS), so the chip's 12% input margin now covers
  the insertion delay that the views fold in. Their read-back against flat timing passes on T31 and Y13 (C-40).
- The registers run counts format errors to 0x8000, 0xFFFC and past 0xFFFF, so a `FORMAT_ERRORS` counter that
  saturates early or wraps fails it (C-41, `runs/format-error-count.rst`).

Open:
- `make signoff` from an empty build folder stopped at the ingress's route repair (R5). The new repair settles on a
  copy of that route, and no release run has followed it. A release run takes about six and a half hours.
- The tops' clock trees and route (T29's) were made on the views before their setup and hold values were derated;
  only the repair and final stages ran on the new views. A top built from synthesis on the corrected views (T32) read
  -21.3 ps at SS and -10.5 ps of hold at FF after its route, on scan paths, and +11.5 and +6.4 ps after its repair,
  routed with no marker. Its final stage, sign-off and flat timing have not been run to the end.
- The top's hand-off timing views read the inputs 6.7 to 26.2 ps worse than flat timing, so a chip timing the block by
  its views sees misses that flat timing does not have (`lnk` setup at SS, -19.1 ps in the view and +7.1 ps flat).
- The ingress's detailed router does not repeat at eight threads (I23, I24, I26); each route settles with no marker,
  and I26's left two slow nets that the old route repair could not change. The egress and its late change repeat
  exactly (E12 is E11, X8 is X7).
- The ingress's registers sit 44.8 ps after the top's at FF in flat timing (15.3 ps at SS), since the tree balances
  the branches at SS only. On the corrected views the top's repair added hold buffers up to 1,585, where T29 had 948,
  and the late change's top has 45.7 ps of port skew against its 50 ps limit (S62).
- Mutant 103 of the tops' runs (a line crossing's second read a cycle late) and mutants 98 and 104 of the late change's
  top run survive without a test; 16 and 110 survive the sign-off's count although proven. The egress's own run keeps
  survivors 1 (`beat == 3'd7` stuck at 1 in the arbiter's `last_empty`) and 104 (`pending_data <= OWED_LIMIT` stuck
  at 1) without a test.
- The design misses the workload's 2.0 slot rate at an egress on 7 of 40 other seeds (1.9985 to 1.9995), while the
  bench's seed passes. Each empty position is a flit's header position in a cycle with no Req queued and the head RwD's
  last data slot still in the egress input register, and the equal mix leaves no spare slot to make it up. The
  specification does not say from when the sustained rate is counted (`runs/twelfth-pass.rst`).
- `DROP_COUNT` has no test of its saturation: the counter with bit 15 of its sum in place of bit 16 passes every run
  (C-41).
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
Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off. The protocol models need Debian's `rumur`.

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
| `make fourstate`, `make scan-shift`, `make flat-timing`, `make slvt-share`, `make check-bumps`, `make check-floorplan-m2s_port` | the project's own checks (`make test-check-reservation`: the floorplan check refusing bands short of a third of the M7 tracks; `make test-view-checks`: the rewrite of the partitions' views refusing a setup or hold value off its underated figure; `make test-clock-tree-paths`: the rewrite of the top view's clock tree paths refusing a value off its sink's arrival) |
| `make bumps` | the top's bump list for sign-off, from its outline |
| `make eco-rtl`, `make eco-bench`, `make eco-arbiter-unit` | the late change's patched RTL, its bench run and the unit test of its forced grant |
| `make -f flow/eco.mk eco-m2s_egress` | the late change as an ECO on the routed, signed-off egress |
| `make eco-m2s_port` | the top's repair and final stages again on the changed egress's views and GDS |
| `make scan-shift-eco`, `make flat-timing-eco` | the shift simulation and flat timing of the late change |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of every level, the partition port table and the M7 reservation, in `build/handoff/` |
| `make readback`, `make test-readback` | the top's hand-off LEF against its final DEF and the M7 bands, and its timing views with the chip's derate against flat timing, by port group; and the same refusing a moved pin, an obstruction in a band and a view without insertion delay |
| `make proof-mutants`, `make test-proof-mutants` | the induction proofs that the ingress scheduler's mutant 110 and the unpacker's mutant 16 change no output, and the same refusing a mutant of each unit that does |

Built files go to `build/`, which may be a link to a cache folder.
