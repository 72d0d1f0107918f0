release-2: release 1.0, make signoff from a clean checkout
=========================================================

One ``make signoff THREADS=8 SIGNOFF_ARGS='--release --record'`` in a fresh clone of
4aa9713 with an empty build folder, from 04:40 to 06:49 UTC on 2026-12-26, with the
trial runs route-7 and route-8 on the same machine. It built both revisions from the
RTL to GDS, ran the project's own checks on both, and wrote the hand-off views of both
(views-3, views-pause-2). Its two sign-off steps stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your own``:
signoff refuses ``--release`` together with ``--record``. The sign-off command then ran
by hand on the same build folder, twice for each revision: with ``--record``
(signoff-6, signoff-pause-3; they wrote runs/signoff.csv) at 4aa9713, and with
``--release`` (signoff-7, signoff-pause-4) at b4d5e63, whose only changes to the
release commit are the pending rows, the record, a comment in the Makefile and the
documents. release-1, the same command on dd81a3f, was stopped in routing when
route-7's ECO stopped with GRT-0232 in the same flow (runs/route-7.rst).

Every stage equals route-7's: the placement databases are identical instance for
instance, and the figures below match route-7's to the picosecond.

Stages (base)
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan
     - 43 s, 18 s
     - 31,906 cells
   * - place
     - 14.4 min
     -
   * - scan
     - 2.2 min
     - 8 chains, 8,504 flops
   * - cts
     - 7.6 min
     - setup -0.03 ns, hold +0.04 ns on placement parasitics after repair
   * - route
     - 40 min
     - slew violations on the global route: 103 after the first repair round, 1 after
       the second; 0 markers
   * - eco
     - 33 min
     - before: setup +0.072, hold ss +0.185, ff +0.004 ns, 2 violations; 3 cells
       changed; after: setup +0.157, hold ss +0.260, ff +0.033 ns, 38 violations;
       antenna rounds of 84, 5 and 0 nets
   * - finish, gds
     - 58 s, 11 s
     - setup +0.157, hold ss +0.240, ff +0.006 ns (the flow's extraction)
   * - pause ECO, gds
     - 7.4 min, 12 s
     - 19 spares used, 2 diodes added; the flow read the pause input's hold at ff as
       -0.009 ns (sign-off: +0.035 ns)

Own checks
----------

On the base: check-ports, check-xsim, check-scan (aligned and cfg_late), check-floorplan
(utilization 46.3%), check-rtl-cones (41 points proved) and check-lockstep (26 signals
equal in 102,692 cycles) pass; check-views passes. check-clocks fails at ss: skew
0.955 ns core, 0.771 ns cfg, 0.958 ns over both clocks against 0.7 ns; insertion
3.265 ns; tt and ff pass. On the pause revision the same own checks pass but for the
clock check (0.959 ns over both clocks at ss), and check-views passes.

Sign-off
--------

signoff-6 (base, ``--record``): 26 checks passed; failed: electrical (38 pins over
0.75 ns at ss, worst 1.49 ns, 10 at tt, and a pending row on capacitance under which
nothing failed any more); open: rtl and clocks. Setup +0.157 ns at ss; hold +0.354 ns
ss, +0.112 ns tt, +0.041 ns ff; port skew 0.327 ns core and 0.256 ns cfg at ss;
clock-pin slew at tt 174.2 ps on 4 of 8,505 pins; 190.0 mW at tt; IR drop 0.088%;
DRC and LVS pass; 0 opens and 0 antenna violations.

signoff-pause-3 (pause revision, ``--record``): 26 checks passed; failed: slack (only
a pending row under which nothing failed any more: the pause input's hold, now
+0.035 ns at ff) and electrical (the base's 38 pins, and the capacitance row); open:
rtl and clocks. Frozen items pass with 1 cell added and 0 moved.

Both record runs ended SIGNOFF FAIL on the stale rows alone. The rows were then
brought in line with these runs (b4d5e63).

signoff-7 (base, ``--release``, b4d5e63): SIGNOFF FAIL with 27 checks passed, the
record among them (16 figures equal to runs/signoff.csv); failed: rtl, clocks and
electrical, the items of signoff/pending, which the release bars do not accept.
signoff-pause-4 (pause revision, ``--release``): SIGNOFF FAIL with 28 passed (frozen,
goals and the record's 17 figures among them); failed: rtl, clocks and electrical.
DRC took 29 to 30 minutes of each run.

make signoff again on the same build
------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the same clone at 451aa5f, on the
build folder of release-2, from 07:42 to 08:20 UTC: no stage ran again (no stamp
changed), the three branches ran side by side, and both sign-off runs ran inside make
(signoff-8 and signoff-pause-5): SIGNOFF OPEN for bicm with 26 checks passed and for
bicm_pause with 27, every failure on the pending list (rtl, clocks, electrical). The
record they wrote equals runs/signoff.csv. The own checks gave the results above, and
the target failed on the clock check at ss, as listed. This run was not from a clean
checkout: it reused release-2's build.

Weaknesses seen
---------------

* The pause input's hold at ff is the revision's worst hold: +0.035 ns in sign-off,
  -0.009 ns in the flow's own timing of the pause ECO. On route-6's base the two read
  -0.005 and +0.043 ns. Their difference (the port driver and derates) is as large as
  the margin, so the flow's figure alone does not tell whether the path passes.
* The release run's own sign-off steps did not run; its verdicts come from runs by
  hand and from a second make signoff on the same build folder, not from one make
  signoff from a clean checkout.
