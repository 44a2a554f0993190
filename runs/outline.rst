outline
-------

With the partitions at their first measured sizes (78.72 x 232 um and 108 x 51.3 um) the top came out at 206.1 x 252.2 um,
1.23 times as tall as wide, against the required 1.5. We kept the utilizations and solved for the egress height at which
the stack of four egresses and three 8 um channels matches the ingress's height and the outline is 1.5 times as tall as
wide: 58.05 um (215 rows). The ingress is then 71.44 x 256.23 um and each egress 94.82 x 58.05 um. The pins of each lane
copy moved with the doors, to 66.05 um a door.

The top's grid then stopped with ``no room for a VSS strap on M7 over the rows from 181.266 to 184.266 um``: with a die
184.27 um wide the last M7 period began at 182.4 um, and its VSS strap at 184.6 um fell outside the die. The east port
strip is now 4.7 um wide, so the die is 184.97 x 276.48 um (1.49 times as tall as wide) and both straps fit. The top then
placed with +198 ps of setup slack (T3). Its hold misses (-149 ps) are still the ingress's ``lnk_data`` inputs before the
partitions have clock trees.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - outline (um)
     - utilization
     - WNS (ps)
     - cells
   * - P1
     - egress
     - 108 x 51.3
     - 53.7%
     - +215
     - 9,065
   * - P3
     - egress
     - 94.82 x 58.05
     - 54.0%
     - +201
     - 9,071
   * - P2
     - ingress
     - 78.72 x 232
     - 52.2%
     - +0.9
     - 43,346
   * - P4
     - ingress
     - 71.44 x 256.23
     - 52.4%
     - +6.1
     - 43,604
