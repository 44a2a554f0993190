eleventh-pass
-------------

Flat timing of the tenth pass missed hold at FF on one path into the ingress (F17 to F20), where the top's repair read
the same path with 8 to 12 ps to spare on the partitions' views. This pass found why the views read it better, fixed the
views, and repaired both tops again on them (T31, Y13). Flat timing then missed setup at SS on the link inputs, because
it counted the port budgets from other registers than sign-off does; it now counts them as sign-off does. Both tops
sign off with ``--release``. The partitions, their sign-off runs (S56 to S58) and the tops' route (T29's) are unchanged.

The views left the derates out of their checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view is written one corner a session, from an SDC without a driving cell, so neither of the causes that
``signoff help closing`` names for optimistic views applied. The missed path's capture side, timed alone in the ingress
at FF with the view's SDC, has a clock latency of 295.5 ps to ``u_dispatch/credit_req_return[2]`` and a data path of
59.3 ps from ``egr_crd_req[2]``, so its hold requirement at the pin is 295.5 + 6.9 - 59.3 = 243.0 ps. The view gave
225.8 ps, which is the same sum with the 1.05 and 0.95 derates taken out (281.4 + 6.9 - 62.5). ``write_timing_model``
writes its setup and hold values without the derates, and the top derates a view's delay arcs but not its checks, so
every input of a partition read 5% of its clock latency and of its input path better than flat timing.

``flow/m2s_port/abstract.tcl`` now takes every input's setup and hold figure from its own session, with an input delay
of zero at each input, and writes them into the view (``view_checks.tcl``). The same figures taken with the derates at
1.0 must equal the values that ``write_timing_model`` wrote, within 0.05 ps, before anything is written; all 2,328
values of the ingress and 1,136 of the egress did, at all three corners. At FF the ingress's hold values grew by 14.7
to 22.1 ps and the egress's by 8.3 to 11.9 ps; setup values grew alike (``scan_en`` most, by up to 154 ps at SS). The
insertion files and the LEF are the same as before. ``make test-view-checks`` refuses a view whose value lies 5 ps
off its figure and a figure for an input that has no arc in the view. The hand-off keeps the views without derates
(``views/underated``), as the integration notes describe them.

The repair's hold margin went back from 12 to 8 ps.

T31 and Y13
~~~~~~~~~~~

The repair and final stages ran again on T29's route with the new views (``make final-m2s_port TOP_REPAIR_AFTER=
THREADS=6`` and ``make eco-m2s_port THREADS=6``, side by side, 01:42 to 02:32 UTC). The clock tree and the route of
both tops are T29's, made on the views before this change; a build from an empty folder runs the tree and route stages
on the new views too.

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - cells
     - flow's report on the views
   * - T31
     - 932 cells added, 77 resized, 76 moved, 1,752 nets routed again, no marker
     - 12,916; 1,585 hold buffers (948 on T29); 16.2% SLVT
     - setup +6.3 ps at SS, hold +7.6 ps at FF
   * - Y13
     - 930 added, 75 resized, 74 moved, 1,747 nets routed again, no marker
     - 12,914; 1,586 hold buffers
     - setup +5.9 ps at SS, hold +7.7 ps at FF

After the route the views now read hold at FF at -14.9 ps and setup at SS at -23.2 ps (-11.1 and -11.9 ps on the old
views). Hold repair took setup at SS from +33.9 to +13.1 ps on estimated wires, and +6.3 ps once routed; the worst
setup path, ``lnk_valid`` into the ingress, carries two of the new hold buffers.

Flat timing counted the budgets from other registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of T31 and Y13 (F21, F22) passed hold at FF (+4.11 ps, inside an ingress SRAM's input) and the ingress's
inputs with +8.16 ps, in line with the views, but missed setup at SS: -5.03 ps (TNS -8.08 ps) and -5.48 ps, from
``lnk_valid`` to the ingress's input clock gate ``u_link_fifo/u_input_gate/u_cell_copy_26``. The same path reads +6.3
ps at sign-off. The two count the 400 ps input budget from different registers. The SDC takes the register nearest the
mean clock arrival, and signoff, at this level, leaves the hardened partitions out of that mean, so the budget counts
from the top's own registers (``g_door[2].u_station/second_slot[18]``). In flat timing the partitions' registers are
registers too, and with the ingress's 9,367 registers 15 ps (SS) and 45 ps (FF) after the top's, the mean of all levels
lay 11.6 ps later at SS and 25.9 ps later at FF. Flat timing thus gave every input 12 ps less at SS and 26 ps more of
hold at FF than the budgets that sign-off and the hand-off SDC give.

Flat timing now reads the SDC with ``at_mean_arrival`` replaced by ``flat_budget_reference``
(``scripts/flat_timing/budget_reference.tcl``), which ranks only the top's own registers with signoff's own measure.
It chose the registers that sign-off's sessions chose (``second_slot[18]`` for ``clk``; ``axi_rdata[17]`` at SS and
``axi_rdata[5]`` at FF for ``aclk``) and writes them to ``budgets.rpt``. ``make test-flat-timing`` refuses an SDC whose
budgets have no reference register.

.. code-block:: text

    F23 (T31)     setup WNS    setup TNS   hold WNS     hold TNS  unannotated
    func_slow          7.05         0.00      18.93         0.00         0.0%
    func_fast        141.57         0.00       4.11         0.00         0.0%
    shift_slow       462.04         0.00      18.93         0.00         0.0%
    shift_fast       480.74         0.00       4.11         0.00         0.0%

F24 (Y13) gives +6.66 ps of setup at SS and +4.11 ps of hold at FF. Both pass. After ``flat_timing.tcl`` was
reorganised to share the substitution with the read-back, flat timing of T31 ran again with the same figures.

Sign-off
~~~~~~~~

S61 (``--release`` on T31) passed every check but ``record``: the cell area (1,520.9 against 1,481 um2) and setup
(+6.3 against +34.9 ps) had moved from the recorded figures. Those figures were recorded for both tops from runs of
their own (``--only placement,routing,power,slack,constrained,size,exceptions --record``), and runs/signoff.csv
holds them. S62 (``--release`` on Y13) passed every check: setup +5.9 ps, hold +7.7 ps, IR 1.81%, clock slew 40.9 ps,
port skew 45.7 ps, mutants 96.7% (90.0% of control mutants). S63 (``--release`` on T31 again, 03:35 to 04:19 UTC)
passed every check: setup +6.3 ps, hold +7.6 ps, IR 1.81%, clock slew 40.9 ps, port skew 46.2 ps (35.2 ps on T29),
mutants 96.7% (95.0% of control mutants). The survivors: 16 (proven) and 103 in the frozen top; 16, 98 and 104 in the
late change's top.

The bench now checks the clk outputs of a long core reset from the values launched by N+3 as well, which it had done
from N+4 (``CORE_QUIET_EDGE``). On the reset logic of the tenth pass's start it fails in the first long reset of the
``resets`` run: "edge 590: active while the port is in reset or disabled, launched at N+3 for rst_n first sampled low
at N = 586".

Hand-off and read-back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff HANDOFF_CONFIG=eco`` wrote the views of 1.0.1 from I25, E11 and T31 and from I25,
X7 and Y13 (04:38 to 04:51 UTC), with the partitions' views without derates. The read-back's flat timing now counts
the budgets as flat timing does, from the top's own registers, and took the register that the hand-off SDC names
(``second_slot[18]`` of door 2's station, 506.80 ps late at SS). ``make readback`` passes both abstracts (1,808 pins
equal to the final DEF, no M7 shape inside a band) and fails both tops' timing views in 28 comparisons: every ``clk``
input group, setup and hold, at SS and FF, reads 21.89 to 51.12 ps better in the view with the chip's derate than in
flat timing, while every output group and the ``axi`` inputs read worse.

.. code-block:: text

    MISS func_slow: dn3 in hold: the view is 51.12 ps more optimistic than flat timing (116.65 against 65.53 ps, through u_egress3/dn_crd_req_reg$_SDFF_PN0_/D)
    MISS func_fast: lnk in hold: the view is 30.71 ps more optimistic than flat timing (39.77 against 9.06 ps, through u_ingress/u_link_fifo/input_data[505]$_DFF_P_/D)
    readback timing: FAIL

The ninth pass put T26's misses down to the budgets' reference register, which then differed by 25.5 ps at FF. With
the same register on both sides the misses stand, and at SS as well, so that was not their cause. The cause is not
traced; the ``readback`` row of ``signoff/pending`` holds the figures.
