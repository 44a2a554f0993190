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
