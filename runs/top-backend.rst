top-backend
-----------

These runs take the top from placement to routing on the partitions' views after their clock trees, where the views
carry each partition's insertion delay (slow corner, rising edge: ingress 183 to 307 ps, egress 159 to 230 ps).

Scan chains (T4). The top has 1,313 flops, 96 on ``aclk`` and the rest on ``clk``. The four synchroniser stages stay
out, and the other 1,309 became ``SDFH`` flops in four chains of 327 and 328. The ``aclk`` flops alone could not fill a
chain of balanced length, so they run first and the first chain goes on into ``clk`` flops. The two clocks are
edge-aligned, both ports carry the scan clock in shift, and the crossing is timed like any path between them.

Clock tree, first run (T5a). Left to itself, the tree builder put the partitions' clock pins and the 13 clock gates on
one macro tree and balanced it with delay buffers, up to ten in a row. The top's ``clk`` registers came out 572 to 583
ps after the port (mean, slow corner), the partitions' registers 481 to 524 ps, and the ``aclk`` registers, on their
own tree, at 139 ps. The 440 ps between the two clocks cost 2,067 hold buffers on the register bus, and setup still
missed by 60.6 ps on ``u_axi_lite_slave/request_tag[3]/SI``:

::

   u_csr_hub/served_tag[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  649.63  229.36 -420.27 (VIOLATED)

Clock tree, second run (T5b). The partitions' clock pins now come off the tree before it is built, and each gets a
branch of its own from a buffer beside the clock port. The stage then measures the mean arrival at the top's ``clk``
registers and each partition's registers (its pin plus the middle of its view's insertion delay) and adds delay
buffers at the root of whichever side is early, one at a time, and then at the root of ``aclk``. That took one buffer
on the top's tree and ten on ``aclk``:

::

   cts: clk registers at 363.3 ps, partition registers at 300.5 337.9 359.1 395.9 317.1 ps
   cts: clk registers at 367.7 ps, partition registers at 356.5 370.8 368.3 356.9 374.1 ps
   cts: aclk registers at 372.1 ps

Hold repair then needed 553 buffers. Synthesis had left 37.8% of the top's cells in SLVT, against the specification's
28%. Power recovery after the repairs swapped them back to LVT where the slack allowed, which gave 25.1% with no loss
of setup slack.

Routing (T6). With a 10 um spine global routing did not converge. After two rounds at the stock derating of 0.25 it
left 44,743 of overflow, nearly all of it over the partitions, where the top has only M7, and that in columns that the
reservation and the M7 straps leave without a track. The spine's vertical tracks are what the top needs: about 550
nets cross each egress's height there (lanes that move up or down to their station, the register bus and each
egress's read data). The spine is now 12 um, the most that a channel between partitions may be, and the top's
derating is 0.0, since its rows are a fifth full. Global routing then ended with no overflow, and repair after it
needed no setup fix and 324 hold buffers (174 endpoints).

Detailed routing is slow on that spine: a round over the top takes 10 to 12 minutes with four threads. The first
run was stopped after its second round to keep the session's time, and a second one, limited to two rounds by
``ROUTE_ROUNDS=1``, ended with 2,010 markers, 1,835 of them in the spine (end-of-line keep-out on M2 to M5, M3 and
M5 spacing, 149 M3 shorts). No wire or via of any net lay on M7 in a reserved band, and no antenna rule was broken.
The stage then stopped at fill (``DPL-0050 No fillers found for SLVTN``), since it offered LVT fill only. It now
offers SLVT fill too, which filled the placed database cleanly, but the routed stage has not been run again, so the
top has no routed database, GDS or final netlist yet.

The clock tree stage also repairs in a new order since these runs: power recovery first, then slews, setup and hold.
It was run again so, on the egress's newer views, and gave +9.1 ps of setup slack at the slow corner, +7.7 ps of hold at
the fast one, 598 hold buffers, 25.0% SLVT and one slew miss (324 ps against 320), where the runs above left several
of up to 831 ps for routing to repair. Its balance was

::

   cts: clk registers at 364.8 ps, partition registers at 375.8 366.7 364.2 377.3 367.1 ps
   cts: aclk registers at 372.1 ps
