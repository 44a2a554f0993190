eighth-pass
-----------

The second release run, on the ingress's slew repair after routing.

Release run R2 (commit 9e9a37e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean clone of R1 was brought to 9e9a37e, which adds ``flow/m2s_ingress/route_slew.tcl`` to the ingress's route
stage and empties ``signoff/pending``. One ``make signoff`` then ran every step; the stamps of the partitions' earlier
stages held, so the ingress's route stage ran again from its stamped tree stage (eight threads), and everything that
reads it after.

- Egress: its stages' inputs are unchanged, so E9 stands. S50: SIGNOFF PASS m2s_egress (28 passed), setup +120.3 ps,
  hold +3.8 ps at FF, as S46. The late change's stage found X6 current and its share script passed again (58 of 9,885
  instances, 0.59%); S51: SIGNOFF PASS m2s_egress_eco (29 passed), setup +103.8 ps, hold +4.8 ps, sign-off's share
  0.344%.
- Ingress I22 (route stage 15:02 to 17:17, final stage to 17:29): detailed routing from the same tree stage did not
  give I21's route. The swaps put 554 cells to SLVT, the repair changed 36 cells and routed 75 nets again with no
  marker, and ``route_slew.tcl`` found no pin over 310 ps in its first round and changed nothing. 49,812 cells, 3,290
  hold buffers, SLVT 18.1%, 52.4%, setup +5.0 ps at SS and hold +3.1 ps at FF in the final report. S52: SIGNOFF PASS
  m2s_ingress (28 passed), setup +10.1 ps, hold +4.1 ps at FF; worst slew ``place3735/A`` at 298 ps at SS; clock
  slew 55.4 ps at TT, port skew 40.7 ps at SS; static drop 0.86% on VDD and 0.79% on VSS.
- Top T25 on I22 and E9 (six threads): its place and stitch stages came out as T24's (stamps held), and its tree,
  route, repair and final stages ran again on I22's views (17:29 to 19:36). The repair read setup -57.1 ps and hold
  -47.6 ps at SS once the budgets were read again, put 66 repeaters on 9 failing outputs and 36 scan inputs and 57
  hold buffers, and routed 328 nets again with no marker. 12,164 own cells, 839 hold buffers, SLVT 17.8%, 20.7% of the
  rows, setup +34.0 ps at SS and hold +8.9 ps at FF in the final report. S53: SIGNOFF PASS m2s_port (29 passed,
  ``levels`` among them), setup +34.0 ps, hold +8.9 ps at FF; clock slew 34.0 ps at TT, port skew 44.8 ps at SS;
  static drop 1.62% on VDD and 1.77% on VSS against 2%.
- The late change's top Y10 (``make eco-m2s_port THREADS=6`` on T25's route and X6, 19:36 to 20:44): 12,165 own
  cells, 840 hold buffers, setup +34.5 ps at SS and hold +7.4 ps at FF in the final report, no route marker. S54:
  SIGNOFF PASS m2s_port_eco (29 passed), setup +34.5 ps, hold +7.4 ps at FF, static drop 1.77%.
- The project's own checks (20:44 to 21:38) exited 0. Flat timing F13 on I22, E9 and T25, and F14 on I22, X6 and Y10:

  .. code-block:: text

      F13           setup WNS    setup TNS   hold WNS     hold TNS  unannotated
      func_slow         10.14         0.00       2.97         0.00         0.0%
      func_fast        172.26         0.00       4.13         0.00         0.0%
      shift_slow       462.86         0.00       2.97         0.00         0.0%
      shift_fast       481.40         0.00       4.13         0.00         0.0%
      F14
      func_slow         10.14         0.00       1.13         0.00         0.0%
      func_fast        173.42         0.00       4.14         0.00         0.0%
      shift_slow       462.86         0.00       1.13         0.00         0.0%
      shift_fast       481.40         0.00       4.14         0.00         0.0%

  The latest late clock arrival less the earliest early one, across all levels, is 275.2 ps at SS and 170.4 ps at FF
  on the late change. The scan shift flushed every chain of every level in both configurations (egress 6 of 509-510,
  ingress 12 of 779-780, top 4), the four-state run passed and caught its fault case, the SLVT shares are 18.1%,
  17.0% and 17.8%, the floorplan checks read 52.4% and 54.0% routed, the bump list matches the outline, and every
  failing-input test was refused as it should be.
- ``make signoff`` ran from 15:02 to 21:38 (UTC) and ended with every step at exit 0 and SIGNOFF PASS on all five
  runs, with ``signoff/pending`` empty. The flat hold figure at SS on the late change (+1.13 ps) is the smallest margin
  of the run; paths through the SRAMs rest on typical-only views and are estimates.
