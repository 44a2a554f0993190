ingress-routing
---------------

The ingress's global route in I2 never cleared its overflow. After each 30 rounds the router took the non-default rule
off one clock net and started again, so the run had to be stopped, and the log held no overflow figure. A picture of
the estimated congestion (RUDY) after the tree put the worst of it in the east column beside the header SRAMs, up to
153% in 8 um bins, where the queues covered the second and third lane doors: those lanes could pass them only on M6.

.. image:: images/m2s_ingress_rudy_east_queues.png
   :width: 160

The header SRAMs now stand in a row along the north edge, each queue's two halves facing each other across a 12 um
channel (I3). At placement the east column then read at most 110%, in a thin line along the pins, and the setup slack
was +0.9 ps at SS.

.. image:: images/m2s_ingress_rudy_north_queues.png
   :width: 160

Global routing of I3, run apart from the flow with the non-default rules taken off so that it ended, still left
overflow, now only on the vertical layers:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              380414        214170           56.30%             0 /  1 /  3
   M3              550688        455032           82.63%             0 /  2 / 494
   M4              421866        201665           47.80%             0 /  1 /  5
   M5              428911        274648           64.03%             0 /  2 / 631
   M6              296000         57704           19.49%             0 /  1 /  6
   Total          2077879       1203219           57.91%             0 /  7 / 1139

Its 1,123 congested places form one band from 80 to 140 um above the ingress's foot, across the whole width, with one
track too few in most of them. That is the cut that all the ingress's vertical traffic crosses: reads from the data
column to the scheduler's staged slots, the unpacker's writes into the four slot banks, and the lane register's copies
towards the four doors. Horizontal layers are at most half used. The ingress had been sized for 52% at placement, and
the tree's hold buffers took it to 55.8%.

The ingress is now sized for 52% after the tree instead (76.032 um wide, 49.0% at placement), which gives 7% more
vertical tracks, and global routing keeps a fifth of M3 and M5 in reserve rather than a quarter. The die widens with
it, and its east strip grows to hold the straps of the next M7 period.

With both changes (I4) global routing had no overflow after eight rounds, with M3 at 74% and M5 at 59% of their
derated tracks. After the repairs on global-route parasitics, setup stood at -73.6 ps (SS) and hold at -116 ps (FF) on
the link FIFO's scan inputs. The clock nets had been routed on M2 and M3 among the data, while the tree had been built
and repaired with its wires estimated on M5. The run was stopped, and the ingress now routes its clock nets on M4 to
M6. Run again from global routing, setup came to -31.3 ps after repair (15 endpoints, the register read data) and hold
to -1.2 ps. Detailed routing went from 28,007 violations to 6,056, 5,036, 7, 2 and 0 in nine rounds, about 95 minutes
on 8 threads. With the route's extracted parasitics:

::

   utilization 53.1%
   hold buffers 3489
   mode func, slow corner: setup WNS -51.9 ps, TNS -1037.6 ps; hold WNS 16.4 ps, TNS 0.0 ps
   mode func, fast corner: setup WNS 105.5 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps
   detailed route: 0 violations

The worst paths leave a lane register through the scan flop's ``QN`` into 24 fF (263 ps of slew) towards an east-edge
port, the link FIFO's read pointer fans out into the header skid, and the register read data come from ``csr_addr``.
An ECO round on the routed database, repairing with the extracted parasitics and routing the touched nets again,
stopped at its first repair (``RSZ-0074 Failed to build tree from global routes``), and on global-route estimates its
incremental route ended in overflow (``GRT-0116``). It is not part of the flow. The final database, netlists and GDS
are written from this route, and the setup miss stands in ``signoff/pending``.

The first sign-off run on this database (S4) failed in structure, slack, clocks, electrical and record:

::

   FAIL  slack        34 of 36 items passed, 297 s
           fail output_setup/func/SS: -0.05535 ns (at least 0), u_dispatch/g_lane[0].held[34]$_DFF_P_/QN to door0_lane_data[34]
           fail setup/func/SS: -0.043195 ns (at least 0), u_link_fifo/read_pointer[3]$_SDFFE_PN0P_/QN to u_unpacker/u_req_skid/g_entry[2].stored[66]$_DFF_P_/D; 76 of 19609 endpoints miss
   FAIL  clocks       5 of 10 items passed, 955 s
           fail port_skew/func/SS/clk: 0.068784 ns (at most 0.05), u_registers/g_window[0].u_window/offset[7]$_SDFF_PN0_/CLK at 0.4927, mean 0.424; 33 of 1184 port registers over
           fail slew/func/TT: 284.67 ps (at most 60), u_req_decoder/compare_header[32]$_DFF_P_/CLK; 7 of 9355 pins over
   FAIL  electrical   6 of 13 items passed, 295 s
           fail slew/func/SS: 18 pins over; worst place7337/A 0.3811 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]

The structure item was the register bus's top byte lane, which the ingress's 24-bit fields never read, now listed under
``[[allow]]``. The second run (S5, ``--record``) passed 24 checks, structure included, wrote the ingress's figures to
``runs/signoff.csv`` (hold +2.5 ps, power 108.9 mW as an estimate) and failed in slack, clocks and electrical, each
listed in ``signoff/pending``. Bench, coverage, mutants, gate-level simulation, equivalence, crossings, placement,
grid, IR drop, routing, LVS and DRC passed.

The clock slew miss is one leaf of the request decoder's gated compare clock: a ``BUFx12`` drives ten flops and a
dummy load spread over 136 um of the ingress's height (``clknet_3_4__leaf_u_req_decoder/compare_clk``, 7.6 x 136 um).
The tree builder clustered that small gated tree's sinks without a bound on a cluster's size, and the placer had spread
the register across the decoders.
