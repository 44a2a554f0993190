twelfth-pass
------------

The read-back of the top's hand-off timing views failed in the eleventh pass on every ``clk`` input group, and its
cause was not traced. This pass found it in the views' clock tree paths, wrote them again, and read both tops' views
back with a pass. The databases are the eleventh pass's (T31, Y13 on I25, E11 and X7).

The views' clock tree paths left out the partitions' trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back adds 12% of the clock pin's ``max_clock_tree_path`` to every input's budget, which is how the
integration notes ask a chip to cover the insertion delay that the check arcs fold in. The view's report gave the
margin of ``clk`` as 5.41 ps at SS, from a tree path of 45.06 ps, where flat timing puts the budgets' reference
register 506.80 ps after the pin. The top's view at SS read:

.. code-block:: text

    pin("clk") ... timing_type : min_clock_tree_path;  cell_rise  values("201.16684");
                   timing_type : max_clock_tree_path;  cell_rise  values("45.05705");

The max below the min gave it away. A session on T31 with the partitions' views put the arrival at ``u_ingress/clk``
at 45.06 ps and at ``u_egress0/clk`` at 201.17 ps early, so each figure is the arrival at one partition's clock pin.
``write_timing_model`` picks the latest and the earliest sink by its latency, which for a partition counts the view's
own tree (481.99 ps late for the ingress, 156.09 ps early for the egress at SS), and then writes the pin arrival
alone. The insertion delay that the views fold in is 527.04 ps to the ingress's latest register. 12% of it is 63.2 ps,
where the chip took 5.4 ps, and the 57.8 ps missing cover the 22 to 51 ps by which every ``clk`` input read better in
the view.

``scripts/handoff/clock_tree_paths.tcl`` now writes both tree paths of each clock again, after the view is written,
as the arrival at the sink's pin plus the partition's own tree, and stops on a value that is neither the one nor the
other. Every value that ``write_timing_model`` wrote equalled the chosen sink's pin arrival within 0.05 ps. ``make
test-clock-tree-paths`` refuses a value 5 ps off and a clock pin with no arcs.

.. list-table:: ``clk`` tree paths of T31's views (ps, rising edge)
   :header-rows: 1

   * - corner
     - max, written
     - max, with the tree
     - min, written
     - min, with the tree
   * - SS
     - 45.06
     - 527.04 (``u_ingress``)
     - 201.17
     - 357.26 (``u_egress0``)
   * - TT
     - 34.16
     - 421.27
     - 153.12
     - 268.85
   * - FF
     - 28.02
     - 360.60
     - 125.77
     - 218.40

``aclk`` drives only top registers, and its values did not change.

.. list-table:: Read-back of T31, view less flat timing (ps; positive is optimistic, over 2 ps fails)
   :header-rows: 1

   * - session and group
     - before
     - after
   * - ``func_slow`` ``lnk`` setup
     - +31.68
     - -26.16
   * - ``func_slow`` ``dn3`` hold
     - +51.12
     - -6.72
   * - ``func_slow`` ``scan`` hold
     - +45.31
     - -12.53
   * - ``func_fast`` ``lnk`` hold
     - +30.71
     - -9.20
   * - ``func_fast`` ``dn3`` hold
     - +30.72
     - -9.19
   * - ``func_slow`` ``axi`` setup
     - -10.55
     - -10.55

.. code-block:: text

    readback timing: PASS

``make handoff`` and ``make handoff HANDOFF_CONFIG=eco`` wrote the views again (06:00 to 06:40 UTC), and ``make
readback`` passes both tops, the abstracts as before. On Y13 the inputs read 6.78 to 26.15 ps worse, and its clock
tree paths at SS are 527.04 ps (max) and 358.79 ps (min). The ``readback`` row is gone from ``signoff/pending``.

Every group now reads worse in the view. Since the margin is counted from the latest register of the clock, inputs
that are captured earlier read 6.7 to 26.2 ps worse, and a few show a miss in the view alone: ``lnk`` setup at SS
(-19.11 ps against +7.05 ps flat), the scan inputs' hold at FF (-6.26 against +7.26) and ``dn3`` hold at FF (-2.53
against +6.66) on T31, and alike on Y13. The integration notes say so.

Empty egress positions on other workload seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``workload`` run reads 2.0000 at every egress on the bench's seed, and missed 2.0 on 8 of 40 other seeds in the
ninth pass. At this commit it misses on seeds 6, 9, 18, 19, 21, 30 and 35 of 1 to 40 (Verilator, built plainly and
with signoff's options alike), with 13 empty positions in all. The ninth pass's set (9, 13, 18, 19, 21, 30, 31 and 35)
reproduces on its own commit, e20c4d6; the reset change of 1.0.1 moved the traffic's timing. Each run was traced
cycle by cycle in an instrumented copy of the bench.

Every one of the 13 is the header position of a 68-byte flit, in a cycle in which the port's Req queue was empty, 3
to 6 data slots were owed to granted RwDs, and the RwD at the head of its queue had three of its four data slots in
the buffer and the fourth in the egress input register (``u_arbiter.unclaimed_data`` = 3), so ``data_ready`` rose one
cycle later. Downstream credit was free for both classes at each of them (at most 3 of 32 outstanding), and the next
Req for the port was not held in the ingress (14 to 16 edges from its link beat, the run's usual figure). Under the
equal mix the crossbar gives each port exactly two slots a cycle, so a position lost this way is never made up, and
the run fails on any one. The bench counts 2,000 cycles from 400 cycles after traffic starts. The specification sets
no warm-up, and empties thin out as each egress keeps the slots it did not send (10.5 held on average 30 cycles after
traffic starts, 12.9 at 400), but they have no fixed last cycle: the latest was 611 cycles in at this commit, and
1,289 cycles in on e20c4d6. The runs used the design's header queue depth of 10, and Icarus and the netlists were
not run.

Seed 9, ``dn0``, from the instrumented copy (``hs`` header slot, ``pd`` data owed, ``uc`` data counted, ``dr``
``data_ready``, ``rq`` and ``wq`` the queue counts, ``ro_out`` and ``wo_out`` the credits outstanding, ``et`` the
slot type chosen, 0 empty):

.. code-block:: text

    E 685 0 m1 b0 hs1 pd6 uc3 dr0 ro0 wo1 rc1 wc1 rq0 wq2 ro_out0 wo_out2 ... et0 lt3 un5 wu4 dw1 drd2 ine ich75
    E 686 0 m1 b1 hs0 pd5 uc4 dr1 ro1 wo1 rc1 wc1 rq1 wq2 ro_out0 wo_out1 ... et3 lt3 un4 wu5 dw1 drd1 ind
    EMPTY 686 0 pos0 hdr1
    port 0: 3999 slots in 2000 cycles, 1000 flits, empty 1 header and 0 generic positions
    FIGURE egress_slot_rate 1.9995

On e20c4d6 one position (seed 18, ``dn3``, edge 3122) was of another kind: a Req took the header position, and the head
RwD met the specification's readiness rule in that cycle, but the registered ``data_ready`` had been computed a cycle
before and was low, so it went out one beat later. None of this kind showed at this commit.

Counting the slot in the egress input register towards readiness would make the head RwD eligible at each of these
positions, and adds a top input to the arbiter's one-cycle path. It is an RTL change after the freeze, and was not made.

Release run R5 stopped at the ingress's route repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=`` ran from 05:45 UTC in a clean checkout of fc764b7 with an empty build folder, without
``--release`` because the ``readback`` row still stood in ``signoff/pending`` then. The checkout moved to aa78141
(the read-back's fix) at 06:52, before any sign-off step. No stage's inputs differ between the two commits.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - wall time
     - result
   * - egress
     - E12
     - 1 h 34 min
     - netlist equal to E11's; S64 PASS, +120.3 ps, hold +3.8 ps at FF, record 20 of 20
   * - late change's egress
     - X8
     - 1 h 24 min, from E12
     - netlist equal to X7's; S65 PASS, +103.8 ps, hold +4.8 ps, 0.344% changed
   * - ingress
     - I26
     - 3 h 11 min, stopped
     - route repair stopped in round 3 with 4 pins over 320 ps; setup +7.7 ps at SS and hold +3.1 ps at FF
   * - top, late change's top, their sign-offs
     -
     -
     - not run, since the ingress failed
   * - own checks
     -
     -
     - failed on the missing top databases; the partitions' floorplan checks, the proofs and the tests ran

I26's detailed route ended with no marker at 07:39 (the router does not repeat at eight threads, and I25 had settled
in round 2). Round 1 read 5 pins over 310 ps, and its repair cleared three. From round 2 on, four pins on two nets
stayed over the limit, each net a BUFx10 that an earlier repair had put in (``wire13573``, ``load_slew13569``) driving
two buffers 77 to 79 um away. Round 2 also split one enable net of window 5's clock gates. Round 3 read:

.. code-block:: text

    place3985/A                           320.00  382.00  -62.00 (VIOLATED)
    u_dispatch/_8092_/A                   320.00  379.73  -59.73 (VIOLATED)
    place3471/A                           320.00  333.07  -13.07 (VIOLATED)
    u_dispatch/_7833_/A                   320.00  330.05  -10.05 (VIOLATED)
    Error: route_repair.tcl, 107 route repair: 4 pins over 320 ps

Both loads of each net sit within 12 um of each other, so ``split_slow_net`` found a single group and changed
nothing, and ``repair_design``, which times a net on its own estimate of the wires, found nothing to repair. Each
round now puts a copy of the driving buffer halfway to the loads' centre on such a net when its loads lie 30 um or
more from the driver (``repeat_far_net`` in ``flow/m2s_ingress/route_repair.tcl``), and gathers the violators' nets
before it changes any, since a repeater moves the other violators' loads to a new net.

The new repair ran as rounds 3 and 4 on a copy of I26's database as round 2 had left it. Round 3 put one repeater on
each net and routed the 4 changed nets again with no marker, and round 4 settled:

.. code-block:: text

    route repair: net net13560 of 2 loads 78.6 um from its driver repeated halfway
    route repair: net net13556 of 2 loads 76.8 um from its driver repeated halfway
    repair: 2 cells added, 0 resized, 0 moved, 0 swapped in place, 4 nets routed again
    route repair: settled in round 4, 0 pins over 310 ps, 0 over 320 ps
    repair: final, setup 7.7 ps (SS) 139.4 ps (FF), hold 18.9 ps (SS) 3.1 ps (FF)

The final stage and sign-off were not run on that copy, and ``make signoff`` has not run again from an empty build
folder with the new repair. A release run takes about six and a half hours: 3 h 11 min to I26's stop, about 2 h for
the top on the partitions' views, then the late change's top and the tops' sign-offs.

The top on the corrected views from synthesis (T32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T31's clock tree and route are T29's, made on the partitions' views before their checks carried the derates. To see
what a release run's top gives on the corrected views, ``make final-m2s_port THREADS=6
FLOW_TOP=build/flow-top-t32`` built the top from an empty top folder on I25 and E11, the partitions of 1.0.1 (09:15
UTC, commit a4d0f95).

.. list-table:: T32 against T29 (tree and route) and T31 (final) on the flow's own timing (ps)
   :header-rows: 1

   * - stage
     - T32 setup at SS
     - T32 hold at FF
     - T32 hold buffers
     - T29 or T31 setup at SS
     - hold at FF
     - hold buffers
   * - tree
     - -1.5
     - -0.3
     - 827
     - -1.0
     - +5.6
     - 527
   * - route
     - -21.3
     - -10.5
     - 1,066
     - -11.9
     - -11.1
     - 762
   * - repair, changed nets estimated
     - +14.9
     - +7.8
     - 
     - 
     - 
     - 
   * - repair, routed again
     - +11.5
     - +6.4
     - 
     - 
     - 
     - 
   * - final
     - not reached at this record
     - 
     - 
     - +6.3 (T31)
     - +7.6 (T31)
     - 1,585 (T31)

After the route the setup misses were the scan inputs into door 3's egress (``u_egress3/scan_in[1]``, -21.3 ps) and
the scan outputs, and the hold misses the scan paths of the AXI4-Lite slave and the credit merge and one credit
return into the ingress (``u_ingress/egr_crd_req[2]``, -0.6 ps), all of which the repair stage works on. The route
had no marker. The repair put 62 repeaters on 7 failing outputs and 36 scan inputs and added 668 cells in all, and
read +14.9 ps at SS and +7.8 ps of hold at FF with the changed nets estimated. The 1,366 changed nets were routed
again with no marker, and the repair ended at +11.5 ps at SS and +6.4 ps of hold at FF on the partitions' views
(11:23 UTC). The final stage was still running when this record was written, so T32 has no final figure, no
sign-off and no flat timing.
