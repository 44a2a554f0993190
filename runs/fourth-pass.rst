fourth-pass
-----------

These runs change the ingress's door pin order for door 0's routing, swap the routed ingress's failing paths to SLVT in
place, give the scan outputs room at the top, and tune the top's partition branches to the partitions' mean register
arrival. The ingress (I15) and the top (T19) were placed and routed again with all of them.

Door pin order
~~~~~~~~~~~~~~

Door 0's routing markers came from the lane nets running up and down the spine (``runs/third-pass.rst``). The ingress
now brings each door's lanes out bit by bit: the four lanes' bit B side by side, in bit order from the door's foot, the
types and hits at the middle and the credit returns at the top. The egress's pins stay as they are, so bit B's two
station registers still drive pins 21.5 um apart, but the four lane nets of a bit no longer spread over 44 um of the
door. Inside the ingress the order costs little: its placed wire length rose 0.7% (477,093 to 480,363 um, pin to pin),
and its global route 1.9%.

.. list-table::
   :header-rows: 1

   * - figure
     - I14 (lane by lane)
     - I15 (bit by bit)
   * - global route, M3 and M5 usage
     - 68.1% and 55.4%
     - 69.1% and 55.4%
   * - global route wire length
     - 773.6 mm
     - 788.0 mm

On the top, placed and routed on I15's abstract (T19), the spine's traffic fell and door 0 routed clean:

.. list-table::
   :header-rows: 1

   * - figure
     - T15 (lane by lane)
     - T19 (bit by bit)
   * - global route wire length
     - 159.3 mm
     - 129.7 mm
   * - global route demand on M3, M5 and M7 (gcell tracks)
     - 94,811, 53,318 and 16,495
     - 74,713, 36,208 and 7,757
   * - detailed route markers after the route stage
     - 106, all at door 0
     - 0

Vt swaps on the routed ingress (I14s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage repairs setup on global-route estimates, and the ingress lost 55 to 77 ps against them once its wires
were extracted. The repair stage of the third pass sized and rebuffered too, and had to route the changed nets again,
where the router stopped on a pin without access (DRT-1231). The route stage now ends with Vt swaps alone on the
extracted wires (``flow/m2s_ingress/route_swaps.tcl``): an SLVT cell has the LVT cell's footprint and pins, so no wire
changes. A swapped cell whose output then fails hold at FF goes back to LVT. On I14's routed database:

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS
     - hold at FF
     - cells swapped
   * - I14 as routed
     - -66.6 ps, 62 endpoints
     - +1.2 ps
     - 
   * - swaps, clock cells included
     - -18.9 ps, then -6.0 ps once one cell went back
     - -3.3 ps, then +1.2 ps
     - 367
   * - swaps, clock cells left alone
     - -6.0 ps, 3 endpoints
     - +1.2 ps
     - 293

The first trial stuck at -18.9 ps for nine rounds. The path that the swap procedure reads starts at the clock port, so
it swapped a buffer of the launching clock, which sped the capture of other paths as well: the cell that went back for
hold was that buffer, and setup rose to -6.0 ps with it. The procedure now skips any cell that drives a clock net. The
last 6.0 ps are the register read path from ``csr_addr`` into ``csr_rdata``, whose cells are all SLVT already.

Clock leaves split after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf split of the third pass's repair stage now runs right after the tree is built, in the ingress's tree stage,
before anything is routed. On I15 it cut 11 leaves and added 12 buffer copies.

Scan outputs at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's scan outputs missed their 500 ps ``func`` budget by up to 34 ps (S26). Two causes were found in T18's reports:

- The ingress's ``scan_out`` had the same 500 ps outside as the top's own output budget, so nothing was left for the
  top's port buffer and wire. ``scan_out[15]`` left the ingress 832 ps after its clock pin. The ingress's scan outputs now
  take 560 ps, as the plan's rule gives every partition port that faces a top port.
- An egress's scan output pin drove 74 to 88 um of the top's wire to its first repeater, at 104 ps of slew, and its
  clock-to-output in the egress's view was 504 ps. The egress is signed off and keeps its constraints. The top's repair
  stage now puts a repeater 2 um from each partition pin that drives more than 40 um of a failing output's path, and
  cuts each wire of the path over 60 um into pieces of at most 50 um.

The repeaters were tried on T18's repaired database, timed with the new nets estimated:

.. list-table::
   :header-rows: 1

   * - output
     - T18
     - with repeaters
   * - ``scan_out[35]`` (``u_egress3``)
     - -34.1 ps
     - 0.0 ps
   * - ``scan_out[39]`` (``u_egress3``)
     - -16.0 ps
     - +20.0 ps
   * - ``scan_out[34]`` (``u_egress3``)
     - -10.9 ps
     - -7.7 ps
   * - ``scan_out[28]``, ``[29]``, ``[32]`` (``u_egress2``)
     - -2.1 to -6.7 ps
     - over +3 ps
   * - ``scan_out[15]``, ``[14]`` (``u_ingress``)
     - -34.0 and -10.8 ps
     - unchanged (12 um of top wire)

Partition branches tuned to the mean register arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing F7 found the partitions' registers clocked after the top's at SS: the top's at 483 ps on average, the
ingress's at 521 ps and the egresses' at 546 to 562 ps. The top's tree counted a partition's registers at the middle
of its view's ``min_clock_tree_path`` and ``max_clock_tree_path``, but most registers lie near the latest. The flat
check takes the reference register of the ``crd_`` outputs' budget from all levels, so that register was clocked 64 ps
after the credit merge at FF and the outputs read -10.7 ps of hold, where the top's own sign-off read +38.4 ps. The
views' session of each corner now also writes the mean clock arrival at the registers, with a 15 ps edge at the clock
pin, and the top tunes each branch to it. Each branch now also ends in a buffer 1.5 um outside the partition's pin; on
T18 the last repeater of ``u_egress3``'s branch stood 120 um away, and the pin saw 110 ps of slew at SS.

.. list-table:: Partition insertion delay at SS, ps
   :header-rows: 1

   * - view
     - middle of min and max
     - mean register arrival
   * - E7 (egress)
     - 216.6
     - 269.9 (266.2 with an ideal edge, 279.9 with 100 ps)
   * - I14 (ingress)
     - 376.4
     - 396.1

Views written from I15's tree stage, with wires estimated from placement, gave the ingress a mean arrival of 173.4 ps,
against 396.1 ps from I14's extracted wires, so T19's tree was balanced on I14's routed views with I15's abstract (its
pins are I15's). The repair stage balances the branches again on I15's routed views. At T19's tree stage the top's
registers came at 504.1 ps and the partitions' at 493.4 to 516.1 ps, with 579 hold buffers against T15's 1,418.

The ingress routed again (I15, S28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

I15 is the ingress placed and routed with the new pin order, the leaf split, the route stage's 250 ps slew target and
the Vt swaps, and with its scan outputs at 560 ps. The swaps took 460 cells to SLVT and setup from -73.6 to -34.8 ps in
the flow's extraction. S28 found the output and clock slew misses gone, and three left:

.. code-block:: text

    fail hold/func/FF: -0.004907 ns (at least 0), u_req_decoder/compare_header[57]$_DFF_P_/QN to
        u_req_decoder/compare_header[55]$_DFF_P_/SI; 6 of 20129 endpoints miss
    fail setup/func/SS: -0.034789 ns (at least 0), u_link_fifo/read_pointer[0]$_SDFFE_PN1P_/QN to
        u_unpacker/u_req_skid/g_entry[0].u_entry_gate/u_cell_copy_6/ENA; 17 of 20129 endpoints miss
    fail slew/func/SS: 6 pins over; worst u_dispatch/place6912/A 0.3826 ns (at most 0.32)

The hold misses are scan paths between flops on two copies of one clock gate, 62 ps apart at FF. The setup misses are
clock gate enables whose last cells drive long wires (100 ps each for a BUFx4f and an OAI22x1). All three had passed on
the estimates. The remaining cells of the setup paths were SLVT already, so the swaps could do no more.

Repairs after routing (I16, S29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage now ends with a repair step on the extracted wires (``flow/m2s_ingress/route_repair.tcl``): slew to the
library's 320 ps, setup by sizing alone, hold with a 4 ps margin, the changed cells legalized with every other cell held,
and their nets routed again in ten rounds. A trial with the hold buffers alone on I15 first routed clean in ten minutes
with no pin without access, which the router had stopped on in the third pass. On I15 the step resized 56 cells and added
22 buffers (71 cells changed, 180 nets routed again), and the router ended with no marker. The step ran on I15's
routed database at the stage's eight threads, so its result is the stage's, and the stage's stamp was written for it.

.. list-table::
   :header-rows: 1

   * - figure
     - I14 (S23)
     - I15 (S28)
     - I16 (S29)
   * - setup at SS
     - -66.6 ps, 59 endpoints
     - -34.8 ps, 17 endpoints
     - -17.0 ps, 13 endpoints
   * - output setup at SS
     - -20.9 ps, 4 outputs
     - passes
     - passes
   * - hold at FF
     - +1.2 ps
     - -4.9 ps, 6 endpoints
     - +3.4 ps
   * - clock slew at TT
     - 125.7 ps, 24 pins
     - passes
     - passes
   * - slew pins at SS
     - 46
     - 6
     - 2
   * - hold buffers
     - 3,373
     - 3,300
     - 3,320
   * - utilization (floorplan check)
     - 51.6%
     - 52.4%
     - 52.4%

S29 ends SIGNOFF FAIL only because two pending rows no longer fail (they are removed) and hold, which now passes, had
none. What stays open is the register read path from ``csr_addr`` into ``csr_rdata`` (-17.0 ps): its capture registers
hang on a branch of the tree 93 ps before the register that the input budget counts from. The slew pins are the clock
root buffer's input, at the end of a long wire from the ``clk`` port (0.344 ns), and one repeater (0.341 ns). The
floorplan check passes (52.4%, 12 chains of 779 to 780 flops).

A bench of the ingress alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five mutants of the ingress's run survived the top's bench. Each was traced by comparing every ingress port and every
top port, once a cycle, in all twelve runs, on the design and on a mutated copy:

.. list-table::
   :header-rows: 1

   * - mutant
     - ingress ports
     - top ports
     - outcome
   * - 8, lane 1's gate test enable inverted
     - differ in 11 of 12 runs
     - identical
     - an empty lane shows new data; nothing in the specification fixes an empty lane's payload
   * - 11, lane 3's load held at 1
     - differ in 10 of 12 runs
     - identical
     - as 8
   * - 23, lane 3's type bit 1 held at 1
     - differ in all 12 runs
     - identical
     - an empty lane 3 reads as an RwD header that no door claims; caught by the new bench
   * - 108, rotating port priority held at port 0
     - differ in 10 of 12 runs
     - differ in 10 of 12 runs
     - only where the specification leaves the order between ports free; the rates held on the design and the mutant
   * - 110, port 3's third line never ready
     - identical
     - identical
     - changes no output: an induction proof on the scheduler with free inputs shows that the case that reads the
       signal never occurs after reset

The top's bench sees the lanes only through the stations, which take a lane only when its hit bit is set.
``tb/ingress_lanes_tb.sv`` drives the ingress alone with random 68-byte traffic and checks every cycle that the four door
copies agree, that a lane that is not empty is claimed by exactly one door and an empty one by none, at most two lanes
and one header of each class a port, and order per port. It is an extra bench of the ingress's sign-off. It fails on
mutant 23 (``tests/cases/ingress_lane_type_stuck.patch``) at edge 10 and passes seeds 1 to 10 on the design. With it the
ingress's mutant run catches 28 of 30 and 18 of 20 (``build/signoff/extra-bench-check``: lock, design, bench, gatesim and
mutants pass). Survivors 8, 11, 108 and 110 stay without a better test, for the reasons in the table.

The top on I16 (T19, S30) and flat timing (F9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T19's tree was built again on I16's views (its registers at 529.6 ps, the partitions' at 518.8 to 534.5 ps), routed
without a marker, and repaired. Its repair stage added no repeater: the flow's own timing found no failing output once
the cells were sized and swapped. S30 on T19 ends SIGNOFF FAIL with these lines:

.. code-block:: text

    fail hold/func/FF: -0.001102 ns (at least 0), scan_in[0] to u_axi_lite_slave/axi_bresp[1]$_SDFFE_PN0P_/SI;
        16 of 4341 endpoints miss, by 0.004032 ns in all
    fail output_setup/func/SS: -0.011911 ns (at least 0), u_egress3/scan_out[2] to scan_out[36]; 4 of 1165 endpoints miss
    fail pending/*: nothing fails under the pending row m2s_port:routing:*: remove the row
    fail pending/*: nothing fails under the pending row m2s_port:lvs:*: remove the row
    fail pending/rule/*: nothing fails under the pending row m2s_port:drc:rule/*: remove the row
    fail m2s_ingress: build/signoff/m2s_ingress/report.json says FAIL

Door 0's routing markers, DRC markers and shorts are gone, and so is every routing, DRC and LVS miss of the top. Static
drop is 1.62% on VDD and 1.82% on VSS, port skew 45.1 ps at SS and clock slew 38.5 ps at TT. The two timing misses
passed in the repair stage itself: the SDC takes the register nearest the mean clock arrival as the budgets' reference
when it is read, and the stage had read it on the placement estimates, so it judged the ports against another
register than sign-off does. The repair stage now reads the SDC again once the extracted wires and the retuned tree
are in (T20).

F9 (flat timing on I16, E7 and T19) passes hold at FF (+4.2 ps, from -10.7 ps on F7), and the levels' mean register
arrivals at SS lie within 32 ps (top 505.0 ps, egresses 508.3 to 537.5 ps, ingress 529.3 ps). Setup misses by 48.7 ps
at SS on ``u_egress3``'s scan inputs: ``scan_in[35]`` reaches the egress through 230 ps of the top's ``BUFx2`` repeaters
and then a hold buffer inside the egress (111 ps), which the top's sign-off passes on the egress's view. F7 had the
same paths at -53.7 ps, behind the ingress's decoder path.

The first run of the late change's top on T19 (Y5) stopped at the end of its repair stage with
``Ambiguous command name "h"``: the repair script was edited while the run was reading it, and OpenROAD reads its
script as it goes. The stage was run again (Y6) with the edited script.

Runs cut off, and the rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T20 (T19's route with the repair stage of 228fd06) was in the repair stage's detailed routing (537 cells added, 1,059
nets) when the machine stopped, and Y6 (the late change's top with the same stage) with it; neither finished, and the
build folder was lost with them. Their only figures are from T20's log: setup -67.1 ps on the estimates once the budgets
were read again, and after sizing and swaps +7.2 ps with hold repaired to +8.0 ps, both on the flow's estimates and not
sign-off figures. CI passed on c19ae6c from a fresh clone. Both partitions were started again from a clean checkout with
the committed flow (ingress at eight threads, egress at four).

The egress rebuilt from a clean checkout (E8) came out as E7: 9,881 cells, 637 hold buffers, 54.0%, +120.2 ps at SS
in the flow, and S32 on it ends SIGNOFF PASS. The ingress rebuilt (I17) has 49,886 cells, 3,315 hold buffers, SLVT
19.1% and 52.4%, and routes without a marker; its result differs slightly from I16, whose route stage's last step had
been run by hand on I15's route. S31 on I17 ends SIGNOFF OPEN, every miss pending, with these lines:

.. code-block:: text

    fail slew/func/SS: 3 pins over; worst place6678/A 0.3425 ns (at most 0.32), clkbuf_0_clk/A 0.34 ns (at most 0.32)
    fail setup/func/SS: -0.014468 ns (at least 0), csr_addr[3] to u_registers/csr_rdata[6]$_DFFE_PP_/D; 11 of 20129
        endpoints miss, by 0.07089 ns in all

Hold at FF is +3.7 ps, and IR, DRC, routing, gate-level simulation, power and mutants pass. The third slew pin is a
repeater in the dispatch at 0.322 ns.

The late change on the rebuilt egress (X4, ``make eco-m2s_egress`` on E8) came out as X3: 9,899 cells, 637 hold
buffers, 54.1%, +103.8 ps at SS and +4.8 ps of hold at FF in the flow. S33 on X4 ends SIGNOFF PASS with the same
figures as S19, the changed-instance share among them (0.344% by sign-off's count).

The top rebuilt on I17 and E8 (T21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T21 is the top from a clean checkout with the repair stage of 228fd06, which reads the port budgets again on the
extracted wires and the retuned tree. The stage read setup -77.5 ps and hold -46.1 ps at SS and -35.7 ps at FF once the
budgets were read again, and left +6.7 ps of setup and +8.0 ps of hold at FF with its changed nets estimated (524 cells
added, 1,033 nets routed again, 0 detailed-route violations). The final stage reads -16.3 ps at SS on one output and
+6.6 ps of hold at FF, with 12,968 own cells, 1,714 hold buffers and SLVT 14.8%. Sign-off's timing checks alone (S34,
``--only timing``) give:

.. code-block:: text

    fail output_setup/func/SS: -0.016255 ns (at least 0), u_egress3/scan_out[4] to scan_out[38];
        1 of 1165 endpoints miss, by 0.01625 ns in all
    fail pending/hold/func/FF: nothing fails under the pending row m2s_port:slack:hold/func/FF: remove the row

Hold at the top passes again (+6.6 ps at FF); T19's 16 scan inputs came from judging the budgets on placement
estimates. One scan output stays 16.3 ps short: the stage judged it at +6.7 ps on estimated wires and added no
repeater, and the routed nets took the rest. A repeater threshold with a margin for routing, or a repeater on every
scan output over 150 um, is the next step. The full sign-off run on T21 (S35, ``--record``, started before the
hold row was removed) ends SIGNOFF FAIL with 27 checks passed: the same two slack lines, and levels OPEN on the
ingress's run (S31). Routing (0 markers), DRC, LVS, equivalence, static drop (1.82% worst), port skew, clock slew and
the bench pass on T21. With the hold row removed, every remaining miss of the top is pending. The picture
``runs/images/m2s_port_route.png`` is T21's.
