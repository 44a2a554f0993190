ninth-pass
----------

Release 1.0 (commit afcd92b) was built again from an empty build folder, and it did not reach SIGNOFF PASS. This pass
finds why, makes the route stage write its databases in one order, looks at why the ingress's route does not repeat,
and takes up the egress placements' clock arrival, the hand-off views and the mutant survivors. The release run of
1.0.1 is not part of this pass.

Release 1.0 from an empty build (R3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` on a fresh clone of afcd92b with an empty ``build/`` ran from 22:14 to 02:03 UTC (3 h 49 min).
The egress repeated E9 exactly (S50's +120.3 ps and +3.756 ps) and the changed egress repeated X6 and S51. The ingress
failed sign-off on routing, drc and lvs, although its timing passed (+10.2 ps setup, +4.2 ps hold at FF), and both tops
failed drc on the same rules, and levels through the ingress:

.. code-block:: text

    fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 37.305 um, ...
    fail rule/V1.M2.EN.2: 9918 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rule/M3.S.6: 1136 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail rules/Min_Area/M2: 10133 in build/signoff/m2s_ingress/routing/violations.txt: clknet_2_0_0_clk at 19.701 38.385 um, ...
    fail rules/Corner_Spacing/M3: 4742 in build/signoff/m2s_ingress/routing/violations.txt ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

In that run the slew repair after routing (``route_slew.tcl``) found one pin over 310 ps, changed one cell and routed
its nets again. Its loop then extracted the wires and saved the stage afterwards. Extraction drops the detailed router's
patches (the small metal that fills minimum area and enclosure) from the wires in memory, so the saved database and DEF
had none, and neither had the GDS. The route stage and the route repair write the database and the DEF before they
extract. The slew repair's changed path had run once before, on a copy of I21, and was never signed off. In R2 it
changed nothing.

The ingress's flow figures were +3.9 ps at SS and +3.1 ps of hold at FF, the fourth distinct route from the same
committed inputs at eight threads (I21 +4.7 and +3.0, I22 +5.0 and +3.1). Flat timing passed with +0.89 ps of hold at
SS on the frozen design and +0.03 ps on the late change, both on ``u_egress0``'s inputs.

One order for writing a routed stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage that extracts now ends with ``write_routed_stage`` (``flow/common/post_route.tcl``). It writes the database
and the DEF, runs whatever else must see the unextracted wires (the via names of the DEF, the netlists of the ECO),
then extracts and writes the SPEF. It marks the session, and ``save_stage`` or a second ``write_routed_stage`` after it
stops with an error. The partitions' route stage, the ingress's route repair, the top's route, repair and final stages,
and the ECO all use it.

The slew repair is no longer a separate script with its own loop. ``flow/m2s_ingress/route_repair.tcl`` runs one round
a session, and the Makefile runs it up to four times. Each round reads the saved database and its SPEF, splits the
buffered nets of pins over 310 ps, and repairs. The first round also does the setup and hold repairs and moves the read
data registers' clock as before. Later rounds repair slew alone. A round that changes nothing writes no database, checks
the 320 ps limit and ends the stage. The fourth round only checks. The grouping of loads that the slew repair and the
clock leaf split both do is one procedure (``copy_buffer_to_groups``). The retry of the detailed router on a pin
without access is part of ``route_changed``, so the top's repair gets it too.

The ingress I23 (below) took two rounds. The first found five pins over 310 ps, none of them on a buffer whose loads
spread over 60 um, so ``repair_design`` took them. It changed 56 cells and routed 90 nets again without a marker. The
second round found no pin over 310 ps and ended the stage.

No route fired the split on its own, so it ran on a copy of I23 with the target lowered to 270 ps (I23s,
``SLEW_TARGET_PS=270``, four threads):

.. code-block:: text

    route repair: round 2, 20 pins over 270 ps
    route repair: net net12548 of 38 loads split into 2 groups
    route repair: net net13552 of 8 loads split into 2 groups

The second round split the enable net of window 5's clock gates again, the net of S45, and one net of 38 loads, added
three buffers and routed six nets again. It also stopped twice on the way: ``get_pins`` found no pin for a violator that
is a port of the ingress (``door0_lane_data[459]``), and ``get_nets -of_objects`` takes no port. The old
``route_slew.tcl`` had the same fault, and had never met a port among its violators. Ports are now left to
``repair_design``, since a net with a port is never split (C-30). The third round found two pins over 270 ps that
neither the split nor the repair could take, changed nothing and ended the stage (no pin over 320 ps).

I23s's final stage and ``signoff run signoff/m2s_ingress.toml --only routing,drc,lvs`` (S55, from a copy of the
checkout whose ``build/`` held I23s) pass:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 198 s
    PASS  drc          3 of 3 items passed, 423 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 20927 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 435 s
    figures: wire_length_um=6.766e+05

So the path that failed in R3 has now run and been signed off where it changes cells. The first round's repairs are
those of the former route repair, which passed sign-off in R2 (S52). In the merged script they ran in I23, I24 and
under I23s, and were signed off only as part of S55. The router's retry on a pin without access has not run in this
pass. The other checks of S55 (timing, IR, the bench) were not run on I23s.

Repeatability of the ingress's route (I23, I24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress's stages up to the tree were built once from an empty folder (the tree stage of this pass), and the route
stage then ran twice from that one ``6_cts.odb``, as I23 and I24, at eight threads each with the same scripts. Each
sub-step's output was kept and compared. The stage now writes the two files that this needs itself: the first global
route's guides (``7_route.guide``) and the guides and placement that the detailed router starts from
(``7_route_repaired.guide``, ``7_route_repaired.def``). In this pair the second guides were not yet written.

.. list-table::
   :header-rows: 1

   * - sub-step
     - I23
     - I24
     - same
   * - first global route, guides
     - 18,255,288 bytes
     - 18,255,288 bytes
     - yes (``cmp``)
   * - repair before detailed routing, placement (DEF)
     - 22,166,142 bytes
     - 22,166,142 bytes
     - yes (``cmp``)
   * - detailed route, first pass at 30% of its work
     - 6,396 violations
     - 6,401 violations
     - no
   * - detailed route, end
     - 676,664 um, 705,732 vias, 0 markers
     - 676,686 um, 706,324 vias, 0 markers
     - no
   * - Vt swaps
     - 569 cells, setup -0.4 ps
     - 552 cells, setup +0.1 ps
     - no
   * - route repair, first round
     - 5 pins over 310 ps, 56 cells changed, 90 nets routed again
     - 6 pins over 310 ps, 37 cells changed, 65 nets routed again
     - no
   * - route repair, second round
     - settled, no pin over 310 ps
     - settled, no pin over 310 ps
     -
   * - at settling, flow's timing
     - setup +7.7 ps (SS), hold +4.2 ps (FF)
     - setup +4.5 ps (SS), hold +3.0 ps (FF)
     -

Nothing in the scripts runs between the repaired placement's DEF and the call to ``detailed_route``, and its first
fifth of work agreed, so the first difference is inside the detailed router. The two DEFs after it list the same
components, and the first differing line is a wire (``NEW M2 ( 44649 137475 ) ( 44685 * )`` against
``NEW M2 ( 44631 137511 ) ( 44685 * )``). The router is not repeatable at eight threads on this block, and we found no
setting of ours to fix. Both runs shared the machine with other jobs, with up to 18 threads at times on 15 cores. The
route stage therefore has to close whatever route it gets: both settled in two rounds with no marker and no pin over
310 ps. The egress at four threads repeats exactly (E10, this pass's egress from an empty build, has E9's 9,881 cells,
637 hold buffers and +120.2 ps, +3.8 ps), and so does its late change (X6 in R2 and R3).

Clock arrival of the four egress placements (T26, F15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R3's flat timing had the mean clock arrival of the egress registers at +31.8, +20.5, -43.1 and -46.0 ps of the top's
registers in ``u_egress0`` to ``u_egress3`` at SS, on the late change, and hold into ``u_egress0`` at +0.03 ps. The
top T26, built on I23 and E10, shows the same spread in flat timing (F15, which passes: setup +5.63 ps at SS on
``u_egress3``'s inputs, hold +8.58 ps at SS on ``u_egress0``'s and +2.70 ps at FF):

.. list-table:: Mean clock arrival at the registers at SS, ps
   :header-rows: 1

   * - level
     - tree stage, estimated
     - repair stage, read on ``6_route.spef``
     - flat timing (F15)
     - flat, from the partition's clock pin
   * - top
     - 529.7
     - 503.3
     - 509.3
     -
   * - ``u_egress0``
     - 534.2
     - 533.3
     - 541.6
     - 268.6
   * - ``u_egress1``
     - 522.7
     - 511.6
     - 531.6
     - 269.4
   * - ``u_egress2``
     - 525.6
     - 513.4
     - 471.0
     - 268.5
   * - ``u_egress3``
     - 518.8
     - 511.6
     - 467.1
     - 268.6
   * - ``u_ingress``
     - 524.1
     - 521.0
     - 528.4
     - 448.0

Inside each egress the registers lie 268.5 to 269.4 ps after the clock pin, which is the view's figure (269.9 ps), so
the egress abstract holds in all four placements. The difference is in the top's branches. The repair stage, which
tunes each branch again on the routed wires, read ``u_egress2``'s pin at 243.5 ps on the route stage's database, and
the same session on the final stage's database read 201.2 ps, as flat timing does (199.5 ps at the pin buffer).

Two things differ between those databases. First, the route stage's SPEF left 41 drivers partly unannotated and the
final stage's none. The tree stage named each delay buffer's output net and the pin buffer's net after the buffer
itself (``clkdelay_u_egress2_0``, ``clkpin_u_egress2``), and the SPEF reader takes such a net's nodes for the buffer's
pins. The final stage renames those nets. The tree and repair stages now name them with a ``_net`` suffix, and T27's
route stage read with no driver partly unannotated. That alone moved the pins by under 3 ps: T27's repair stage still
read ``u_egress2`` at 513.5 ps against the top's 502.8 ps.

Second, and this is the cause, every buffer of the ``u_egress2`` branch was ``BUFx12_ASAP7_75t_L`` on the route stage
and ``BUFx12f_ASAP7_75t_SL`` in the final database (T26):

.. code-block:: text

    6_route  clkdelay_u_egress2_3  BUFx12_ASAP7_75t_L    A 14.1 Y 44.3 ... clkpin_u_egress2  BUFx12_ASAP7_75t_L    Y 243.5
    7_final  clkdelay_u_egress2_3  BUFx12f_ASAP7_75t_SL  A 19.9 Y 39.6 ... clkpin_u_egress2  BUFx12f_ASAP7_75t_SL  Y 199.7

The repair stage gives the buffers on the paths of failing outputs and scan inputs the repeaters' cell, after it has
tuned the branches. A path's pins begin at the clock port, so the launch branches of ``u_egress2`` and ``u_egress3``,
whose scan outputs were among those paths, went to SLVT and came 44 ps early, while ``u_egress0`` and ``u_egress1``
kept their delay. Clock buffers now keep their cell there, as the Vt swaps already did. The repair stage also removes
delay buffers of the tree stage from the head of a branch that comes more than 12 ps late, as it adds them to one that
comes early, and routes the port's net again: on T27 it took ``clkdelay_u_egress0_6`` off and brought ``u_egress0`` from
535.5 to 508.2 ps against the top's 505.8 ps. T27's repair was stopped once the cause was found, and T28 is its repair
and final stages again with clock buffers kept. T28's first two sessions failed: one on an edit of a comment in
``repair.tcl`` while it ran (OpenSTA reads a script as it goes, "incomplete command at end of file"), and one on the
new check itself, which asked a driver without a ``Y`` pin for its output net (``invalid command name "NULL"``) and now
comes after the buffer test.

T28's repair stage resized 78 buffers to the repeaters' cell, against T26's 90, and left the clock buffers as they
were. It ended with setup 19.5 ps (SS) 140.6 ps (FF), hold 30.1 ps (SS) -3.5 ps (FF). Its flat timing (F16, PASS) puts the egress registers at
+10.2, +12.8, +31.9 and +11.1 ps of the top's in ``u_egress0`` to ``u_egress3`` at SS (F15: +32.3, +22.3,
-38.3 and -42.2 ps), and the ingress's at +19.4 ps. Worst setup is 7.86 ps at SS and worst hold 16.26 ps at SS and
2.59 ps at FF (F15: +5.63, +8.58 and +2.70 ps). The spread fell from 74.5 to 21.7 ps, but ``u_egress2`` now lies 31.9 ps late
in flat timing where the repair stage read it 10.7 ps late, so a part of the difference between the repair stage's
reading and flat timing remains and was not traced. The late change's top was not built on it, and T28 was not signed
off.

Read-back of the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make readback`` reads what is handed over as a chip would. The LEF abstract is held to the level's final DEF (every
pin within 0.005 um) and to the M7 reservation, and the slow and fast Liberty views, in a wrapper with the hand-off SDC
of each mode and the chip's derate, are timed against flat timing of the handed-over netlists and parasitics, by port
group. A plain 5% on the egress's view left it up to 30 ps more optimistic than flat timing, because its setup and
hold arcs fold in the clock insertion, its clock edge is ideal, and each output has one arc from its latest path. The
integration notes therefore give the chip 1.08 and 0.90 on the delay arcs, 1.05 and 0.95 on the check arcs, and 12% of
the capturing pin's ``max_clock_tree_path`` added to every input budget, and the check allows 2 ps.
``make test-readback`` refuses a pin moved by 0.1 um, an M7 obstruction inside a band, and a view written without
insertion delay (nine groups fail, the input hold by 234 ps).

On E10's views the check passes in all 44 comparisons, every view pessimistic by 1.0 to 22.4 ps. On T26's views
(``build/readback/t26``, views written by ``make handoff`` from T26) the abstract passes (618 pins, no M7 shape inside a
band, 20 strips between the bands obstructed), and the timing fails at FF on 14 comparisons, all on inputs:

.. code-block:: text

    MISS func_fast: lnk in hold: the view is 33.54 ps more optimistic than flat timing (47.93 against 14.39 ps, through u_ingress/u_link_fifo/input_data[503]$_DFF_P_/D)
    MISS func_fast: dn0 in hold: the view is 30.32 ps more optimistic than flat timing (53.68 against 23.36 ps, through u_egress0/dn_crd_req_reg$_SDFF_PN0_/D)
    MISS func_fast: scan in hold: the view is 31.13 ps more optimistic than flat timing (49.73 against 18.60 ps, through u_ingress/u_registers/g_window[4].u_window/offset[16]$_SDFF_PN0_/SI)
    readback timing: FAIL

At SS every group of T26's view is pessimistic. At FF the budgets' reference register differs: flat timing takes the
register nearest the mean clock arrival of all levels (``u_egress0/lane_data[30]``, 328.78 ps late), and the top's
hand-off SDC, timed alone on the views, takes one of the top's own (``g_door[2].u_station/second_slot[11]``,
303.31 ps). The 25.5 ps between them moves every input budget, and the rest of each miss is within the derate's
spread. The partitions' registers lie 23 to 47 ps after the top's at FF in F15, so the reference depends on which
levels are counted. This is open: the hand-off should state the reference arrival per corner, or the top's SDC should
pick its reference as flat timing does, and the check should then pass on the release run's views.

Mutant survivors
~~~~~~~~~~~~~~~~

Five mutants had survived the benches: 8, 11, 108 and 110 in the ingress's run (``signoff/m2s_ingress.toml``) and 103 in
the top's run (``signoff/m2s_port.toml``), for the reasons in the fourth and third passes. Each was taken up again with
the RTL as frozen. Three now fail a test, and two stay survivors.

**8 and 11, an empty lane's data.** Mutant 8 inverts lane 1's clock gate test enable and mutant 11 holds lane 3's load
at 1. Either lane then loads every cycle, so an empty lane shows the zero of its unselected sources where the design
keeps the last slot that it carried. The interface's partition ports now state that behaviour: a lane's data change only
in a cycle in which it carries a slot. The lane bench (``tb/ingress_lanes_tb.sv``) checks it on every lane in every
cycle. On ``tests/cases/ingress_lane_load_always.patch`` (mutant 11 as a patch, on a copy of the RTL) it fails with::

   %Error: ingress_lanes_tb.sv:121: Assertion failed in ingress_lanes_tb.fail: edge 53: lane 3 empty with data changed
       from 5d00a3973938d0483a6a30fa564550a9 to 00000000000000000000000000000000

and seeds 1 to 10 pass on the design. The lanes are not top ports, so only this extra bench sees them, and the two
mutants are caught outside a release only.

**108, the rotating port priority.** With bit 0 of the increment inverted, the scheduler's port priority stays at port
0. Tracing it on copies of the RTL showed that it does more than change the order between ports. Under heavy contention
port 3 receives a slot of another port's RwD. In the arbitration run's last phase (both classes to all four ports, data
ahead of headers on the link) seeds 3, 4, 5, 9, 10, 11, 14, 19 and 20 fail on it, and seeds 1 to 20 pass on the design.
With seed 4::

   %Error: m2s_tb.sv:175: Assertion failed in m2s_tb.fail: edge 2366: port 3: data slot 2 of RwD tag 0xec8f is
       614dbfa5a1b220cb38353ce08ab03c73, expected 6b6808e826f032ffb9ce7d115a4d4535

The payload is slot 2 of an RwD queued for port 2. The hazard inside the scheduler was not traced. The bench's data
check already covers this, so no new rule was needed. The ingress's bench gets a twelfth run,
``+test=arbitration +seed=4``, in ``designs/m2s_ingress.json`` (0.2 s, 4,631 edges on the design). It is a run of the
design's own bench, so it counts at a release. ``tests/cases/ingress_priority_fixed.patch`` is the mutant as a patch.

We also tried a bound on a port's wait under contention, which the specification could have stated. A lone RwD at port
3, sent while ports 0 to 2 were loaded with RwD behind held downstream credits, launched on ``dn3`` at most 13 edges
after the later of its credit and its last data slot on the design, and up to 32 with the priority held. That is 16
probes in each of several settings. We could not derive a bound from the rotation that separates the two, because a
port's reads can also wait for a bank's output registers held by other ports. No bound was added to the specification,
and that trial is not in the bench.

**110, port 3's third line never ready.** The fourth pass cites an induction proof for this mutant, but no such proof is
kept in ``runs/`` or ``model/`` or in the history. By hand the mutant changes no output. ``line_done`` is set only after
a read of bank 3 or a pair read from bank 2, and each moves the fetch position to bank 0 or 1. With the position one-hot
from reset, or zero from a start of zeros, ``line_done`` is never high while the position is at bank 3. ``third_ready``
and ``third_line`` are read only through ``coming_ready`` and ``coming_line`` with ``line_done`` high. Both are then
masked by the position's bank 3 bit, in the pair read and in the read line. Nothing was run to prove it.
``[[mutants.keep]]`` would keep all of ``ingress_sched_lines`` unmutated, and five of its mutants in this draw (3, 15,
93, 95 and 97) are caught, so it was not kept.

**103, the read across a line's end.** This mutant only holds the second read of a line crossing back by a cycle. We ran
it in the workload, arbitration, random, rwd_wait, credits and flit256 runs with seeds 1 to 10, and only the workload
with seed 10 fails. It leaves one header position empty at ``dn0`` and ``dn1`` in the measured window and fails the rate
of two slots a cycle at each port (1.9995). The design passes that seed at 2.0000. But the design itself fails the same
rate on 8 of 40 workload seeds (9, 13, 18, 19, 21, 30, 31 and 35, at 1.9985 to 1.9995). So that check cannot tell the
mutant from the design, and the workload's seed was not changed. The specification does not fix the cycle in which a
data slot leaves, so no cycle-exact check stands behind it. A ``[[mutants.keep]]`` on ``ingress_scheduler`` would remove
its five caught mutants from the top's draw (1, 25, 29, 90 and 93), so none was added.

Runs, each ``signoff run ... --only lock,design,bench,mutants``:

.. code-block:: text

    before (ingress, committed benches)
    PASS  mutants      2 of 2 items passed, 314 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 8 (all): rtl/clock_gate.sv:9: ... test_enable inverted at pin SE of u_dispatch.g_lane[1].u_gate.u_cell
            note: survivor 11 (all): rtl/ingress_dispatch.sv:200: u_dispatch.g_lane[3].lane_load stuck at 1
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 108 (control): rtl/ingress_scheduler.sv:128: bit 0 of a constant inverted in 'priority_port + 2'd1', ...
            note: survivor 110 (control): rtl/ingress_sched_lines.sv:47: u_dispatch.u_scheduler.g_port[3].u_lines.third_ready stuck at 0

    after (ingress)
    PASS  bench        15 of 15 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 479 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 110 (control): rtl/ingress_sched_lines.sv:47: u_dispatch.u_scheduler.g_port[3].u_lines.third_ready stuck at 0

    top, on an export of the committed tree, which this pass leaves unchanged for the top (lock left out)
    PASS  mutants      3 of 3 items passed, 1023 s
            note: survivor 103 (control): rtl/ingress_scheduler.sv:255: u_ingress.u_dispatch.u_scheduler.line_done[0] inverted
                as the condition of 'line_done[port] ? third_ready : second_ready', ...

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
     - caught by
   * - ingress 8
     - survived
     - caught
     - lane bench, seed 1 (not at a release)
   * - ingress 11
     - survived
     - caught
     - lane bench, seed 1 (not at a release)
   * - ingress 108
     - survived
     - caught
     - ``test=arbitration,seed=4``
   * - ingress 110
     - survived
     - survived
     - changes no output, by the argument above
   * - top 103
     - survived
     - survived
     - no test
   * - ingress, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 27 of 30 and 19 of 20 by the design's own bench

**Open and not run.** Survivors 103 and 110 stay. The late change's top (``signoff/m2s_port_eco.toml``) has the same
scheduler and was not run, nor were coverage and gate-level runs of the ingress with the new run and the lane check. The
design's own misses of the workload's rate on other seeds were not looked into. The bench's seed 1 passes. The
scheduler's hazard behind mutant 108's wrong slot was not traced, so we do not know whether a long wait under the
rotating priority could reach it. No run so far has shown it.

Mutant 110: induction proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth pass cited a proof for mutant 110 that was never kept. We now have one as a check, ``make proof-mutants``
(``scripts/proofs.mk``, ``scripts/proofs/``). In the mutant run's list the mutant is
``rtl/ingress_sched_lines.sv:47: u_dispatch.u_scheduler.g_port[3].u_lines.third_ready stuck at 0``.
``scripts/proofs/mutant_110.patch`` makes exactly that change on a copy of the RTL, through a parameter of the copied
lines module that only port 3's instance sets. The check compares ``ingress_scheduler``, the smallest module that holds
both the line lists and the fetch position, with that copy. Yosys reads both with ``read_slang``, and SymbiYosys proves
them equal by k-induction.

Every input of the scheduler is free in every step, ``rst_local_n`` and ``scan_en`` included, so the proof holds in any
surrounding logic and for any reset timing. No assumption restricts the inputs. Every register of both copies starts at
0, as the sign-off's own proofs of mutants start. The clock gate is the cell's behavioural model
(``tb/models/ICGx1_ASAP7_75t_L.sv``) with the clock toggled each step, so the gated line registers and the gate's latch
are modelled as they work. In every step the proof asserts that all 13 outputs (104 bits) are equal, that all registers
and latches of the two copies (61 signals, 621 bits) are equal, and two facts about each port of the frozen copy: its
fetch position has at most one bit set, and ``line_done`` is never high while the position is at bank 3. The last two
are the argument above, written as assertions so that the induction can use them, and they are proven with the rest.
Depth 8 is four clock cycles.

.. code-block:: text

    taskset -c 12-14 make proof-mutants      (build/proofs/mutant_110, three cores shared with a sign-off run)
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    proof mutant_110: PASS, every output and register equal in every cycle, 125 s
    make proof-mutants: 131.87 s wall

A rerun with the three cores otherwise idle took 45 s (47.8 s wall). A run that is not proven goes on to a 40-step
search for a trace that breaks an assertion, and the check fails either way. ``make test-proof-mutants`` runs it on
``tests/cases/ingress_sched_lines_second_ready_stuck.patch``, which holds port 3's second line never ready. There the
induction step fails, the search finds ``read_line`` different at step 9, and the check reports FAIL::

    summary: engine_0 (smtbmc yices) returned FAIL for induction
    DONE (UNKNOWN, rc=4)
    summary:   failed assertion proof_top.outputs_equal at proof_top.sv:386.5-386.44 step 9
    summary:   failed assertion proof_top.registers_equal at proof_top.sv:387.5-387.45 step 9
    DONE (FAIL, rc=2)
    proof ingress_sched_lines_second_ready_stuck: FAIL, a trace breaks the proof (outputs_equal fails at step 9, registers_equal fails at step 9), 120 s
    test-proof-mutants: the mutant that changes an output is refused

In that trace the read line differs after an edge at which ``rst_local_n`` was low and ``read_enable`` is 0. The
mutant changes an output there, but not in a cycle that carries a read.

The proof covers the RTL as ``read_slang`` elaborates it and the clock gate as its model describes it. It does not
cover the netlist, nor power-up states other than zeros. We tried a second form in which both copies power up in one
arbitrary state and ``rst_local_n`` is low for the first four cycles, the shortest reset that the specification allows.
Its induction step passed in about a minute. Its base case at the first compared step did not finish in 30 minutes with
yices, and ABC's PDR had not finished after about 8 minutes, so this form is not part of the check. It also showed that
a fetch in the first reset cycle, from such a state, can leave a staged slot's owner different in a place that the reset
empties, and ``read_line`` different in the next cycle. The sign-off's own run still lists 110 as a survivor, since its
own equivalence proof did not replace it. This check does not change that count.

While reading the elaborated scheduler we saw that ``staged_owner`` of the lower place of each bank is written and never
read, since ``upper_place`` reads only the upper place. Yosys drops those eight flip-flops as unused. We left it alone.

**Tops on the present tree.** ``signoff run signoff/m2s_port.toml --only lock,design,bench,mutants`` (in
``build/helper-proofs/port``) passes all four groups. Mutants catch 30 of 30 and 19 of 20 in 717 s, with 97 proved
equivalent, 20 set aside by rule and 103 (``rtl/ingress_scheduler.sv:255``, ``line_done[0]`` inverted as the condition
of ``coming_ready``) the only survivor. The late change's top (``signoff/m2s_port_eco.toml``, in
``build/helper-proofs/port-eco``, after ``make eco-rtl``) also passes, 30 of 30 and 18 of 20 in 823 s. Its survivors are
the same scheduler mutant, numbered 104 there, and 98 in the patched arbiter (``egress_arbiter.sv:108``, ``rwd_first``
stuck at 0 in ``!rwd_first``, in the logic of ``late_req`` of ``u_egress2``), which this pass did not look into.
