Design review
=============

The plan was reviewed twice before design work, against the requirements alone, by working concrete cases through it. Each
row below is a case that broke the plan as it then stood, with the fix now in the specification and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Counting every hop, the lane register is at edge 10, an optional second station makes the read 19 cycles, and the
       plan had claimed 17.
     - serious
     - Hops into stations and input registers count; ingress 9, crossbar 2, egress 5, total 16 (17 with X2).
     - ``latency`` (``read_latency_cycles``, at most 18)
   * - DR-2
     - A 4-beat link FIFO against a link layer that registers its credit gives a 5-cycle loop and 0.8 beats a cycle.
     - serious
     - The link layer's credit-to-beat time is stated (two cycles at most) and the FIFO holds six beats.
     - ``workload`` with the link model at its slowest answer
   * - DR-3
     - Rates did not follow from the plan, and a beat with two headers of one class stalled the link for good.
     - serious
     - Rates derived per mode and mix; each class's skid holds a whole beat.
     - ``workload`` (``ingress_slot_rate``, ``egress_slot_rate``); ``flit256``
   * - DR-4
     - A core reset with credits held outside let the link, host and egress hold more credits than there is room.
     - serious
     - ``rst_n`` also resets the link layer, the packer and this host's state at each downstream port; the port stays
       disabled until software enables it.
     - ``core_reset``, with credit assertions at every interface
   * - DR-5
     - A write in flight at core reset never completed, a stale response could answer a new read, and ``aclk`` could miss
       a one-cycle acknowledge.
     - serious
     - SLVERR at core reset, a tag on every transaction, responses held until replaced.
     - ``core_reset`` and ``axi_reset``, each with an access in the first cycle after it
   * - DR-6
     - Reloading or subtracting a credit limit during traffic overshot or wrapped the counter.
     - serious
     - The arbiter counts outstanding credits and grants below the limit; a write changes only the bound.
     - ``credits``, asserting outstanding credits at ``dnK_``
   * - DR-7
     - A window moved by separate writes briefly covered another window's range and misrouted writes.
     - serious
     - Shadow registers committed by the control-word write.
     - ``windows`` (window moved during traffic, every decode checked)
   * - DR-8
     - A synchronous reset behind a clock gate enabled only by the write strobe never reached the registers.
     - serious
     - Reset is part of every gate's enable; valid bits on free clocks.
     - ``core_reset`` (register values after reset); the four-state simulation
   * - DR-9
     - A vertical broadcast of all lanes needed 133% of the spine's tracks.
     - serious
     - Four lane copies leave the ingress opposite the doors; lanes cross the spine sideways only.
     - top global route (overflow map and spine track use)
   * - DR-10
     - The first floorplan did not add up in either direction.
     - serious
     - Dimension table derived at 0.11 um2 a cell and resized from the first synthesis.
     - first synthesis and placement of each partition (run table)
   * - DR-11
     - One solid M7 band over the eastern third cut the feed to half of each egress.
     - serious
     - The reserved third is interleaved, 3.2 um of every 9.6 um.
     - ir check of each level; the project's M7 reservation check
   * - DR-12
     - Rotated SRAMs turn their M4 supply stripes parallel to the M5 straps.
     - serious
     - Macro grids cross the stripes at right angles for every orientation.
     - grid and ir checks of each partition
   * - DR-13
     - A flit mode written in the middle of a 256-byte flit changed the rest of it.
     - minor
     - Flit-mode writes are ignored while the port is enabled.
     - ``modes``
   * - DR-14
     - Two data slots of different lines in one cycle needed two writes to a one-port buffer.
     - minor
     - Data buffers are banked by slot position, each bank with its own address.
     - ``workload`` and ``random`` (data checked slot by slot at every port)
   * - DR-15
     - A request that hit no window was dropped and its tag hung at the host.
     - minor
     - Its record goes to the packer on ``crd_drop_*``.
     - ``windows`` (a miss, an overlap)
   * - DR-16
     - Data slots arrive at any slot position, so the data needed rotating into line positions.
     - minor
     - The rotation is a bank choice beside the unpacker.
     - ingress placement record (congestion at the unpacker)
   * - DR-17
     - The SRAM read time was taken as 218 ps; derated it is 240 ps.
     - minor
     - The plan uses 240 ps.
     - timing sign-off
   * - DR-18
     - One feed point per bump read 2.7% of drop, over the top's 2%.
     - minor
     - Each bump is modelled as points spread over its pad.
     - ir check of the top
   * - R2-1
     - Window 1 (2-way) mapped host 0x2000_0000 to device 0x1000_0000, the same line as window 0's first address.
     - serious
     - Each window has a device base; the window's base is subtracted before the interleave bits are removed.
     - ``windows`` (device base, two windows to one port)
   * - R2-2
     - Resetting one host's port reset the downstream link layers that all hosts share and stranded another host's credits.
     - serious
     - ``rst_n`` resets only this host's receive queue and credit state at each downstream port.
     - specification only; a single-block bench can't show it
   * - R2-3
     - Requests to a disabled window returned their credits at once, so the packer had to hold any number of error tags.
     - serious
     - A dropped request keeps its queue place and its record carries class and opcode; the packer returns its credits
       with the error completion, which bounds it at 32 Req and 32 RwD.
     - ``windows`` and ``random`` (misses; every drop record checked in order, host credits never above the pool)
   * - R2-4
     - Re-enabling the port returned the full credit pool a second time.
     - serious
     - Only a core reset clears the enable; limits apply at once; flit-mode writes are ignored while enabled.
     - ``modes`` (enable written twice)
   * - R2-5
     - An asynchronous reset assertion could catch the register path in mid-transfer.
     - serious
     - Both resets pass through two-flop synchronisers as data, so assertion is synchronous too.
     - ``core_reset`` and ``axi_reset``; the crossings check
   * - R2-6
     - A tag restarted by ``aresetn`` let a held response answer the next read.
     - serious
     - The tag is reset by the core reset only and advances for every request.
     - ``axi_reset``

No finding eased a requirement.

Review at RTL freeze
--------------------

The outline and the late change were reviewed again at RTL freeze, on the requirements, the plan's sections on sizes,
outline and the late change, the locked limits and the measured figures of the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - Ceilings from cell area without taps (96 um2 in the ingress, 43 in the egress) left room for about 50 and 120
       buffers, with closure still to come.
     - serious
     - Ceilings from routed cells with taps, plus 3% for closure buffers, and the SRAMs, at the utilization targets:
       20,350, 5,800 and 56,400 um2.
     - ``die_area_um2`` goals in each level's sign-off; the floorplan check's utilization on the routed partition
   * - DR-20
     - Kept at whole M7 periods (186.87 or 196.47 um wide), no die fits 1.45 to 1.55 under the top's ceiling.
     - serious
     - The die's width is not tied to whole periods. The east strip is 4 um and gets one extra strap of each net.
     - the top's floorplan check (ratio, bands, channels); the grid check of the top
   * - DR-21
     - An ingress as tall as a reshaped egress stack at equal area is 72.7 um wide, between the 71.44 um that overflowed
       and the 76.03 um that routed.
     - serious
     - The ingress keeps 76.03 um and takes its height from its ceiling. The egress narrows to 92.72 um and grows to
       61.29 um.
     - the ingress's global route in its run record (I6)
   * - DR-22
     - The 16-flit counter can never act in the frozen arbiter, so a patch with the force tied low passes every bench
       run. Counting an RwD only at its queue head would force a grant without a credit.
     - serious
     - Only flits in which an RwD is ready and not granted count. The arbiter model proves the count stays at 3 or
       less in 68-byte flits and 1 in 256-byte flits (the review's count of 1 held only for 256-byte flits), and a
       variant granting one header a cycle shows the bound of 16.
     - ``make model``; the bench's bound assertion in every run of both configurations

Findings from the first full pass
---------------------------------

The first full pass (every level routed to GDS, sign-off runs S3 to S7, flat timing F1 and F2) was read against the
limits. These findings changed the design or its flow.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The die was 1.41 times as tall as wide, with the east port strip 9.61 um wide to reach a whole M7 period.
     - serious
     - Partitions taller at their ceilings, the egress 92.72 um wide, a 4 um east strip with one extra strap of each net.
       The bump list is generated from the outline.
     - the top's floorplan check (T13); ``make check-bumps``
   * - C-2
     - The top's drop was 4.65% against 2%, two thirds of it in the M8 and M9 mesh and a third in the partitions' M6 pins
       as the check feeds them.
     - serious
     - Mesh of 2 um straps every 6 um; five M7 straps of each partition's own in every period; an extra pair in the spine.
     - ir check on T12's layout with the new grid (trial, ``runs/top-grid.rst``)
   * - C-3
     - A via name defined by the top and by the partitions with different M5 pads was joined in the GDS merge, and V6
       cuts stood 34 nm apart.
     - serious
     - A 0.078 um cut pitch on the M2 to M7 stacks, and the top's via names prefixed before streaming.
     - kit deck on six windows (``runs/top-grid.rst``); the top's DRC check
   * - C-4
     - A clock leaf 136 um tall in the ingress (285 ps of clock slew) and 39 um across in the reshaped egress (65 ps).
     - serious
     - Leaves of 20 sinks within 30 um, unbalance ratio 0.8; clock wires cut at 30 um in the egress.
     - S9 (clocks); the ingress's sign-off, not yet run
   * - C-5
     - Scan and lane copy wires of 125 to 200 um on one buffer broke the slew limit and scan ports' setup in ``func``.
     - serious
     - Every repair cuts wires at 100 um; each partition buffers its scan ports at the pins.
     - S9; the top's and the ingress's sign-off, not yet run
   * - C-6
     - Utilization was judged after the tree, not on the routed partition.
     - minor
     - The floorplan check judges the database it is given, at most the target once rounded, with the other stages beside it.
     - ``make check-floorplan-m2s_egress CHECK_STAGE=8_final``; ``make test-check-utilization``

Review of the late change
-------------------------

The late change was reviewed on its patch, the frozen arbiter and the plan's and interface's text on it, with no runs.
No fault breaks a protocol rule, since the forced grant takes only a ready RwD and only positions that a normal RwD grant
can take. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - No bench run can reach the forced grant, because owed data grow only with an RwD grant, which clears the count. So
       a fault in the new terms passes every bench run. Removing the block on Req from the position after a forced
       RwD's header loses that RwD's first data slot (68-byte, first beat, nothing owed, Req ready).
     - serious
     - A unit test of ``egress_arbiter`` on the patched copy sets the count at its limit and replays the 68-byte and
       256-byte cases with and without owed data.
     - ``eco-arbiter-unit``; ``test-eco-arbiter-unit`` shows it failing on that fault
   * - ECO-2
     - The count of 16 was reached at the end of the 16th flit passed over, so an RwD was granted once every 17 flits where
       the requirement asks for once every 16.
     - minor
     - A 4-bit count that stops at 15. The RwD takes the next position that may carry a header after 15 flits passed over.
     - ``eco-arbiter-unit``, cases from counts of 13 and 14
   * - ECO-3
     - A flit in which an RwD was granted still counted when the next RwD was passed over later in it, so the arbiter's
       count ran one flit ahead of the interface's.
     - minor
     - A flag set by an RwD grant and cleared at the flit's end keeps that flit from counting.
     - ``eco-arbiter-unit``, case from a count of 14, set after the first RwD's grant
   * - ECO-4
     - The plan's reasons were wrong in places, though its bounds hold. In 256-byte flits a Req can also win the position
       after the last owed slot, the 68-byte example started from eight owed slots, which a ready RwD never faces, beats
       filled with owed data were left out, and the definition of ready left out the data window.
     - minor
     - The plan's late change section and the interface's arbitration text corrected.
     - the arbiter model's runs of the frozen arbiter (wait at most 3 and 1 flits)
   * - ECO-5
     - The class priority compared the 5-bit count with 16 on the one-cycle path from grant to slot mux and credit debit.
     - minor
     - The priority reads a flag that is registered when the count reaches 15.
     - ``eco-lint`` and ``eco-arbiter-unit``; the patched egress's timing is still to be run

Findings from the second pass
-----------------------------

The reshaped partitions were signed off (S12 on I11, S13 on the changed egress, S14 on I12) and the top built and
signed off on them (T14, T15, S15). These findings changed the design or its flow.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-7
     - Routed, the ingress's gated registers were clocked 100 to 200 ps after its free-running ones (a link FIFO entry
       545 to 723 ps against about 500 to 547), since each gate hung on the tree like a register with a tree of its
       own below it. Setup missed by 92 ps, hold by 24 ps, and port skew was 103 ps (S12).
     - serious
     - Each gate is copied beside every group of at most 20 of its flops within 30 um, on the same enable.
     - I12 and its sign-off (S14); equivalence in sign-off
   * - C-8
     - The late change freed the scan input of each spare flop that it took, and chained the new flops through their
       old outputs. Chain 2 of the changed egress was cut after 57 flops and fed from chain 1.
     - serious
     - A taken spare keeps its clock, scan input and scan enable. The stage traces its chain report on the final
       database and stops on a cut, branched or looped chain.
     - ``make scan-shift-eco`` and ``test-scan-shift-eco``; S13
   * - C-9
     - The clock tree stages relied on ``-balance_levels``, which this OpenROAD ignores (CTS-0132).
     - minor
     - Option and comment removed. Gated groups are balanced by the ingress's gate copies instead.
     - tree stage logs
   * - C-10
     - Both partitions' GDS define the via cell ``VIA_VIA56_4_2_66_58`` with different shapes, the merge keeps one, and
       the top's LVS finds the ingress not drawn as in its library (S15).
     - serious
     - Every level's final stage prefixes the vias that its DEF defines with its own name, as the top's already did.
     - the top's LVS in sign-off

Findings from the third pass
----------------------------

These came from reading the second pass's routed databases and sign-off reports (I12, T15, S18, S20, S21), and from
the repair stage's first runs. C-20 to C-24 came from the third pass's reports (S23, S26, F7) and the fourth pass's runs,
and C-25 to C-27 from the fifth and sixth passes' reports (S37, S40, F10). C-28 came from the first release run's
ingress sign-off (S45).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-11
     - The ingress lost 77 ps of setup between its tree stage and its route (+12.9 to -64.2 ps on I12), since the
       route stage repairs on global-route estimates.
     - serious
     - A repair stage after detailed routing, on the extracted wires, at the top. The ingress's route stage ends with
       Vt swaps in place, then sizing, slew and hold repairs whose nets are routed again.
     - the top's repair stage and its sign-off (S24); the ingress's I15 and I16 (S28, S29: -66.6 to -17.0 ps)
   * - C-12
     - A post-route repair that sized, rebuffered and restructured, and routed the changed cells' neighbours again,
       left the ingress's worst path slower than before it (-64.2 to -122.9 ps, and -157.9 ps with sizing alone): a
       high-fanout net routed again took twice its wire.
     - serious
     - Setup is repaired by Vt swaps after sizing, since a swap keeps the footprint and the wires, and only the nets of
       new, moved and resized cells are routed again.
     - I13, I13b and I13c in the run records; the top's repair stage (T17)
   * - C-13
     - The builder grew a tree below each of the ingress's 579 gate copies: 1,704 buffers and 507 dummy loads, and a
       routed utilization of 53.8% against 52%.
     - serious
     - Each copy is an ``ICGx5`` that drives its flops directly, and the tree is built for the clock port's net alone.
     - I14 (51.6% routed) and the floorplan check
   * - C-14
     - The top's credit merge, 30 um from the clock port, was fed from a leaf 175 um up the spine through nine
       repeaters, and its ``crd_`` registers came 150 ps after the top's mean clock arrival (S20).
     - serious
     - The repair stage gives it a branch of its own from the port, delayed to the mean.
     - the top's clocks check in sign-off (S24, S26)
   * - C-15
     - The placement blockages under the top's rail-to-M7 stacks kept fill out too, and cut the rows into 2,391 wells
       with no tap (S20).
     - serious
     - The blockages are removed before fill, which has no pins.
     - the top's LVS in sign-off (S24, S26)
   * - C-16
     - Door 0's own nets take about 350 of the 554 vertical crossings of the spine there, because each lane bit feeds
       both station multiplexers and the egress takes its two lanes on opposite halves of its pins. Global routing
       with 8% of the spine's M3 and M5 blocked did not converge.
     - serious
     - The ingress's door pins leave bit by bit, the four lanes' bit B side by side in bit order, so that each
       bit's station multiplexers stand beside its pins and only their outputs run along the spine.
     - T19: 0 markers after the route and repair stages, global-route wire 159.3 to 129.7 mm
   * - C-17
     - The levels check of the late change's top looked for a run of ``m2s_egress`` that judged the changed egress's
       GDS, which is signed off under its own configuration's name (S21).
     - minor
     - The late change's top names that run's report for the egress.
     - the levels check of S25 and S27
   * - C-18
     - The repair stage moved the credit merge's registers onto their new branch when their clock net was driven by a
       buffer, though the buffer hung below the merge's clock gate: 25 registers lost their gate, and equivalence and
       the RTL check failed (S24).
     - serious
     - A pin counts as gated when the first cell above it that is not a buffer is a clock gate. The gate's own clock pin
       moves, and its registers stay below it.
     - equivalence in the sign-off of T18 (S26)
   * - C-19
     - The 20 delay buffers that the repair stage put beside the clock port took the static drop on VSS there to 2.07%
       against the top's 2% (S24).
     - serious
     - The credit merge's delay buffers are spread evenly from the port to the branch's root.
     - the IR check in the sign-off of T18 (S26)
   * - C-20
     - The ingress's scan outputs had 500 ps outside, as much as the top's own output budget, which left nothing for
       the top's port buffer and wire (``scan_out[15]`` at -34 ps, S26).
     - serious
     - They take 560 ps, as every partition port that faces a top port. The egress keeps its signed-off 500 ps, and the
       top's repair stage puts repeaters on a failing output's path.
     - I15 (``scan_out[11]`` at +5.1 ps in the ingress) and the top's sign-off
   * - C-21
     - The top's tree counted a partition's registers at the middle of the view's earliest and latest clock paths,
       but most registers lie near the latest: the egresses' registers came 60 to 80 ps after the top's (F7), and the
       flat check's ``crd_`` outputs read -10.7 ps of hold against a reference register of another level.
     - serious
     - The views' sessions write the registers' mean clock arrival, which the tree and repair stages tune to. Each
       partition's clock pin is driven from a buffer beside it.
     - T19's tree stage (top at 529.6 ps, partitions at 518.8 to 534.5 ps, 579 against 1,418 hold buffers) and flat
       timing
   * - C-22
     - Views written from a partition's tree stage, with wires estimated from placement, gave the ingress a mean
       register arrival of 173.4 ps against 396.1 ps from routed wires.
     - minor
     - The top's tree is built on routed partitions' views only.
     - T19
   * - C-23
     - The Vt swap procedure read paths from the clock port, and swapped a launching clock buffer: setup stuck at
       -18.9 ps for nine rounds and hold at FF fell to -3.3 ps (I14s).
     - minor
     - Cells that drive a clock net are left alone.
     - I14s, I15
   * - C-24
     - A lane's type and hit bits reach the top's ports only when a door takes the lane, so the top's bench could not
       catch a lane type bit held at 1 (mutant 23 of the ingress's run).
     - minor
     - A bench of the ingress alone checks the lane rules at every door, every cycle.
     - the ingress's mutant run with its extra bench (28 of 30)
   * - C-25
     - The ingress's register read path from ``csr_addr`` into ``csr_rdata`` missed by 5.5 ps (S37 on I18) with its
       registers 17.6 ps ahead of the mean clock arrival: the input budget launches at the reference register's late
       clock and the path captures on the early one, and the derates on the tree that the two do not share add about
       50 ps to the skew.
     - serious
     - The repair after routing gives the read data registers' leaves one more buffer stage until they lie at least
       10 ps after the mean clock arrival.
     - I19 (read path met in S40), the ingress's sign-off (S44 on I20)
   * - C-26
     - The paths into the moved read data registers were repaired for hold with their new clock nets estimated, and
       one scan path missed hold at FF by 1.0 ps once those nets were routed (S40 on I19).
     - minor
     - Their clock pins take 8 ps more hold uncertainty for the hold repair after routing.
     - I20, the ingress's sign-off (S44, hold +4.2 ps at FF)
   * - C-27
     - Flat timing read ``u_egress3``'s scan input 22.75 ps short at SS (F10), where the top's timing on the egress's
       view, which is written without derates, passed it. The top's path kept an input buffer and two wire buffers of
       ``BUFx2`` between its repeaters.
     - serious
     - The top's repair stage gives the buffers on its repeated paths the repeaters' cell.
     - T23, flat timing (F11, ``u_egress3``'s inputs at +14.0 ps)
   * - C-28
     - The ingress's route repair judged slew on a net's placement estimate and routed the net afterwards: in a build
       from a clean checkout one clock gate enable, the far end of a 78 um net that one ``BUFx12f`` drives to eight
       gate copies, came to 320.35 ps against 320 ps (S45 on I21). The buffer was already the largest, so
       ``repair_design`` alone changed nothing.
     - serious
     - The route stage ends with a slew check on the extracted wires: while a pin is over 310 ps, a buffer's loads are
       cut into groups of at most 60 um and each far group gets a copy of the buffer, then the changed nets are routed
       and extracted again; a pin left over 320 ps stops the stage.
     - I21s (the pin cleared on a copy of I21), the second release run's ingress I22 (no pin over 310 ps, S52 PASS)
   * - C-29
     - Built from an empty folder, release 1.0 failed the ingress's routing, drc and lvs (R3: 10,133 M2 minimum-area
       markers, 9,918 V1 enclosures, wires missing from the GDS) and both tops' drc. Its slew repair after routing
       changed one cell, then saved the stage after extraction, which drops the router's patches from the wires in
       memory. That path had never been signed off.
     - serious
     - Every stage that extracts ends with one procedure that writes the database and the DEF first and refuses a later
       save in the session. The slew repair is a round of the route repair, one round a session.
     - I23 (two rounds, no marker), I23s (the slew split on a copy at a 270 ps target) and its routing, drc and lvs
       (S55 PASS)
   * - C-30
     - The slew repair's split stopped on a violator that is a port of the level (``door0_lane_data[459]``), the first
       time that it ran with more than one violator (I23s).
     - minor
     - Ports are left to ``repair_design``, since a net with a port is never split.
     - I23s, S55
   * - C-31
     - Two route stages of the ingress from one tree stage, at eight threads, differ. The first global route's guides
       and the placement after the repair before detailed routing are identical, and the detailed router's first pass
       differs at 30% of its work (I23, I24).
     - minor
     - None in the scripts: the detailed router is not repeatable at eight threads on this block. The stage keeps the
       guides and the placement that the router starts from, and closes the route it gets, repair rounds included.
     - I23, I24 (both settle in two rounds with no marker)
   * - C-32
     - Mutants 8 and 11 (an empty lane loads new data) and 108 (the port priority held at port 0) survived every bench,
       and the proof cited for 110 was never kept.
     - minor
     - The specification states that an empty lane keeps its last slot, and the lane bench checks it. A twelfth run of
       the ingress's bench catches 108, which also hands port 3 another port's data slot. An induction proof shows 110
       changes no output. 103 and the late change's 98 stay survivors.
     - ``make proof-mutants``, the ingress's mutant run (30 of 30, 19 of 20), ``arbitration`` with seed 4
   * - C-33
     - The hand-off views were never read as a chip reads them. A plain 5% derate on the egress's view left it up to
       30 ps more optimistic than flat timing, because its check arcs fold in the insertion delay, its clock edge is
       ideal and each output has one arc.
     - serious
     - The integration notes state the derate that the chip applies to the views, and ``make readback`` holds the LEF
       to the final DEF and the derated views to flat timing by port group.
     - ``make readback`` on the egress (44 comparisons, every view pessimistic), ``make test-readback``; the top's
       read-back on T31 and Y13, which passes once its clock tree paths are corrected (C-40)
   * - C-34
     - Flat timing put the egress registers 32 ps after the top's in ``u_egress0`` and 42 ps before them in
       ``u_egress3`` (T26, F15), and hold into ``u_egress0`` kept +0.03 ps at SS on the late change (R3). After tuning
       the branches, the repair stage gave every buffer on the paths of failing outputs the repeaters' SLVT cell, the
       launch clock branches of ``u_egress2`` and ``u_egress3`` included, which came 44 ps early.
     - serious
     - Clock buffers keep their cell in that resize. The repair stage also takes delay buffers off a late branch, and
       the nets that a SPEF mis-annotated under their buffer's name are named apart.
     - T27 (names, no partly annotated driver), T28 (the repair and final stages again), its flat timing
       F16 (PASS)
   * - C-35
     - With ``rst_n`` low for exactly four cycles in mid-traffic, the values launched by the fourth edge that samples
       it low still carried ``lnk_credit``, a host credit on ``crd_*_count`` and ``dnK_valid``, some with a
       ``dnK_flit_start`` whose flit never ends. The link layer then left reset holding a beat credit that the block
       had forgotten, and the host up to 33 Req credits for a queue of 32. Five registers lay between ``rst_n`` and a
       quiet port: the two synchroniser stages, a re-timing register in the top, each unit's own reset register and
       the port register.
     - serious
     - The top's re-timing register is gone: the partitions take the synchroniser's output and register it once, and
       the top's own logic takes one register alike, so every ``clk`` output is quiet from the fourth edge and release
       is one edge earlier too.
     - bench ``resets`` (a four-cycle reset, four times, checked at every ``clk`` output from that edge; it fails on the
       old reset logic) in S56 to S59
   * - C-36
     - The M7 bands held 950 of the die's 2,949 tracks (32.2%), short of a third (983), because the die's last period is
       partial and holds no band. The floorplan check compared the band with its period, never with the die.
     - serious
     - Each band takes 52 of its period's 150 tracks (3.328 um), so the 19 bands hold 988 (33.5%). The check counts the
       tracks whose centre lies in a band against a third of the die's.
     - ``make check-floorplan-m2s_port`` on T29, ``make test-check-reservation`` (the 3.2 um bands refused)
   * - C-37
     - Both tops kept the whole unpacker out of their mutant draws for the sake of one survivor. Back in the draw, the
       RwD skid's hold stuck at 0 survived too: a header waiting in the skid when a window's control word commits was
       compared against the old window and translated with the new one, and no bench sequence had a header there.
       The egress arbiter's ``present_over_5`` inverted also survived, leaving a header slot empty with two data slots
       owed.
     - minor
     - The keep entries are gone. The windows run moves a window with RwD headers waiting in the skid, the arbitration
       run checks that an RwD with two slots owed takes the next header slot, and an induction proof shows that bit 0
       of the owed count's sum after a slot 1 header, stuck at 1, changes no output of the unpacker.
     - ``make proof-mutants``, ``make test-proof-mutants``, the tops' mutant checks in S59 and S60 (which passed before
       S60 was stopped)
   * - C-38
     - The partitions' timing views read hold at their inputs better than flat timing, by 5% of the partition's clock
       latency and of the input's path: 225.8 ps for ``egr_crd_req[2]`` of the ingress at FF, against 243.0 ps derated.
       ``write_timing_model`` leaves the derates out of its setup and hold values, and the top derates only a view's
       delay arcs. The top's repair closed a path that flat timing missed at FF (F17 to F20), whatever its margin.
     - serious
     - Each view's setup and hold values are written again from the partition's derated timing in the same session,
       after the underated figures have been shown to equal the view's own. The top's hold margin is 8 ps again.
     - ``make test-view-checks``; T31 and Y13 with their flat timing F23 and F24 (hold +4.11 ps at FF, the ingress's
       inputs +8.16 and +7.92 ps, against +7.6 and +7.7 ps on the views)
   * - C-39
     - Flat timing counted the port budgets from the register nearest the mean of all levels' registers, 11.6 ps later
       at SS and 25.9 ps later at FF than the mean of the top's own registers, which sign-off and the hand-off SDC count
       from. Every input had 12 ps less at SS in flat timing than at sign-off: ``lnk_valid`` missed by 5.03 ps in flat
       timing (F21) and passed sign-off by 6.3 ps.
     - minor
     - Flat timing ranks only the top's own registers for the budgets' reference, with signoff's own measure, and
       writes the registers it chose.
     - F23 and F24 (the same reference registers as sign-off's sessions), ``make test-flat-timing``; the read-back's
       flat timing counts the budgets alike
   * - C-40
     - The top's timing views gave 45.06 ps as the ``max_clock_tree_path`` of ``clk`` at SS and 201.17 ps as its
       ``min_clock_tree_path``, where the latest register sits 527 ps after the pin. ``write_timing_model`` picks the
       latest sink counting a partition's own tree and then writes the arrival at the partition's pin alone. The chip's
       margin of 12% of that figure covered a tenth of the insertion delay that the views fold in, and every ``clk``
       input group read 22 to 51 ps better in the views than in flat timing.
     - serious
     - The hand-off writes both clock tree paths again as the arrival at the sink's pin plus the partition's tree, and
       stops on a value that is neither the one nor the other.
     - ``make test-clock-tree-paths``; ``make readback`` on T31 and Y13 (every group worse in the view, the inputs by
       6.7 to 26.2 ps)
   * - C-41
     - A ``FORMAT_ERRORS`` counter that saturated on bit 15 of its sum, jumping from 0x7FFC to 0xFFFF, passed every
       bench run, because no run sent more than a few hundred format errors. ``DROP_COUNT`` has the same gap: the same
       fault in it also passes every run.
     - minor
     - The registers run sends 16,386 beats of format errors and reads the count at 0x8000, 0xFFFC and twice past
       0xFFFF. ``DROP_COUNT`` has no such test yet.
     - bench ``registers`` (fails on ``tests/cases/ingress_format_errors_top_bit.patch`` and on a count that wraps)
