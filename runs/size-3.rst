size-3: a buffer at each SRAM output
====================================

release-8's placement holds 6,899 repair buffers. Each one was traced back through the
repair buffers in front of it to the first driver that is not one, and 2,488 of them
(36%) lead back to an SRAM output. ``u_bil.u_fb0.u_macro/dout0[18]`` is typical: eleven
buffers, one every 95 um or so, carry it 1.2 mm south to ``u_bil.channel0[18]_reg``.
The SRAM view allows 0.0276 pF on each ``dout`` pin, and repair_design spaces the
repeaters of a whole net by its driver's limit, so every segment was cut at about 25 fF
of wire and pin, however strong the buffer that drove it.

Two placer settings were tried first on release-8's floorplan, at four threads, and
dropped. Reverting every change of the timing-driven rounds
(``-keep_resize_below_overflow 0``) left the repair after placement to insert 5,495
buffers, with the placement estimate at -4.72 ns; keeping only the second round's
(0.3) inserted as many as before.

The change (flow/place.tcl, ``SRAM OUTPUT BUFFERS``) gives each of the 560 SRAM outputs
that have a load a buf_4 just outside the macro's keep-out, facing its pin, locked
until legalization. Repair then spaces the long wire by the buf_4's limit of 0.353 pF.

Trial
-----

The placement, scan, tree, route, ECO and touch-up scripts ran one after another on
release-8's floorplan database in a build folder of their own, at four threads, with
six threads for detailed routing. The reference is release-9's first pass, whose flow
differs only by the change.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-9 pass 1
     - size-3
   * - placement: cells; setup on the estimate
     - 37,543; -0.29 ns
     - 35,530; -0.54 ns
   * - tree: cells; setup after its repair; pads; hold buffers
     - 41,301; -0.17 ns; 1,965; 251
     - 39,102; -0.08 ns; 1,865; 137
   * - route: cells (diodes); extracted setup; slew or capacitance misses
     - 43,477 (1,781); -0.264 ns; 26
     - 42,066 (2,559); +0.144 ns; 59
   * - ECO: cells (diodes); setup after
     - 43,824 (2,109); -2.033 ns
     - 42,339 (2,828); +0.167 ns
   * - touch-up (one round, the flow of 39f94a9): cells; misses after
     - 43,853; 4 (one net at 3.85 ns)
     - 42,342; 3 (two nets at up to 1.58 ns)

The worst path at placement starts at the scheduler's ``candidate_pipe`` register in
both runs, and the tree stage's repair closes it. The SRAM read paths no longer
cross a dozen buffers, and the route stage's extracted setup went from -0.264 to
+0.144 ns.

The saving shrinks on the way from 2,013 cells at placement to 1,511 at the end. The
long SRAM nets now run a millimetre without a repeater, so they break the antenna rule
where the chains did not: 719 more diodes. The route stage's repair added 364 wire
buffers against 329 in release-9.

Sign-off of the trial
---------------------

The trial's ECO database went through the touch-up three times, each time with the
touch-up of a later commit, and each layout through sign-off at four threads.

.. list-table::
   :header-rows: 1

   * - Touch-up
     - Its own extraction
     - Sign-off
   * - 39f94a9 (one round)
     - +0.172 ns, 3 slew misses
     - signoff-21: lvs gds/cells and electrical failed, slack passed; stopped in drc
   * - a6a32b1 (rounds, extracted in the stage's session)
     - +0.172 ns, 0 misses after one round
     - signoff-22: routing failed on 1,465 met3 min-area violations; electrical,
       slack and lvs passed; stopped in drc
   * - 7664d3e (rounds, each extracted in a session of its own)
     - +0.172 ns, 0 misses after one round
     - signoff-23: every check passed but the record comparison (below)

* signoff-21's GDS was streamed with an absolute path to the SRAM's LEF. KLayout
  then found the LEF and placed the SRAMs itself, and flow/gds.py, which moves the
  SRAMs onto their outline for the case where the LEF is not found, moved five of
  them off (``fail gds/cells: 10 cells differ between the GDS and the database``).
  The Makefile passes a path relative to the checkout, which KLayout looks up from
  the DEF's folder and does not find, as in every release run; the later GDS files
  were streamed that way and passed lvs.
* signoff-21's slow nets (``u_cil.u_drain.bank_data[5]_reg/D``, 1.584 ns) are SRAM
  outputs driven by their new buf_4 over a millimetre. The touch-up found them in its
  report but looked them up by a name without the escaped brackets that odb keeps,
  and left them without a word. a6a32b1 takes the net from its STA object, and split
  both.
* signoff-22's routing check noted that no wire had a patch. The rounds extracted in
  the stage's own session before the database was written, and extraction drops
  the patches. 7664d3e writes the database first and extracts it in a session of its
  own.

signoff-23 ran without ``--record`` and so compared its figures with the committed
record, which is release-8's. That comparison failed, as a new layout's must:

::

   FAIL  record       13 of 16 items passed
         fail cell_area_um2: 5.3173e+05, recorded as 5.5053e+05 (within 1.1e+04)
         fail excepted_endpoints: 26, recorded as 24 (within 0.02)
         fail wire_length_um: 3.8818e+06, recorded as 3.9914e+06 (within 7.98e+04)
   SIGNOFF FAIL bicm (not signed off): 28 passed; failed: record

DRC, LVS, antennas, routing, grid, IR drop, electrical, slack, clocks and the rest
passed. runs/size-3-layout.png is the layout that signoff-23 read (made by
scripts/layout_png.py: SRAMs dark, fillers grey, each unit's cells in its own colour).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8 (signoff-18)
     - size-3 trial (signoff-23)
   * - Placed cells
     - 43,766
     - 42,346
   * - Cell area, utilization
     - 550,534 um2, 45.79%
     - 531,734 um2, 45.55%
   * - Setup at ss
     - +0.278 ns
     - +0.325 ns
   * - Hold at ss, tt, ff
     - +0.218, +0.088, +0.030 ns
     - +0.331, +0.113, +0.037 ns
   * - Clock-pin slew at tt (limit 150 ps)
     - 131.6 ps
     - 147.4 ps
   * - Power at tt, IR drop
     - 195.2 mW, 0.088%
     - 194.1 mW, 0.088%
   * - Wire length
     - 3.991 m
     - 3.882 m

Not checked
-----------

* The trial ran at four threads with six for detailed routing, against seven and
  eight in the release runs, and is one sample.
* The pause revision was not built on the trial's layout, and make's own checks
  (clock skew and insertion, scan, lockstep) were not run on it.
* The clock-pin slew came within 2.6 ps of its limit; which leaf sets it was not
  looked at.
* Which two endpoints joined the timing exceptions was not looked at.
* Diodes on the long SRAM nets were not traded against repeaters.
