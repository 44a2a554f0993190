sixth-pass
----------

These runs give the paths into the ingress's moved read data registers more hold margin in the repair after routing,
resize the buffers on the top's repeated paths, and build the top and the late change's top again on the new ingress.

Hold margin for the moved read data registers (I20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S40 on I19 missed hold at FF by 1.0 ps on one scan path, from ``u_registers/format_error_count[5]`` into
``u_registers/csr_rdata[2]/SI``. The repair after routing had repaired it to its 4 ps margin with the registers' new
clock nets estimated, and routing those nets took 5 ps. A timing session on I19's final database read the same
-1.01 ps as sign-off. In I20 the repair after routing sets a hold uncertainty of 16 ps on the clock pins of the 32
read data registers for its hold repair (the SDC gives 8 ps), and the clock's own value again after it
(``flow/m2s_ingress/route_repair.tcl``). The paths into them are repaired with 12 ps of margin, the rest with 4 ps as
before:

.. code-block:: text

    before the hold repair, with 16 ps on the read data registers' clock pins:
    u_registers/csr_rdata[19]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  325.93  298.20  -27.73 (VIOLATED)
    [INFO RSZ-0032] Inserted 32 hold buffers.
    after it:
    u_registers/csr_rdata[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  311.58  315.58    4.00 (MET)
    repair: routed again, setup 5.1 ps (SS) 139.8 ps (FF), hold 16.3 ps (SS) 4.2 ps (FF)

I20 ran the repair after routing on I18's routed and swapped database, whose route and swap scripts are the committed
ones, then the final stage. The build folder's stage files before the route were then lost to a copy that followed
links; the stages from synthesis to the clock tree were run again with ``make cts-m2s_ingress`` in a folder of their
own (eight threads), and their reports equal I18's to the byte, so their stamps stand for I20's route. I20 has 49,833
cells, 3,307 hold buffers, SLVT 18.1% and 52.4%, and routes without a marker; its final report reads +5.1 ps at SS and
+4.2 ps of hold at FF.

S41 (``signoff run signoff/m2s_ingress.toml --record`` on I20) read both hold rows as no longer failing and was stopped
once its slack item had said so:

.. code-block:: text

    fail pending/hold/func/FF: nothing fails under the pending row m2s_ingress:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row m2s_ingress:slack:hold/shift/FF: remove the row

With the rows removed, S44 (the same command) signs the ingress off:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
        port_skew/func/SS/clk: 0.0447 ns (at most 0.05), u_registers/csr_rdata[21]$_DFFE_PP_/CLK at 0.4676, mean 0.4229
        slew/func/TT: 55.264 ps (at most 60), u_registers/g_window[4].u_window/limit[3]$_SDFF_PN0_/CLK
    PASS  ir           2 of 2 items passed
        drop/VDD: 0.86171 % (at most 1); drop/VSS: 0.79157 % (at most 1)
    SIGNOFF PASS m2s_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.1 ps at SS and hold +4.2 ps at FF. The moved read data registers are now the latest of the port registers,
44.7 ps after the mean against the port skew limit of 50 ps, which leaves them 5.3 ps more. The drop (0.86%, an estimate on the SRAM power as stated) stays within the ingress's 1% share.

Top on I20 with its repeated paths' buffers resized (T23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

F10 (I18, E9, T22) missed by 22.75 ps at SS on ``u_egress3``'s ``scan_in[35]``, whose path at the top ran through the
port's input buffer and two wire buffers of ``BUFx2`` in LVT between T22's repeaters:

.. code-block:: text

     1    7.88   41.98   37.39 1061.60 v input624/Y (BUFx2_ASAP7_75t_L)
     1    9.70   16.25   30.12 1091.72 v output_repeater3239/Y (BUFx12f_ASAP7_75t_SL)
     1    8.37   45.29   48.64 1140.36 v wire1950/Y (BUFx2_ASAP7_75t_L)
     1    6.55   13.86   32.73 1173.09 v output_repeater3240/Y (BUFx12f_ASAP7_75t_SL)
     1   11.82   60.72   47.36 1220.45 v wire1949/Y (BUFx2_ASAP7_75t_L)
     1    9.57   17.55   38.81 1259.27 v output_repeater3241/Y (BUFx12f_ASAP7_75t_SL)
     1    0.55   25.65   85.35 1344.62 v u_egress3/hold1031/Y (HB4xp67_ASAP7_75t_L)
     1   15.32   79.58   46.51 1391.12 v u_egress3/scan_in_buffer_1724/Y (BUFx2_ASAP7_75t_L)
                 98.10   21.32 1412.45 v u_egress3/u_data_buffer/g_window[2].odd_stored[54]$_DFF_P_/SI

The egress's own part, from its pin to the register, is 153 ps, which the top's timing reads from the egress's view.
The view is written without derates, so the top's timing passed the path. T23's repair stage (``make final-m2s_port
PARTITION_STAGE=8_final THREADS=6``, on I20 and E9) gives the buffers already on the repeated paths the repeaters'
cell, hold buffers aside (``flow/m2s_port/repair.tcl``):

.. code-block:: text

    repair: budgets read again, setup -54.2 ps (SS) 137.5 ps (FF), hold -45.9 ps (SS) -35.6 ps (FF)
    repair: 66 repeaters on 8 failing outputs and 36 scan inputs
    repair: 90 buffers on the repeated paths resized to BUFx12f_ASAP7_75t_SL
    repair: repeaters placed, estimated, setup 30.9 ps (SS) 137.5 ps (FF), hold -47.6 ps (SS) -36.1 ps (FF)
    repair: repaired, with the changed nets estimated, setup 30.9 ps (SS) 137.5 ps (FF), hold 18.4 ps (SS) 8.0 ps (FF)
    repair: 330 cells added, 90 resized, 83 moved, 1 swapped in place, 699 nets routed again
    repair: 0 violations after detailed route
    repair: routed again, setup 32.7 ps (SS) 139.9 ps (FF), hold 17.8 ps (SS) 7.4 ps (FF)

At the same point T22 read +8.8 ps with the changed nets estimated. The final stage reads +35.1 ps at SS and +8.0 ps
of hold at FF, with no route marker. T23 has 12,354 cells of its own, 1,029 hold buffers and SLVT 17.5%, and its
rows are 20.9% full. Its place and stitch stages came out as T22's (the stitch stage's stamp held), and the tree,
route, repair and final stages ran again on I20's views.

Flat timing passes (F11)
~~~~~~~~~~~~~~~~~~~~~~~~

F11 (``make -j2 -f scripts/flat.mk flat-timing THREADS=2``, on I20, E9 and T23) passes in both modes and corners:

.. code-block:: text

    session       setup WNS    setup TNS   hold WNS     hold TNS  unannotated
    func_slow          5.14         0.00       9.60         0.00         0.0%
    func_fast        164.87         0.00       3.44         0.00         0.0%
    shift_slow       462.65         0.00       9.60         0.00         0.0%
    shift_fast       481.69         0.00       3.44         0.00         0.0%
    flat timing: PASS

``u_egress3``'s inputs read +14.0 ps at SS (from -22.75), ``u_egress2``'s +60.4 ps. The worst setup path lies inside the
ingress, into ``u_registers/g_window[7].u_window/offset[23]`` (+5.14 ps, the ingress's own +5.1 ps at sign-off), and
the worst hold path is the ingress's ``credit_rwd_return[2]`` (+3.44 ps at FF). Paths through the SRAMs are estimates
on typical-only views. The latest late clock arrival less the earliest early one, across all levels, is 275.8 ps at SS
and 181.0 ps at FF.

The top signs off (S42)
~~~~~~~~~~~~~~~~~~~~~~~

S42 (``signoff run signoff/m2s_port.toml --record`` on T23, after S44 on the ingress and with no pending row left for
the top) passes every item, the partitions' own runs included:

.. code-block:: text

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk: 0.044035 ns (at most 0.05), u_credit_merge/crd_drop_tag[15]$_DFF_P_/CLK
        slew/func/TT: 32.305 ps (at most 60), u_credit_merge/req_pending[3]$_SDFF_PN0_/CLK
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.6237 % (at most 2), 11.4 mV at u_egress2; drop/VSS: 1.7693 % (at most 2)
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS m2s_port: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +34.9 ps at SS and hold +7.9 ps at FF. The drop figures are estimates, since the SRAMs' power is taken as
stated. With S36 on the egress (E9) and S44 on the ingress (I20), every level of the frozen design ends SIGNOFF PASS,
and flat timing passes on the same databases (F11).

The project's own checks on these databases pass: ``make scan-shift`` with ``SCAN_STAGE=8_final`` and the top's
``7_final.odb`` (12 chains of the ingress, 6 of the egress and 4 of the top flushed), ``make test-scan-shift``,
``make fourstate test-fourstate``, ``make slvt-share`` (ingress 18.1%, egress 17.0%, top 17.5%),
``make test-slvt-share test-flat-timing``, ``make check-floorplan-m2s_ingress check-floorplan-m2s_egress
CHECK_STAGE=8_final`` (ingress 52.4% routed against 52%, rounded), ``make check-floorplan-m2s_port
TOP_CHECK_STAGE=7_final``, ``make test-check-floorplan test-check-utilization check-bumps``, and ``make scan-shift-eco
test-scan-shift-eco`` on X5. The first ``make slvt-share`` read the ingress's tree-stage database (17.4%), because it
took each level's most recently written database, and the tree stage had been run again after the final one. It now
takes the final stage's database, or else the one of the highest stage number (``scripts/flat.mk``).

The late change's top on T23 (Y8, S43) and its flat timing (F12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Y8 (``make eco-m2s_port THREADS=6``) ran the top's repair and final stages again on a copy of T23's routed database,
with X5's views and GDS and I20's views; it was started once T23's route and I20's views existed, beside T23's own
repair stage. Its repair stage placed the same 66 repeaters and resized the same 90 buffers:

.. code-block:: text

    repair: 331 cells added, 90 resized, 83 moved, 1 swapped in place, 700 nets routed again
    repair: 0 violations after detailed route
    repair: routed again, setup 32.0 ps (SS) 139.4 ps (FF), hold 18.3 ps (SS) 7.5 ps (FF)

Y8 has 12,355 cells of its own and 1,030 hold buffers, and its final stage reads +35.3 ps at SS and +8.2 ps of hold
at FF. The pending rows of the late change's top described Y4 on T18 and were removed before its sign-off. S43
(``signoff run signoff/m2s_port_eco.toml --record``) passes every item:

.. code-block:: text

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk: 0.044158 ns (at most 0.05); slew/func/TT: 32.305 ps (at most 60)
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.6249 % (at most 2); drop/VSS: 1.769 % (at most 2)
    PASS  levels       2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS m2s_port_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +35.5 ps at SS and hold +8.0 ps at FF. F12 (``make -j2 -f scripts/flat.mk flat-timing-eco THREADS=2``, on I20,
X5 and Y8) passes too:

.. code-block:: text

    session       setup WNS    setup TNS   hold WNS     hold TNS  unannotated
    func_slow          5.14         0.00      10.12         0.00         0.0%
    func_fast        165.85         0.00       3.18         0.00         0.0%
    shift_slow       462.65         0.00      10.12         0.00         0.0%
    shift_fast       481.68         0.00       3.18         0.00         0.0%
    flat timing: PASS

Both configurations therefore pass sign-off at every level with the same limits, and flat timing passes on both.

Hand-off views
~~~~~~~~~~~~~~

``make handoff THREADS=2`` wrote the frozen design's views into ``build/handoff/frozen`` on I20, E9 and T23, and
``make test-handoff`` refused the other floorplan's reservation and the lane inputs without a budget. The first ``make
handoff HANDOFF_CONFIG=eco`` stopped at once: it looked for the late change's top in a folder that the ECO stage no
longer uses, and for a reservation view and a chain report that only the frozen top's floorplan and stitch stages
write. The configuration now takes the top from ``build/flow-top-eco`` and the reservation and the top's chain report
from the frozen top, whose floorplan and chains the late change keeps; the top abstract still checks the reservation
against the changed top's database (``scripts/handoff.mk``). ``make handoff HANDOFF_CONFIG=eco THREADS=4`` then wrote
every level's views into ``build/handoff/eco``.

Release run started, and CI
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run``, run with an empty ``HOME`` in a clean clone of e7b16af, passed in 22 min 54 s. A release run was then
started in another clean clone of e7b16af (``make final-m2s_ingress THREADS=8`` beside ``make final-m2s_egress
THREADS=4``, then ``make final-m2s_port THREADS=6`` and ``make signoff``). By the end of the session it had reached the
partitions' routing: the ingress's tree stage reports, its path report included, equal I18's and I20's to the byte, and
so does the egress's tree stage report E9's. The run did not reach a final database in the session, so the release
run's sign-off is still to come.
