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
