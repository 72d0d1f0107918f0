release-13: release 1.4's second run, stopped by the ECO
========================================================

release-13 was ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean clone of
df182fb (size-6a's flow with hold repair's delay cell, runs/hold-1.rst), from 06:27.
Scratch trials of four threads ran beside it until its routing stage. make stopped at
07:36 with an error in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (seven threads)
     - Cells (macros included, taps and fill not)
     - Figures
   * - placement, scan
     - 474 s, 100 s
     - 35,724 after placement
     - setup +0.05 ns, as size-6a's placement
   * - tree
     - 963 s
     - 37,800
     - 388 pads, 494 gate clones, leaves 3.551 to 3.810 ns (target 3.657); 70
       endpoints under the hold margin took 71 dlygate4sd3_1 (size-6a: 179
       clkbuf_2); setup -0.02 ns, hold +0.04 ns after repair
   * - route
     - 2,493 s
     - 40,120 (965 diodes)
     - detailed routing clean in 14 iterations (39,988, 26,607, 24,516, 4,507,
       1,241, 458, 141, 99, 67, 45, 17, 4, 4, 0); 15 more delay cells in the
       routing repair; extracted: setup -0.243 ns, hold +0.283 ns at ss and
       +0.030 ns at ff, 4 slew or capacitance misses
   * - ECO
     - stopped
     -
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the
       pin position`` in the first move of its setup repair

Why the ECO stopped
-------------------

The routing stage's extraction left 163 endpoints under zero at ss, -0.256 ns at worst.
An STA session on route.odb with the routing stage's parasitics found the start of
every one of them at ``test_mode``: the port, its buffer, three 800 um repeaters, the
reset-bypass multiplexer and 2 mm of wire into the cfg registers of ``u_regs``. The
flow times these paths because it leaves the test controls free, so that hold repair
sees the shift paths; sign-off's functional mode holds ``test_mode`` and ``scan_en``
low, and its shift mode runs at 25 MHz. size-6a's routing extraction had read +0.033
ns. The only flow change between the two runs is hold repair's delay cell, and none of
the 163 paths passes through one: the cells it displaced at the tree stage changed the
legalized placement and the routes that followed.

The ECO's setup repair took them on, and the incremental global router stopped on its
first move. The flow now repairs setup on the routed database with the test controls
held low, as sign-off's functional mode times it (8b82b24), and keeps them free for
hold repair. release-14 is the clean run of that commit.

eco-7: the fixed ECO on release-13's routed database
----------------------------------------------------

eco-7 copied release-13's build folder and ran the ECO and touch-up stages of 8b82b24
on it in a scratch checkout, at four threads (detailed routing at its fixed eight),
while release-14 ran its first stages. Since the stages before the ECO are unchanged,
release-14's routed database is release-13's, and eco-7 is the ECO that release-14 will
run.

* ECO: functional setup +0.164 ns at ss before repair, so setup repair made no move;
  hold repair inserted one delay cell; 4 new or resized cells and 11 nets routed again
  (detailed routing 1,935 s); antenna rounds found 129, 9 and 0 nets. After it: setup
  -0.258 ns with the test controls free, hold +0.283 ns at ss and +0.036 ns at ff, and
  no slew or capacitance miss.
* Touch-up, round 1: the kept-cell check passed with the delay cells in place (0
  replaced), functional setup +0.130 ns, no net split or routed again, and no slew or
  capacitance miss on its extraction, so no second round.

eco-7's databases are scratch and were not signed off.
