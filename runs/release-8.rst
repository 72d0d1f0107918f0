release-8: release 1.2, with the 1.5 ns data slew limit
======================================================

release-8 is ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean checkout,
in one build folder, in two passes. Detailed routing runs at its own fixed count of
eight threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Time (UTC)
     - What ran, and the outcome
   * - 1
     - 0df58e9
     - 04:35 to 06:25
     - every stage from synthesis; the base's GDS at about 06:18. The base's
       sign-off failed on its grid check, and IR drop and LVS could not run: a
       probec_p_8 (``load_slew17561``) that the scan stage's repair had placed
       carries met3 to met5 shapes of its own, cut off from VDD and VSS. The pass
       was stopped during DRC.
   * - 2
     - 23e30fd (the touch-up replaces a cell kept from use)
     - 06:26 to 07:22
     - the touch-up (``load_slew17561 sky130_fd_sc_hd__probec_p_8 to buf_8``) and
       everything after it. SIGNOFF PASS for bicm (signoff-18, 29 passed) and
       bicm_pause (signoff-pause-12, 30 passed); every own check of both passed;
       make exited without a failure.

The scan stage runs repair_design without the list of cells kept from use, which the
other stages set. That is still so; only the touch-up's replacement guards it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Note
   * - placement, scan
     - 601 s, 116 s
     - 37,543, 37,615
     - setup -0.29 ns on the estimate before the tree's repair; 4,396 place*
       buffers (release-5: 8,485)
   * - tree
     - 773 s
     - 41,307
     - 1,973 pads; -0.39 ns after its repair (release-5: -0.14 ns)
   * - route
     - 1,757 s
     - 43,434 (1,739 diodes)
     - extracted: setup +0.186 ns, hold ff +0.029 ns, 5 slew or capacitance
       violations (release-5: +0.018 ns, -0.001 ns, 72)
   * - ECO
     - 2,261 s
     - 43,765 (2,069 diodes)
     - setup +0.203 ns, hold ff +0.032 ns, 1 violation; the route tried in its own
       session completed first time, with the same wire length (3,991,057 um) and
       vias as the stage's own route; three antenna rounds (151 nets in the first)
   * - touch-up (pass 2)
     - 363 s
     - 43,766
     - the probe buffer replaced, one net split; 0 violations

The ECO took 38 minutes, against 18 in release-5, 32 of them in its antenna rounds'
detailed routes: the longer unbuffered nets broke the antenna rule on 151 nets after
the ECO's route.

Sign-off
--------

::

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bicm_pause: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars then ran in the same checkout, ``signoff run signoff/bicm.toml
--release`` and the same for bicm_pause.toml, each at seven threads::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bicm_pause: 31 passed; not applicable: rebuilt, levels, faults

These are signoff-19 and signoff-pause-13.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (signoff-15)
     - release-8 (signoff-18)
   * - Placed cells
     - 47,362
     - 43,766
   * - Utilization
     - 46.45%
     - 45.79%
   * - Setup at ss
     - +0.031 ns
     - +0.278 ns
   * - Hold at ss, tt, ff
     - +0.216, +0.104, +0.040 ns
     - +0.218, +0.088, +0.030 ns
   * - Skew over the sequential sinks, ss (own check)
     - 0.464 ns
     - 0.528 ns
   * - Insertion, ss (own check)
     - 3.323 ns
     - 3.394 ns
   * - Clock-pin slew at tt
     - 142.9 ps
     - 131.6 ps
   * - Port skew at ss, core and cfg
     - 0.180, 0.206 ns
     - 0.237, 0.177 ns
   * - Worst slew at ss
     - 0.744 ns (limit 0.75)
     - 0.743 ns at ``u_cil.u_bank5.u_macro/wmask0[2]`` (limit 0.75 in the flow,
       1.5 in the SDC)
   * - Power at tt, IR drop
     - 196.1 mW, 0.088%
     - 195.2 mW, 0.088%
   * - Antenna diodes
     - 1,602
     - 2,069

The own clock check gave 0.265 ns of skew at tt and 0.164 ns at ff. The tree's skew
grew by 0.064 ns and stays under the 0.7 ns limit. The pause revision added 1 cell and
moved none (sign-off goals), and its slack and skew figures match the base's within 1 ps.

Not checked
-----------

* This is one sample of the flow. release-6 showed that a clean run can part from
  another in the tree stage; release-8 was not run twice.
* Pass 1's DRC and pause sign-off were stopped, so pass 1 says nothing about them.
* Sign-off counts 24 endpoints under the timing exceptions, against 22 in release-5,
  with the same 7 exceptions. Which two endpoints were added was not looked at.
