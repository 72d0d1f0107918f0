est-1: the ECO's estimate before the extracted parasitics
=========================================================

est-1 loaded release-9's routing database (route.odb with its route_slow and
route_fast SPEF) in a scratch session at four threads, with flow/common.tcl's
extraction resistance, and compared the order of estimate and SPEF that 7b848a8 puts
into the ECO and the touch-up.

* ``estimate_parasitics -placement`` alone read setup -0.286 ns, hold ss +0.170 ns
  and hold ff -0.018 ns.
* The same estimate followed by ``read_spef`` of both corners read setup -0.287 ns,
  hold ss +0.300 ns and hold ff +0.045 ns: release-9's ECO log had read the same
  three figures from the SPEF alone, so the SPEF replaces the estimate on every net
  that it holds.
* ``repair_design`` then found the same 8 slew and 1 capacitance violations and made
  the same changes as release-9's ECO (3 resized, 2 buffers in 9 nets), with no
  EST-0027 warning. Its two new nets carried 0.23 and 0.22 pF of estimated wire;
  release-9's ECO had timed them with none.

Not done here: no route or sign-off of the result. release-11 carried the change
through a release run (runs/release-11.rst), where the ECO made the same four
insertions as release-10's without it.
