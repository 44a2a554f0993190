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
