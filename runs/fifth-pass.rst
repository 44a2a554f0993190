fifth-pass
----------

The build folder was lost again, so every level was built once more from a clean checkout. These runs add a clock
buffer at the ingress's ``clk`` port, move the ingress's register read data registers to a later clock, keep more slew
margin in the ingress's repair after routing, and give the top's repair stage a margin on its outputs and repeaters on
the scan inputs into the partitions.

Egress and its late change, rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E9 (``make final-m2s_egress THREADS=4``) came out as E7 and E8: 9,881 cells, 637 hold buffers, SLVT 17.0%, 54.0%,
+120.2 ps at SS and +3.8 ps of hold at FF in the flow, no route marker. S36 (``signoff run signoff/m2s_egress.toml
--record``) ends ``SIGNOFF PASS m2s_egress: 28 passed``. The late change on it (X5, ``make eco-rtl && make
eco-m2s_egress THREADS=4``) gives the same count as X3 and X4::

   eco_share: 26 added, 8 removed, 0 resized, 24 rewired of 9885 frozen instances (fill and taps aside)
   eco_share: PASS, 58 instances changed, 0.59% against the limit of 3.00%

and S38 (``signoff run signoff/m2s_egress_eco.toml --record``) ends ``SIGNOFF PASS m2s_egress_eco: 29 passed``.

Ingress clock root and read data registers (I18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S31 on I17 had two clock findings. The root buffer's input saw 340 ps of slew at SS, at the end of about 140 um of wire
driven by the ``clk`` port's ``BUFx4`` alone, and the register read path from ``csr_addr`` into ``csr_rdata`` missed by
14.5 ps. I18 adds three things to the committed flow:

- a ``BUFx12`` beside the ``clk`` port, which drives the wire to the root (``flow/m2s_ingress/clock.tcl``);
- once the tree is built, and again after routing on extracted wires, a ``BUFx4`` on each leaf that reaches the read
  data registers, driving them alone, while they lie more than 50 ps ahead of the mean clock arrival
  (``delay_register_clock`` in ``flow/common/post_route.tcl``);
- a slew margin of 15% in place of 5% in the repair after routing, because the changed nets are routed again after it.

On estimated wires the read data registers were 11.9 ps ahead of the mean, and on extracted wires 17.6 ps, so no
buffer stage was added. I18 has 49,793 cells, 3,275 hold buffers, SLVT 18.1% and 52.4%, and routes without a marker.
The flow read +1.8 ps at SS and +4.2 ps of hold at FF. S37 (``signoff run signoff/m2s_ingress.toml --record``):

.. code-block:: text

    fail pending/slew/*: nothing fails under the pending row m2s_ingress:electrical:slew/*: remove the row
    fail setup/func/SS: -0.005467 ns (at least 0), csr_addr[3] to u_registers/csr_rdata[6]$_DFFE_PP_/D; 8 of 20129
        endpoints miss, by 0.01081 ns in all
    SIGNOFF FAIL m2s_ingress (not signed off): 26 passed; failed: electrical; open: slack

Every slew pin is gone, and hold passes (+4.2 ps at FF). The read path improved from -14.5 to -5.5 ps. Its report
shows why the 50 ps threshold did not act:

.. code-block:: text

     0.0306 ^ clock_port_buffer/Y (BUFx12_ASAP7_75t_L)
     0.4506 ^ u_dispatch/g_lane[1].held[79]$_DFF_P_/CLK     reference register, late clock
     0.5000    0.9506 v input external delay
     ...
     1.3796 ^ u_registers/csr_rdata[6]$_DFFE_PP_/CLK        capture, early clock

The input budget launches at the reference register's late clock (450.6 ps) and the path captures on the early one
(379.6 ps). The flow's own figures, which are the mean of early and late, put them at 422.6 and 404.5 ps. The 18 ps of
skew carries 5% of derate on each side of about 420 ps of tree that the two do not share, so the path sees 71 ps. The
threshold after routing is therefore set so that the read data registers lie at least 10 ps after the mean.

The read data registers after the mean (I19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

I19 is I18 with the repair after routing run again on I18's swapped route, with the read data registers moved until
they lie at least 10 ps after the mean. Two stages of four buffers took them from 17.6 ps ahead of the mean to 33.9 ps
after it (the first stage ended at 10.0 ps after it, a hair short of the threshold). The first attempt stopped with
``[ERROR EST-0104] inconsistent parasitics state``: buffers added through the database after the extracted wires were
read leave the estimator with nets that it has not seen, and the repairs refuse to start. The stage now estimates the
wires once and reads the extracted ones again over them. The SPEF of that first attempt also gave each new buffer and
its net one name, which SPEF reads as a pin of the buffer, so the nets now take a suffix.

.. code-block:: text

    clock: u_registers/csr_rdata* 17.6 ps before the mean clock arrival
    clock: stage 1, 4 buffers
    clock: u_registers/csr_rdata* -10.0 ps before the mean clock arrival
    clock: stage 2, 4 buffers
    clock: u_registers/csr_rdata* -33.9 ps before the mean clock arrival
    repair: routed again, setup 6.8 ps (SS) 140.3 ps (FF), hold 16.3 ps (SS) -1.0 ps (FF)

The flow's own hold at FF fell from +4.2 to -1.0 ps once the changed nets were routed, since the later clock at the
read data registers takes hold margin from the paths into them. I19 has 49,821 cells, 3,295 hold buffers, SLVT 18.1%
and 52.4%. Its final stage ran with ``make final-m2s_ingress`` in a folder of its own, on stamps written for I18's
stages up to the route (their scripts differ from I18's only where no buffer was added). S40 is ``signoff run --only
timing`` on I19 with a copy of the ingress's configuration that points at that folder:

.. code-block:: text

    fail hold/func/FF: -0.001012 ns (at least 0), u_registers/format_error_count[5]$_SDFF_PN0_/QN to
        u_registers/csr_rdata[2]$_DFFE_PP_/SI; 1 of 20129 endpoints miss, by 0.001012 ns in all
    fail hold/shift/FF: -0.001012 ns (at least 0), (the same path); 1 of 20128 endpoints miss
    fail pending/setup/func/SS: nothing fails under the pending row m2s_ingress:slack:setup/func/SS: remove the row

The register read path passes, and its row is removed. One scan path into a moved register misses hold by 1.0 ps at FF
in both modes: the repair after routing repaired hold with 4 ps of margin on estimated wires, and routing them took the
rest. The next step is a larger hold margin for the nets that the stage routes again. The top was built on I18, not
I19, so the top's figures below rest on I18.

Top repair: margin on outputs and repeated scan inputs (T22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T22 is the top on I18 and E9 (six threads). Its repair stage now takes an output as failing within 30 ps of its budget,
since it judges the outputs with the changed nets still estimated (T21's ``scan_out[38]`` read +6.7 ps there and
-16.3 ps routed), and it puts repeaters on every scan input into a partition, whose wires F9 found 48.7 ps short. The
stage stopped twice with a segmentation fault in ``sta::Path::vertex``: the second search for paths freed the paths of
the first, and the repeaters' netlist changes free them all. The stage now takes each path's pins as soon as its search
returns. The third run placed the repeaters:

.. code-block:: text

    repair: budgets read again, setup -52.4 ps (SS) 137.4 ps (FF), hold -45.7 ps (SS) -35.4 ps (FF)
    repair: 66 repeaters on 9 failing outputs and 36 scan inputs
    repair: repaired, with the changed nets estimated, setup 8.8 ps (SS) 137.4 ps (FF), hold 29.0 ps (SS) 8.0 ps (FF)
    repair: 327 cells added, 0 resized, 0 moved, 12 swapped in place, 624 nets routed again

Routed again, the stage read +30.5 ps at SS and +5.3 ps of hold at FF with no marker, and the final stage +8.5 ps and
+4.2 ps. T22 has 12,348 cells of its own, 1,027 hold buffers (T21 had 1,714) and SLVT 16.9%. S39 (``signoff run
signoff/m2s_port.toml --record``) passes every slack item; its only slack line is the pending row that no longer
fails, which is removed:

.. code-block:: text

    fail pending/output_setup/func/SS: nothing fails under the pending row m2s_port:slack:output_setup/func/SS:
        remove the row

The rest of S39 passes too: routing, DRC and LVS, static drop 1.82% (estimate: SRAM power as stated), port skew
45.5 ps and clock slew 35.4 ps. It ends ``SIGNOFF FAIL m2s_port (not signed off): 27 passed; failed: slack; open:
levels``, the levels item being the ingress's own run (S37 on I18).

Flat timing on I18, E9 and T22 (F10, ``make -j2 -f scripts/flat.mk flat-timing THREADS=2``) improved from -48.7 to
-22.75 ps at SS on the same inputs, and hold passes:

.. code-block:: text

    session       setup WNS    setup TNS   hold WNS     hold TNS  unannotated
    func_slow        -22.75       -41.20      16.26         0.00         0.0%
    func_fast        170.33         0.00       1.87         0.00         0.0%
    shift_slow       462.10         0.00      16.26         0.00         0.0%
    shift_fast       481.13         0.00       1.87         0.00         0.0%
    u_egress3 input setup -22.75 scan_in[35] u_egress3/u_data_buffer/g_window[2].odd_stored[54]$_DFF_P_/SI

The other egresses' scan inputs pass (+51.3 ps at ``u_egress2``, +126.0 and +200.3 ps further south), so what is left
is the length of the run to ``u_egress3``, the northernmost.

The late change's top on T22 (Y7, ``make eco-m2s_port THREADS=6``) reached its repair stage's routing (328 cells added,
626 nets, +7.1 ps at SS on estimated wires) and was stopped at the end of the session to let S39 finish, so the late
change's top has no run on T22 yet, and its pending rows still describe Y4 on T18.
