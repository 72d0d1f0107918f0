release-17: make signoff of 5d58005 from a clean clone
======================================================

release-17 is ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of
5d58005, the first commit whose flow reads the corrected diode view and whose ``make
signoff`` runs the GDS antenna check, run in one pass from 14:59 to 19:56 (the base's
GDS at 18:01). For its first 33 minutes a CI run shared the machine. make printed no
error and exited with status 0.

::

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bicm_pause: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars (``signoff run --release``) were not run on it: the session's time
ran out first. The commits after 5d58005 change documents, run records and the layout
picture only.

Against antenna-1
-----------------

release-17's final netlists equal antenna-1's for both revisions (the same SHA-1), and
its base DEF differs from antenna-1's only in the order of two identical met5 stripe
lines; the GDS files differ in their time stamps. The routing stage and the ECO repeated
antenna-1's antenna figures: 0 router violations after detailed route, 122 nets over
the limit, ECO rounds of 122, 10 and 0 nets. The sign-off figures in runs/signoff.csv,
which release-17 wrote, equal antenna-1's for both revisions. The figures of runs/antenna-1.rst
therefore stand for release-17.

The GDS antenna check, inside ``make signoff`` this time, passed on both revisions:
no piece over the limit, highest 0.902 of it on the base (met3), the same per-layer
summary as antenna-1's base, in 1,704 s at 3.6 GB (the pause revision 1,733 s).
Excerpts of the reports are in runs/antenna-1-gds-antennas.txt. Every other own check of both
revisions passed: check-ports, check-resets (47 flops cleared asynchronously),
check-xsim, check-scan with the clocks aligned and with cfg late (8 chains, 8,669
flops), check-clocks at ss, tt and ff, check-floorplan, check-rtl-cones (41 points
proved), check-lockstep and the views' check.

Stage times at seven threads: synthesis 65 s, placement 1,090 s, scan 233 s, tree
1,860 s, routing 3,796 s, ECO 2,902 s, touch-up 781 s, finishing 134 s, GDS 29 s.
