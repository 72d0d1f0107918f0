release-11: release 1.3, with a buffer at each SRAM output
==========================================================

release-11 is ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean checkout of
0dd5fb6, in one build folder, in two passes. Detailed routing runs at its own fixed
count of eight threads. release-10, the same command from a clean checkout of b952eac
(the commit before the ECO's estimate, 7b848a8), ran beside it from 14:08.

.. list-table::
   :header-rows: 1

   * - Run, pass
     - Commit
     - Time (UTC)
     - What ran, and the outcome
   * - release-10
     - b952eac
     - 14:08 to 16:27
     - every stage from synthesis. SIGNOFF PASS for bicm (signoff-25, 29 passed)
       and every own check of the base passed. The pause revision's sign-off
       (signoff-pause-15) was killed by the kernel's out-of-memory killer after
       its macros check, so make signoff failed.
   * - release-11, pass 1
     - 0dd5fb6
     - 14:09 to 16:40
     - every stage from synthesis. SIGNOFF PASS for bicm_pause (signoff-pause-16,
       30 passed). The base's sign-off (signoff-26) was killed by the
       out-of-memory killer after lvs, with no verdict; every check that it had
       finished had passed. The pass was stopped during the pause revision's views.
   * - release-11, pass 2
     - 0dd5fb6
     - 16:40 to 17:12
     - the same command again in the same folder. No flow stage ran again (their
       inputs were unchanged); every own check, both sign-offs and both views ran
       again. SIGNOFF PASS for bicm (signoff-27, 29 passed) and bicm_pause
       (signoff-pause-17, 30 passed); every own check of both passed; make exited
       without a failure.

The two release runs side by side, each with its base and pause sign-off and own
checks running together, exhausted the 48 GiB of memory: the kernel's log shows two
python3 processes of 7.3 and 9.1 GB killed. That was a fault of how the runs were
scheduled, not of the flow; release-8, run alone, had no such stop. A release run is
now run alone.

Stages
------

Both runs placed, built the tree and routed identically (the same cell counts and the
same slack at every stage to the route's extraction). They part from the ECO on:
release-11's ECO and touch-up estimate the nets that they create (7b848a8), its
touch-up reads slew reports with the reader of 0dd5fb6, and its GDS stream places the
SRAMs by their DEF corners (04a78d8).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (release-11)
     - Cells (release-11)
     - Note
   * - placement, scan
     - 565 s, 82 s
     - 35,530, 35,598
     - 560 SRAM output buffers; 4,212 place* buffers (release-8: 4,396 and 37,543
       cells)
   * - tree
     - 693 s
     - 39,102
     -
   * - route
     - 2,199 s
     - 42,066 (2,559 diodes)
     - extracted: setup +0.144 ns, hold ff +0.032 ns, 59 slew violations (up to
       1.80 ns at ss) on seven nets, four of them SRAM output nets driven by their
       output buffers; five of the seven carry 8 to 11 antenna diodes (release-8:
       +0.186 ns, 5 violations)
   * - ECO
     - 1,540 s
     - 42,340 (2,829 diodes)
     - 4 buffers inserted in 7 nets, three antenna rounds (139, 13 and 0 nets);
       setup +0.165 ns, 13 violations after its route. No EST-0027 in the log;
       release-10's ECO logged it three times and made the same 4 insertions,
       and ended at +0.167 ns with 13 violations
   * - touch-up
     - 652 s
     - 42,347 (2,830 diodes)
     - one round: 4 nets split or buffered; 0 violations, setup +0.170 ns. No
       second round was needed, in either run
   * - finish
     - 56 s
     - 42,347
     -

Sign-off
--------

::

   SIGNOFF PASS bicm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bicm_pause: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars then ran in the same checkout, ``signoff run signoff/bicm.toml
--release`` and the same for bicm_pause.toml, side by side at seven threads each
(17:12 to 17:34)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bicm: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bicm_pause: 31 passed; not applicable: rebuilt, levels, faults

These are signoff-28 and signoff-pause-18. runs/signoff.csv is pass 2's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8 (signoff-18)
     - release-11 (signoff-27)
   * - Placed cells
     - 43,766
     - 42,347
   * - Cell area, utilization
     - 550,534 um2, 45.79%
     - 531,801 um2, 45.55%
   * - Setup at ss
     - +0.278 ns
     - +0.318 ns
   * - Hold at ss, tt, ff
     - +0.218, +0.088, +0.030 ns
     - +0.334, +0.113, +0.037 ns
   * - Skew over the sequential sinks, ss (own check)
     - 0.528 ns
     - 0.512 ns (0.291 ns tt, 0.200 ns ff)
   * - Insertion, ss (own check)
     - 3.394 ns
     - 3.287 ns
   * - Clock-pin slew at tt
     - 131.6 ps
     - 147.4 ps at ``u_sched.g_pipe[12].u_pipe.blocks[6]_reg/CLK`` (limit 150)
   * - Port skew at ss, core and cfg
     - 0.237, 0.177 ns
     - 0.185, 0.267 ns
   * - Worst slew at ss
     - 0.743 ns
     - 0.724 ns at ``u_cil.u_bank5.u_macro/wmask0[0]``
   * - Power at tt, IR drop
     - 195.2 mW, 0.088%
     - 194.1 mW, 0.088% (1.58 mV)
   * - Wire length
     - 3,991,420 um
     - 3,881,790 um
   * - Antenna diodes
     - 2,069
     - 2,830

The pause revision added 1 cell and moved none (sign-off goals); its setup (+0.318 ns),
hold and skew match the base's within 1 ps, and its bench gives 3,992 cycles a FEC
frame under the bench's pause pattern.

The clock-pin slew at tt is set by a clock gate clone, an sdlclkp_4 that drives four
registers over 0.05 pF (0.04 pF of it wire, the registers up to 82 um away); its
output slew is 0.257 ns at ss. It was read on the size-3 trial's layout, whose figures
are the same to 0.01 ps; it is 2.6 ps under the limit, and nothing in the flow aims at
it.

Not checked
-----------

* This is one sample of the flow, though release-10 and release-11 agreed through
  routing and their base sign-offs differ by 7 ps of setup.
* Pass 1's base DRC and release-10's pause DRC, LVS and the checks after its macros
  check did not run; pass 2 ran all of them.
* Sign-off counts 26 endpoints under the timing exceptions, against 24 in release-8,
  with the same 7 exceptions. Which two endpoints were added was not looked at.
* The ECO's new nets are now estimated, but in this run its repair made the same four
  insertions as release-10's without the estimate, so the run does not show what the
  estimate changes.
