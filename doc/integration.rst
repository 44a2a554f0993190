Integration of the M2S path
===========================

``m2s_port`` is handed over as a hardened block: one routed top level with the ingress partition and four placements of
the egress partition inside it, 28 SRAMs among them. The switch places one block per host port. What the block does at
its ports and registers is in the interface specification, and how it is built is in the plan. Two configurations are
handed over, the frozen design and the late change (ECO), which differ only in the egress.

The design is not signed off yet. The README's table of targets gives the measured figures and the open items, and
every figure there names the run that made it.

Placement and pins
------------------

The block is placed upright (R0). The pin edges and the M7 reservation are laid out for that orientation, and the die
and the partitions' rectangles are given in the plan's floorplan section. The LEF abstract in the hand-off folder gives
the outline and every pin as built.

.. list-table:: Top-level pins (T12)
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``lnk_*`` (523 pins), then ``crd_*`` (35 pins) at the south end
     - M4
   * - east
     - ``dnK_*`` (264 pins each), each group opposite its egress, ``dn0_`` at the south
     - M4
   * - south
     - ``axi_*`` (106 pins), ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode``
     - M5

Supply and IR drop
------------------

The block is fed on M9. The top's mesh has straps of each net every 6 um on M8 and M9, 2 um wide, and the abstract
gives the ``VDD`` and ``VSS`` pins with those straps among their shapes. M8 and M9 carry nothing else. (The hand-off
views of release 1.0.1 come from T31 and Y13.)

The IR figures assume bumps on a 50 um grid from (25, 25) um, with ``VDD`` and ``VSS`` alternating like a chequerboard.
Each bump is modelled as feed points spread over its 16 um pad, on every M9 strap of its net under the pad, at three
heights 6 um apart. A chip whose bumps feed the block more sparsely than this will see more drop than the figures show.

The specification allows 3% static drop per rail. Because the drops of the levels add along the path from a bump
through the top's grid into a partition, the limit is shared out as 2% for the top and 1% for each partition. Both
partitions pass their 1% in sign-off (0.88% for the egress in S56, 0.86% for the ingress in S58). The top's final figure is reported in the
README's table of targets. The SRAMs are counted at 1.2 mW for each 64x64 and 0.8 mW for each 32x46, which are
estimates, so every IR and power figure is an estimate too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - everything but the AXI4-Lite slave
   * - ``aclk``
     - 500 MHz, ``clk`` divided by two
     - 100 MHz
     - the AXI4-Lite slave

The switch's clock unit must deliver ``aclk`` as ``clk`` divided by two with rising edges aligned at the block's pins.
The block times the register path between the two as one synchronous path, without a synchroniser, so any skew between
the two pins comes out of that path's slack. In ``shift`` both pins carry the 100 MHz scan clock, which capture uses
too. Each clock has its own tree in the top, balanced against the partitions' insertion delays. The timing views are
written with propagated clocks, so their arcs include the insertion delay from the pin. The ``max_clock_tree_path``
and ``min_clock_tree_path`` arcs of the top's views give the latest and the earliest register, counted through the
partitions' own trees: on ``clk`` at SS the latest are the ingress's registers, 527 ps after the pin, and the earliest
are door 0's egress registers, 357 ps after it.

Resets
------

``rst_n`` is the port's core reset and ``aresetn`` the AXI4-Lite reset, both active low and asynchronous to the clocks.
Each passes through a two-flop synchroniser on its own clock and one register in each unit, so assertion and release
take effect at most four edges of that clock later, and a reset must last at least four of its cycles. With ``rst_n``
first sampled low at edge N, every ``clk`` output launched from edge N+3 on is quiet. The SDC bounds the raw reset from its pin to the
synchroniser's first stage at 500 ps and gives it no hold check.

``rst_n`` must be shared with the link layer, the sibling block's packer and this host's receive state at each
downstream port, so that every credit counter on both sides of every interface starts at zero. After a core reset the
port stays disabled, granting no credit, until software sets ``ENABLE``. A reset of ``aresetn`` alone abandons the
AXI4-Lite transaction in progress and leaves registers and traffic alone. The interface specification gives what each
reset does at the ports. ``test_mode`` holds both synchronised resets released, so that scan controls every register.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. Every port has a ``BUFx4_ASAP7_75t_L`` driver
and a 10 fF load in the constraints, and every minimum delay is 0.

.. list-table:: Top-level budgets in ``func`` (delay outside the block)
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget (ps)
   * - ``lnk_valid``, ``lnk_data``, ``lnk_slot_type``, ``lnk_flit_start``
     - in
     - ``clk``
     - 400
   * - ``lnk_credit``
     - out
     - ``clk``
     - 550
   * - ``crd_*``
     - out
     - ``clk``
     - 550
   * - ``dnK_valid``, ``dnK_data``, ``dnK_slot_type``, ``dnK_flit_start``
     - out
     - ``clk``
     - 500
   * - ``dnK_crd_req``, ``dnK_crd_rwd``
     - in
     - ``clk``
     - 450
   * - ``axi_*``
     - in and out
     - ``aclk``
     - 900
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - in, out
     - ``clk``
     - 500

In ``shift`` every port has 4 ns of the 10 ns cycle. The scan ports carry no traffic in ``func`` and are timed there at
``clk`` all the same.

The partitions' budgets follow from the top's, as the plan derives them. ``make handoff`` writes every partition port
with its edge, layer, position, order along its edge and budget into ``partition_ports.csv``. In summary (I25 and E11,
orders counted south to north on the west and east edges and west to east on the south edge):

.. list-table:: Partition ports
   :header-rows: 1

   * - partition
     - edge
     - ports, in order
     - layers
     - budget (ps)
   * - ``m2s_ingress``
     - west
     - ``lnk_valid``, ``lnk_flit_start``, ``lnk_slot_type``, ``lnk_data`` (522 pins), ``lnk_credit`` at the north end
     - M4, M6
     - in 460, out 610
   * - ``m2s_ingress``
     - east
     - for each door K from the south: ``doorK_lane_data`` bit by bit (lanes 0 to 3 of bit 0, then of bit 1, up to
       bit 127), with ``doorK_lane_type`` and ``doorK_lane_hit`` between bits 63 and 64, then ``egr_crd_req[K]`` and
       ``egr_crd_rwd[K]``
     - M4, M6
     - out 500, in 500
   * - ``m2s_ingress``
     - south
     - ``deq_*`` and ``drop_*`` (29 pins) at the west end, ``clk``, ``rst_sync_n``, ``port_enable``, ``csr_*`` (77
       pins), ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5
     - 500, ``rst_sync_n`` and ``port_enable`` 400, ``scan_out`` 560
   * - ``m2s_egress``
     - west
     - ``rst_sync_n``, ``port_enable``, ``csr_*`` (73 pins), scan ports (14 pins), ``clk``, ``in_type``, ``in_data``
       (260 pins), ``crd_req``, ``crd_rwd``
     - M4, M6
     - 500, ``rst_sync_n`` and ``port_enable`` 400
   * - ``m2s_egress``
     - east
     - ``dn_valid``, ``dn_flit_start``, ``dn_slot_type``, ``dn_data`` (262 pins), ``dn_crd_req``, ``dn_crd_rwd``
     - M4, M6
     - out 560, in 510

The table gives the bounds that sign-off holds each level's constraints to. The SDC of each level in the hand-off folder
holds the delays as timed, which may be tighter (both partitions time ``port_enable`` at 500 ps).

M7 reservation
--------------

One third of the M7 tracks over the whole block are reserved for the chip's own buses. The top puts no wire or via of
any net in the reserved bands.

.. list-table::
   :header-rows: 1

   * - layer
     - band width
     - period
     - first band from the die's west edge
     - extent
   * - M7
     - 3.328 um (52 tracks)
     - 9.6 um (150 tracks)
     - 6.4 to 9.728 um
     - full die height

Each band starts 6.4 um into its period (6.4 to 9.728 um, 16.0 to 19.328 um and so on), and the number of bands follows
from the die's width. The die of 188.75 um has 19 bands, the last from 179.2 to 182.528 um, and the east port strip from
184.75 um lies clear of them. The last, partial period holds no band, so each band takes two tracks more than a third of
its period: the bands hold 988 of the die's 2,949 M7 tracks (pitch 0.064 um from 0.016 um), or 33.5%, where a third is
983 (T29, ``make check-floorplan-m2s_port``).
``m2s_port/m2s_port_reservation.def`` in the hand-off folder gives the bands as DEF blockages on M7 over the die area,
as the top's floorplan wrote them. ``make handoff`` checks that file against the bands in the final database before it
copies it.

The LEF abstract leaves the bands open. It obstructs M1 to M6 over the whole die and M7 between the bands, and gives M8
and M9 as drawn.

Scan and test
-------------

Every register but the synchroniser stages is scanned. ``scan_in`` and ``scan_out`` are 40 bits wide, one chain a bit.
In ``shift``, ``test_mode`` and ``scan_en`` are 1, and ``scan_en`` is also the test enable of every clock gate.

.. list-table:: Scan chains (T31, I25, E11)
   :header-rows: 1

   * - bits
     - level
     - chains
     - flops a chain
   * - 3:0
     - top
     - 4
     - 327
   * - 15:4
     - ``u_ingress``
     - 12
     - 779 to 780
   * - 21:16, 27:22, 33:28, 39:34
     - ``u_egress0`` to ``u_egress3``
     - 6 each
     - 509 to 510

The scan flops have only an inverted output, so a chain of odd length inverts what it shifts. Each level's chain report
in the hand-off folder gives every chain's length, first and last flop, and whether it inverts. The top's first chain
runs through the 96 ``aclk`` flops into ``clk`` flops. The two clocks are edge-aligned and both carry the scan clock in
``shift``, so the step between them is timed like any other path. ``make scan-shift`` shifts through every chain of
every level on the routed databases.

Hand-off views
--------------

``make handoff`` writes the views of every level from the final databases into ``build/handoff/CONFIG/LEVEL/``, where
``CONFIG`` is ``frozen`` or ``eco``. None of them is committed. The target fails when a view can't be written or an
input is missing, and it ends by listing every file with its size. ``manifest.txt`` names the build folders and holds
each file's checksum.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - final layout; the top's has the partitions' layouts merged in
   * - ``LEVEL.v``, ``LEVEL_power.v``
     - final netlist, without and with supply pins
   * - ``LEVEL.lef``
     - abstract: the partitions' as the top's flow read them, the top's written from its final database
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF, each written in an OpenROAD session with only that corner loaded
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode, written back by ``write_sdc`` after the level's SDC was read on the routed
       database with its parasitics
   * - ``LEVEL_chains.rpt``
     - scan chains from the stitching stage
   * - ``m2s_port/m2s_port_reservation.def``
     - the M7 reservation
   * - ``partition_ports.csv``
     - every partition port with its edge, layer, position, order along the edge and ``func`` budget

The kit has one extraction rule deck, with a single corner, so the three SPEF files of a level are the same
parasitics. In the SDC files the port delays name the register nearest the mean clock arrival as their reference pin,
so they apply to the final netlist with its parasitics. The timing views carry no derate, because ``write_timing_model``
takes none, so the chip applies its own OCV to them. (The top's own flow times the partitions on copies whose setup and
hold values are written again from the partitions' derated timing; the hand-off takes the copies without derates.)
``write_timing_model`` also writes the top's clock tree paths as the arrival at the chosen sink's pin, which for a
partition leaves out the partition's own tree (45 ps instead of 527 ps for the latest ``clk`` register at SS), so the
hand-off writes them again with that tree added (``scripts/handoff/clock_tree_paths.tcl``).

A plain 5% on the views does not bound the block's own OCV. Their setup and hold arcs fold the clock insertion delay
into one figure, the arcs are written with an ideal edge at the clock pin, and an output has a single arc, from its
latest path, that serves hold as well. The chip therefore derates the view's delay arcs by 1.08 late and 0.90 early and
its setup and hold arcs by 1.05 late and 0.95 early (``set_timing_derate -cell_delay`` and ``-cell_check`` on the
instance), and adds 12% of the capturing clock pin's ``max_clock_tree_path`` to the setup and the hold budget of every
input. ``make readback`` times the slow and fast views this way in a wrapper with the SDC of each mode, with the budgets
counted from the clock arrival at the register that flat timing counts them from, and fails where a view is more
optimistic than flat timing of the handed-over netlists and parasitics by more than 2 ps in any port group.

.. list-table:: Build targets
   :header-rows: 1

   * - command
     - what it does
   * - ``make partitions-final``
     - both partitions to their final databases, netlists and GDS
   * - ``make final-m2s_port``
     - the top on the partitions' views to its final database and merged GDS
   * - ``make signoff``
     - both configurations of every level from a clean checkout to GDS, then ``signoff run --release`` on each and
       the project's own checks, three steps at a time where one does not need another (hours)
   * - ``make handoff``
     - the frozen design's views, from ``build/flow-part`` and ``build/flow-top``
   * - ``make handoff HANDOFF_CONFIG=eco``
     - the ECO's views: the changed egress from ``build/flow-eco/m2s_egress``, the top rebuilt on it from
       ``build/flow-top-eco``, and the frozen ingress
   * - ``make test-handoff``
     - the reservation check must refuse the view of another floorplan, and the port table an egress configuration
       whose lane inputs have no budget
   * - ``make readback``
     - the top's LEF abstract against its final DEF (every pin within 0.005 um) and the M7 reservation, and its
       timing views with the chip's derate against flat timing, by port group (``READBACK_LEVEL=m2s_egress`` for the
       egress)
   * - ``make test-readback``
     - the read-back must refuse a pin moved by 0.1 um, an M7 obstruction inside a band, and a view written without
       the clock's insertion delay

Each build folder can be named on the command line (``HANDOFF_INGRESS``, ``HANDOFF_EGRESS``, ``HANDOFF_TOP``, and
``HANDOFF_VIEWS`` for the partitions' views, by default the top's ``views/underated`` folder). The ECO's changed-instance share
against its 3% limit is reported in the README's table of targets.

Estimates and what was not run
------------------------------

The SRAMs have only a typical timing view, which serves every corner with 10% derates on each side. Every slack through
an SRAM, and every view that contains one, is therefore an estimate. The partitions' timing views are also written
without the 10% SRAM derate, so a chip that times the block by its views alone misses it. The SRAM power figures above
are estimates, and so are the IR and power figures that rest on them.

The views of release 1.0.1 were written from the runs that passed sign-off: the frozen design's from I25, E11 and T31
(``make handoff``), and the late change's from I25, X7 and Y13 (``make handoff HANDOFF_CONFIG=eco``). No chip-level flow
has placed or routed over the LEF abstract, and the SDC files have not been through sign-off in this form. ``make
readback`` on both tops' views passes the abstract (1,808 pins equal to the final DEF, no M7 shape inside a band) and
the timing views, every port group reading worse in the view than in flat timing. The inputs read 6.7 to 26.2 ps worse,
because the 12% margin is counted from the latest register of the clock, and some groups show a miss in the view that
flat timing does not have: ``lnk`` setup at SS (-19.1 ps in the view, +7.1 ps flat) and the scan inputs' hold at FF
(-6.3 ps, +7.3 ps). A chip that finds a miss of that size at the block's inputs should time it again on the netlists and
parasitics. In ``shift`` the hand-off SDC counts the budgets from another register than in ``func``
(``g_door[0].u_station/egress_type[3]``, 12.0 ps earlier at SS), which the read-back does not model. The partitions'
timing views are written without derates, so a top timed on them alone can pass a path that flat timing misses; flat
timing of the netlists (F23, F24) passes on these runs.
