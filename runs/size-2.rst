size-2: the slew limit and the placement's repair buffers
=========================================================

Release-5 has 47,362 placed cells against the plan's 36,000. size-1 traced most of the
excess to buffers that the timing-driven global placement keeps from its repair_design
rounds, 97% of them placed while the placement was still at 63% and 19% overflow. Those
rounds repair slew and capacitance against the SDC, which held every pin to 0.75 ns.
The slow corner's Liberty allows 1.44 to 1.5 ns on most pins of the sky130hd cells, and
release-5's first round reported::

   [INFO RSZ-0034] Found 4063 slew violations.
   [INFO RSZ-0036] Found 565 capacitance violations.
   [INFO RSZ-0038] Inserted 6183 buffers in 4108 nets.

The change (0a09ad8) holds data pins to 1.5 ns and keeps 0.75 ns on the clock network
(``set_max_transition -clock_path``), so the tree and the own clock check see the same
limit as before. The SRAMs' view has its own 0.04 ns limit on address and mask pins,
which no cell meets, and tables that end at 0.04 ns; the flow's copy of the view holds
their inputs to 0.75 ns instead.

Placement trial
---------------

The placement stage ran on release-5's floorplan database with the new SDC, at six
threads, in a build folder of its own. The placement stage of release-7 below gave the
same counts and slack.

.. list-table::
   :header-rows: 1

   * - Placement
     - release-5 (0.75 ns)
     - size-2 (1.5 ns data, 0.75 ns clock)
   * - First round: slew, capacitance violations; buffers
     - 4,063, 565; 6,183
     - 1,188, 569; 3,623
   * - Second round
     - 1,855, 347; 3,280
     - 585, 414; 2,384
   * - place* buffers after the rounds
     - 8,485
     - 4,226
   * - Timing-driven delta area
     - +11.82%
     - +3.22%
   * - Repair after placement: buffers
     - 2,132 in 649 nets
     - 2,454 in 393 nets
   * - Cells after legalization
     - 41,274
     - 37,332
   * - Setup at ss on the placement estimate
     - +0.14 ns
     - -0.38 ns

The worst path at placement runs from the scheduler's ``candidate_pipe`` register
through an or4_1 (1.86 ns) to the ``left`` registers of 16 pipes. The placement stage
runs no timing repair; the tree stage does.

release-7: the first full run
-----------------------------

release-7 was ``make signoff SIGNOFF_ARGS=--record THREADS=7`` from a clean checkout of
0a09ad8. Detailed routing keeps its own fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-5 cells
     - release-7 cells
     - release-7 timing
   * - placement
     - 41,274
     - 37,332
     - -0.38 ns (estimate)
   * - scan
     - 41,428
     - 37,396
     -
   * - tree
     - 44,958
     - 40,739
     - -0.29 ns after repair (release-5: -0.14 ns), 1,646 pads
   * - route
     - 47,098 (1,350 diodes)
     - 42,905 (1,767 diodes)
     - extracted: setup +0.231 ns, hold ff +0.008 ns, 26 slew or capacitance
       violations (release-5: +0.018 ns, -0.001 ns, 72)

The tree's repair left 168 endpoints at up to 0.288 ns (``RSZ-0062``), and the routing
stage's two rounds closed them. Longer unbuffered nets took 417 more antenna diodes.
Among the 26 violations after routing were three SRAM data inputs at up to 1.64 ns
(``u_cil.u_bank5.u_macro/din0[12]``). The flow's view copy then held only address and
mask pins, and the data inputs fell under the SDC's 1.5 ns; 0df58e9 holds every SRAM
input to 0.75 ns.

The ECO stopped in detailed routing::

   [ERROR DRT-1231] Pin u_sched.g_pipe\[1\].u_pipe.left\[9\]_reg/RESET_B does not have access point

The pin is on a reset net (``net13154``) that the ECO had not changed. The router keeps
the wires of unchanged nets, routes one again where a violation reaches it, and then
needs access points that it computed only for the 4,143 pins of the nets it was asked to
route. b272600 caught the stop, routed the net again and called detailed_route a second
time in the same session. That try started with the first one's 198 violations and
reached 27,574 by 80% of its first iteration, so the run was stopped.

In a session of its own on the ECO's database, detailed_route stopped on the same pin
after the same 198 violations. With ``net13154`` unrouted and globally routed again, it
finished with 0 violations. 0df58e9 therefore tries each detailed route after an edit
in a session of its own on a copy of the database, routes any net named by DRT-1231
again, and routes in the stage's own session once a try completes. The ECO, the
touch-up and the pause ECO all use it; the antenna rounds in the common script do not.

Not checked
-----------

* The placement trial and release-7 ran different thread counts (six and seven) from
  the flow's eight; detailed routing runs at its fixed count in both.
* Nothing after the routing stage of release-7 ran, so its sign-off figures do not
  exist. release-8 is the full run of this change.
