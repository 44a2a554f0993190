top-scan-enable
---------------

The first placement of the top on the partitions' placed views reported

::

   u_ingress/scan_en (m2s_ingress)      -1301.93  605.30 -1907.24 (VIOLATED)
   u_egress3/scan_en (m2s_egress)         21.15  773.23 -752.08 (VIOLATED)

Only ``scan_en`` failed. The flow leaves ``scan_en`` and ``test_mode`` free, so that it repairs the shift paths too, and
the top's SDC then timed them at the 1 ns functional clock. Before the clock tree the ingress view asks for 2.27 ns of setup
on ``scan_en``, its whole unbuffered tree. The two signals only change in shift, at 100 MHz, and sign-off holds them at 0 in
``func``. We gave them the shift period in the flow alone (a multicycle of 10 on ``clk`` and 5 on ``aclk``, with hold moved
back to the launch edge), as the partitions' SDCs already do. Sign-off's modes never read that branch.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - hold WNS
   * - T1
     - -1,907 ps
     - -4,563 ps
     - -149 ps
   * - T2
     - +206 ps
     - 0
     - -149 ps

The hold misses are the ingress's ``lnk_data`` inputs, whose view asks for 185 ps of hold before its clock tree exists.
They are left to the clock tree stage. The first fix for the multicycle covered both clocks with one setting, and its hold
check on ``aclk`` read -8.9 ns, which is why the two clocks now have their own settings.
