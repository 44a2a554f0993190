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
