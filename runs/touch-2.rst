touch-1, touch-2 and signoff-9: the touch-up stage on release-2's ECO database
==============================================================================

Trials by hand on 2026-12-26 at eight threads, each on a copy of release-2's ECO database
(eco.odb with its extracted SPEF at ss and ff), with the script that became
flow/touch.tcl (commit 44d9c17). Neither is part of a release run; the release run that
followed (release-3) builds the same stage from the RTL.

Cause
-----

Release-2 ended with 38 pins over the 0.75 ns slew limit at ss. Two were over before
its ECO; the rest came from the ECO's reroute of every signal wire. The nets over the
limit that repair_design left were of two kinds:

- long nets whose routed wire detours: net21249 spans 609 um between its pins and
  extracted at 0.368 pF of wire, about 1.9 mm at 0.19 fF/um; net21766 spans 672 um with
  0.285 pF. Their drivers were already buf_8 to buf_16. repair_design judges a split by
  the Steiner estimate of the pins' span, which has no detour in it, so it left them;
- one short net (30 um) driven by an a222oi_1, which has no larger size in the library,
  with 0.43 to 0.53 ns at three of its six inputs: its output rose in 0.755 ns into
  10 fF.

One clock gate clone (u_sched.g_pipe[23].u_pipe.u_frame_gate.u_gate_clone_6) that the
tree's balance sized down to sdlclkp_2 gave its registers 0.304 ns at ss and 4 register
clock pins over the 150 ps limit at tt.

What the stage does
-------------------

Reads the ECO's SPEF, sets that gate clone (and any other sdlclkp_1 or sdlclkp_2 whose
registers see over 0.25 ns at ss) to sdlclkp_4, runs repair_design, then for each net
still over the limit: on a net whose far loads are 200 um or more from the driver, one
buf_8 halfway from the driver to the far loads (those beyond half of the farthest
load's distance); on a short net, a buf_2 beside the driver on each of its inputs over
0.3 ns (at least on the slowest). Setup and hold repair follow (hold margin 0.03 ns),
new and resized cells are legalized with the others locked, and only the nets on
changed cells are routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow read after (slew or capacitance violations at ss; setup; hold ss; hold ff)
   * - release-2's ECO (before)
     -
     - 38; +0.157 ns; +0.240 ns; +0.006 ns
   * - touch-1
     - gate to sdlclkp_4, repair_design (5 resized; 19 left), 7 nets split, the short
       net too (a buf_8 beside its load)
     - 2 (the short net, made worse: 0.80 ns); 79 nets rerouted
   * - touch-2
     - as touch-1, but the short net gets buffers on its driver's three inputs over
       0.3 ns (0.533, 0.442, 0.428 ns) instead; 25 hold buffers
     - 0; +0.158 ns; +0.262 ns; +0.031 ns; 83 nets rerouted, 0 routing markers, one
       round of antenna repair not needed; the stage took about 5 minutes

signoff-9
---------

touch-2's database, finished by flow/finish.tcl (fill and extraction), read by
``signoff run signoff/bicm.toml --only slack,clocks,electrical -j 4`` in a scratch clone
of 44d9c17 with release-2's synthesized netlist: slack passes (setup +0.158 ns at ss,
hold +0.065 ns at ff, +0.132 ns at tt, +0.353 ns at ss); clocks pass every item, with
clock-pin slew at tt 133.7 ps (0 of 8,505 pins over 150 ps) and port skew 0.327 ns
core and 0.256 ns cfg at ss; electrical passes every item. Both commands failed only
on their pending slew rows: "nothing fails under the pending row ... remove the row".
The rows went (commit 53787e6) before release-3 started. The other checks were not
run on this database.

refac-1
-------

The ECO and the touch-up stage share their procedures (snapshot, legalisation with the
unchanged cells locked, unrouting of changed nets, antenna rounds, timing and
violation summaries) from flow/common.tcl since the commit after release-3's. To show
that the move changes no result, refac-1 ran the moved scripts by hand at eight
threads: flow/eco.tcl on release-2's routed database, then flow/touch.tcl on its
output. Its eco.odb is byte for byte release-2's eco.odb, its touch.odb byte for byte
touch-2's, and the SPEF of both stages at ss and ff equal theirs but for the date line
(cmp and diff).
