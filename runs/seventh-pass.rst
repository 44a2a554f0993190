seventh-pass
------------

The release run: one ``make signoff`` in a clean clone, which now runs its steps side by side where one does not need
another, each level at the thread count of its signed-off run, with ``signoff run --release``.

Release run R1 (commit 25d1ccf)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean clone was made at e7b16af in the previous session, when its partitions reached their tree stages; the
commits since then change records and the ``signoff`` target alone, so the clone was brought to 25d1ccf without a
change to any stage's inputs. ``make final-m2s_ingress THREADS=8`` and ``make final-m2s_egress THREADS=4`` routed the
partitions from their stamped tree stages, and ``make signoff`` then found them unchanged and ran every other step.
A first start of ``make signoff`` at d98b17c was stopped after 46 s: the late change's egress step had started before
the egress's sign-off, and the ECO stage starts only from a database whose sign-off passed (``flow/eco.mk``). 25d1ccf
orders the steps so.

- Egress (E9 again): every route and final report equals E9's to the byte. S46: SIGNOFF PASS m2s_egress (28 passed),
  setup +120.3 ps, hold +3.8 ps, figures as S36.
- Ingress I21: the committed flow from a clean checkout does not give I20, which was made by running the repair
  after routing on I18's routed database. I21 has 49,813 cells (I20 49,833), 3,291 hold buffers (3,307), SLVT
  18.1%, 52.4%, setup +4.7 ps at SS and hold +3.0 ps at FF in the flow's report. S45: SIGNOFF FAIL m2s_ingress on
  one item of ``electrical``, all else passing (setup +12.2 ps, hold +4.2 ps)::

    fail slew/func/SS: 1 pins over; worst u_registers/g_window[5].u_window/u_active_gate/u_cell_copy_7/ENA 0.3203 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst u_registers/g_window[5].u_window/u_active_gate/u_cell_copy_7/ENA 0.3203 ns (at most 0.32)

  The flow's own final report showed the same pin at 320.35 ps. The net (``net13551``) is driven by one BUFx12f
  (``wire13564``) at (63, 92) um and reaches the enables of eight clock gate copies from y = 85 to 163 um: 52.3 fF of
  wire against 3.3 fF of pins. The buffer's own output slew is 21 ps at SS; the 313 to 320 ps at the far gates is the
  wire's resistance. The route repair had judged the net with 15% in hand on its placement estimate and routed it
  afterwards.
- Top T24 on I21 and E9 (six threads): 12,162 own cells, 837 hold buffers, SLVT 17.8%, 20.7% of the rows, setup
  +25.9 ps at SS and hold +9.4 ps at FF in the final report, no route marker. S47: SIGNOFF FAIL m2s_port on
  ``levels`` alone, which reads the ingress's failed run; the other 28 checks passed (setup +25.9 ps, hold +9.4 ps).
- The late change's egress (X6, ``make eco-m2s_egress THREADS=4`` on E9): S48 SIGNOFF PASS m2s_egress_eco (29
  passed).
- The late change's top (Y9, ``make eco-m2s_port THREADS=6`` on T24's route and X6): S49 SIGNOFF FAIL m2s_port_eco on
  ``levels`` alone (28 passed), for the same reason as S47.
- The project's own checks (scan shift of every chain in both configurations, four-state run, flat timing of both
  configurations, SLVT share, floorplan checks, bumps and their failing-input tests) exited 0.
- ``make signoff`` ran from 10:29 to 14:30 (UTC) and failed on S45, S47 and S49.

Slew repair on the routed wires (route_slew.tcl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress's 7_route stage now ends with ``flow/m2s_ingress/route_slew.tcl``: on the extracted wires, while any pin
is over 310 ps (3% under the limit), the net of each such pin whose driver is a buffer has its loads cut into groups
of at most 60 um (width plus height), the group nearest the buffer keeps it and every other group gets a copy of the
buffer at its centre; ``repair_design`` then takes what is left, and the changed nets are routed again and extracted,
at most three rounds. A pin left over 320 ps stops the stage. ``repair_design -slew_margin 0`` alone, tried first,
found the violation on ``net13551`` and changed nothing, since its driver is already the largest buffer.

Run on a copy of I21's routed database (eight threads, beside the release run): round 1 split ``net13551`` into two
groups (one buffer added, two nets routed again, no route marker); round 2 found no pin over 310 ps. Setup went from
+4.7 to +4.5 ps at SS, hold stayed +3.0 ps at FF. This copy was not signed off, and the flow's own 7_route stage has
not yet been run with the script: the next release run routes the ingress again from its tree stage.
