release-6: a clean run of release-5's flow, failed on slew
=========================================================

release-6 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 0353653, at
eight threads, in one pass from 02:41 to about 04:40 UTC. 0353653 differs from
release-5's last pass (255af25) only by the changes that dd68475 made without a change
in behaviour, a comment, and CI. Its aim was to show that the flow repeats release-5.
It does not: both sign-off runs failed on slew at ss.

::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 6 pins over; worst place25415/A 1.151 ns (at most 0.75), ANTENNA_641/DIODE 1.151 ns (at most 0.75)
   SIGNOFF FAIL bicm (not signed off): 28 passed; failed: electrical
   SIGNOFF FAIL bicm_pause (not signed off): 29 passed; failed: electrical

Every other check of both revisions passed, as did every own check (port structure,
four-state reset, both scan shifts, clocks at ss, tt and ff, floorplan, RTL cones,
lockstep, views).

Where the runs part
-------------------

The placement and scan databases of release-5 and release-6 hold the same cells in the
same places (scan.odb is byte-identical). The tree stage's databases differ in two
cells only: the repair buffers ``wire28190`` and ``wire28191`` have the orientations
R0 and R180 in release-6 and MY and MX in release-5, at the same places. The stage's
printed slack is the same. The next global route then differs (TNS -46.40 against
-46.28 ns), and so does everything after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - release-5
     - release-6
   * - route, extracted
     - setup +0.018 ns, hold ff -0.001 ns, 72 slew or capacitance violations
     - setup -0.110 ns, hold ff -0.022 ns, 53
   * - ECO, after
     - setup +0.031 ns, hold ff +0.035 ns, 10
     - setup +0.043 ns, hold ff +0.029 ns, 15
   * - touch-up, after
     - 0 violations, 6 nets split or buffered
     - 6 violations, 5 nets split or buffered
   * - sign-off (base)
     - SIGNOFF PASS; 47,362 cells
     - SIGNOFF FAIL on 6 pins; 47,378 cells; setup +0.043 ns, hold +0.193, +0.095
       and +0.035 ns at ss, tt and ff; skew 0.459 ns at ss, insertion 3.321 ns

The tree stage sets orientations in its last legalization and in optimize_mirroring,
both after its repair; which of them chose differently, and why, was not traced. The
flow is therefore not repeatable from run to run, even at a fixed thread count, and
each release run is one sample of it.

The touch-up repairs what extraction shows with a fixed split rule. In release-6 it
left one net with its six pins (a buffer input and five antenna diodes) at 1.151 ns
against the 0.75 ns limit. The finishing stage does not stop on a remaining
violation, so the run went on to sign-off.

Release-5 stays release 1.1. release-8 (runs/release-8.rst) is the next clean run,
with the 1.5 ns slew limit on data pins of runs/size-2.rst.
