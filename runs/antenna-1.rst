antenna-1: antenna ratios on the GDS
====================================

What was run
------------

* A rebuild of 368e81d's flow (release 1.6's RTL, flow and sign-off configuration) in a
  clean clone, ``make gds THREADS=7``. Its detailed route and ECO repeated release-16's
  figures: 743 violations before the router's repair, 511 jumpers on 462 nets, 1,018
  diodes after routing and ECO rounds of 101, 12, 4 and 0 nets.
* e690f3a's flow, in which the flow reads the cell LEF from a run-time copy without the
  gate area of diode_2's pin (below), built in one checkout from an empty build folder
  at seven threads: ``make cts``, ``make route``, ``make gds``, then ``make signoff
  SIGNOFF_ARGS=--record THREADS=7``, which took those stages as built and made the
  pause revision, the own checks and both sign-offs. This is not a release run (not one
  pass from a clean clone). 5d58005 adds the GDS check below to ``make signoff``; that
  ``make signoff`` ran before it was added, so the check ran on its GDS by itself.
* ``scripts/check_gds_antennas.py`` (``make check-gds-antennas``) on three GDS: the
  rebuild of 368e81d's base and e690f3a's base and pause revision.

Cause
-----

The kit's cell LEF gives the DIODE pin of sky130_fd_sc_hd__diode_2 an ANTENNAGATEAREA
of 0.4347 um2 as well as its ANTENNADIFFAREA of 0.4347 um2. The cell's layout has no
poly: 0.4347 um2 is its diffusion, and its gate area is zero (read from the kit's GDS
with KLayout). The router's antenna check and repair and sign-off's antenna check read
only the LEF, so each diode added 0.4347 um2 to a net's gate area: a flop's D pin
(0.159 um2) with one diode was judged at 0.594 um2, and its ratios at about a quarter of
the true ones. Every other input pin of the kit's cells has a gate area in the LEF, and
the SRAMs' run-time LEF gives each of their inputs 0.06 um2, so the diode was the only
pin that misled the checks.

The flow now reads ``build/<top>/views/sky130_fd_sc_hd.lef``, made by the Makefile from
the kit's LEF with the ANTENNAGATEAREA line removed from every macro of class CORE
ANTENNACELL (diode_2 alone in this kit; the rule stops if a cell of that class does not
have exactly one such line). The floorplan stage's inputs include the copy, so every
stage after it runs again. Sign-off reads the flow's database and so judges with the
same view.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 368e81d's flow, rebuilt (as release-16)
     - e690f3a's flow (antenna-1)
   * - Nets over the limit at the router's check after detailed route
     - 101 (ECO rounds 101, 12, 4, 0)
     - 122 (ECO rounds 122, 10, 0)
   * - Antenna diodes, base (make cell-account)
     - 1,240 in release-16
     - 1,749 on 505 nets (1,220 at routing, 529 by the ECO; 36 of them on clock nets)
   * - Placed cells (make cell-account and sign-off)
     - 40,187 (pause revision 40,189) in release-16
     - 40,696 (pause revision 40,714)
   * - GDS check, base (pieces over the limit)
     - 50 (18 on met3, 32 on met4); exit status 1
     - 0; exit status 0
   * - Highest ratio over limit, base: met1, met2, met3, met4
     - 0.925, 0.882, 1.750, 1.550
     - 0.899, 0.893, 0.902, 0.898
   * - GDS check, pause revision
     - not run
     - 0 (highest 0.899 on met1, 0.897 on met3, 0.898 on met4); exit status 0
   * - Sign-off (make signoff)
     - not run on the rebuild; release-16: PASS
     - SIGNOFF PASS bicm (29 passed) and bicm_pause (30 passed)
   * - Setup at ss
     - +0.386 ns (release-16)
     - +0.410 ns (pause revision +0.410)
   * - Hold at ss, tt, ff
     - +0.211, +0.088, +0.018 ns (release-16)
     - +0.249, +0.089, +0.017 ns (pause revision +0.249, +0.089, +0.018)
   * - Cell area; wire length; power at tt
     - 542,951 um2; 3,769,442 um; 190.63 mW (release-16)
     - 544,229 um2; 3,770,423 um; 190.65 mW
   * - Skew, insertion at ss (make check-clocks, both clocks)
     - 0.444 ns, 3.199 ns (release-16)
     - 0.446 ns, 3.204 ns (tt 0.263 ns, ff 0.173 ns)
   * - Clock-pin slew at tt; port skew at ss
     - 114.5 ps; 0.173 ns (release-16)
     - 113.7 ps; 0.172 ns

The worst pieces on the rebuild's base GDS, ratio against limit:
``u_ingress.pin_dest[3]_reg/D`` 5,166 on met3 against 2,952;
``u_cil.u_writer.channel[0]_reg/D`` 7,123 on met4 against 4,895;
``u_sched.group_count[0]_reg/D`` 6,475 on met4 against 4,691;
``u_bch.remainder[41]_reg/SCD`` 7,418 on met4 against 5,938;
``u_ingress.pin_data[31]_reg/D`` 4,852 on met4 against 3,130. Each limit is the
technology LEF's PWL at the diffusion joined to the piece: 2,774 is one diode's 0.4347
um2 and nothing else, so the router had added diodes and judged them as gates too. The
check counts pieces, one per metal piece over its limit, so a net with several such
pieces counts several times. runs/antenna-1-gds-antennas.txt holds excerpts of the
reports.

Every own check that ``make signoff`` ran on both revisions passed (check-ports,
check-resets, check-xsim, check-scan with the clocks aligned and with cfg late,
check-clocks at ss, tt and ff, check-floorplan, check-rtl-cones with 41 points proved,
check-lockstep, and the views' check), and make printed no error. The GDS check took
2,315 s on the base and 1,958 s on the pause revision, at 3.8 GB. Its fixture test
(``make check-gds-antenna-test``) passed in 14 s. The release bars (``signoff run
--release``) were not run on this build.

The extra diodes cost 509 placed cells over release-16. Placing them moved 223 cells in
the route stage and 42 in the ECO's rounds (two clock leaves among the ECO's). Setup and
the clock figures moved by less than 0.03 ns; hold at ff is 0.6 ps lower, at the same
endpoint (``u_bil.u_drain.tag_macro[1]_reg``).

.. image:: antenna-1-layout.png

*Final layout of antenna-1's base, drawn by scripts/layout_png.py: SRAMs dark, fillers
grey, each unit's cells in its own colour.*
