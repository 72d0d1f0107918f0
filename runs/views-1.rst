views-1: hand-off views of route-5
==================================

``make views THREADS=4`` on a copy of route-5's finished block (final database, DEF,
GDS and the finishing stage's ss and ff SPEF). Six OpenROAD sessions took 2.3 minutes
in all, the tt extraction included, and ``make check-views`` passed all 38 of its
checks.

Two things about the tools came up. The timing model writer counts a port's driving
cell into every arc from it. With the functional SDC as it stands, every clock tree
and clock-to-output arc at ss grew by 64 to 66 ps and the setup and hold of the most
heavily loaded inputs moved by up to 0.53 ns, so the models are written from that SDC
without ``set_driving_cell``. The writer also lists VDD and VSS as plain inputs and
leaves the cell's area line without its semicolon, and flow/views.tcl rewrites both.

The abstract was written both ways. Blocked shape by shape it came to 32 MB with
719,867 rectangles, and with each layer blocked in full to 53 kB, which is the one
kept.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ss
     - tt
     - ff
   * - ``clk_core`` tree, first to last register
     - 2.407 to 3.783
     - 1.327 to 2.185
     - 0.880 to 1.445
   * - ``clk_cfg`` tree, first to last register
     - 3.102 to 3.377
     - 1.719 to 1.869
     - 1.133 to 1.232
   * - ``clk_core`` / ``clk_cfg`` mean arrival
     - 3.012 / 3.218
     - 1.686 / 1.783
     - 1.115 / 1.177
   * - clock-to-output at 10 fF
     - 4.145 to 7.573
     - 2.268 to 4.058
     - 1.497 to 2.652
   * - setup
     - -2.390 to -0.152
     - -1.391 to -0.187
     - -0.940 to -0.161
   * - hold
     - 0.507 to 2.532
     - 0.319 to 1.435
     - 0.249 to 1.001

The check's own lines for the models::

    ok   lib: clock tree paths and clock-to-output grow from ff to tt to ss
    ok   lib ss: OpenSTA links it under a wrapper and times 215 setup and 213 hold endpoints
    ok   spef ss: design bicm, 44177 nets

The check failed three times on the way, each time rightly. With ``scan_in`` listed as
untimed it found the models timing it, since the scan flops' data checks stand in
functional mode too. With the ss and ff models swapped it failed five checks (library
name and voltage at both, and the corner order on 212 arcs). The session's own guard
stopped on an SDC whose ``set_driving_cell`` followed another command on one line
(``1 inputs still have a driving cell, for example clk_core``).

The pause revision was not run, since it has no build yet. No chip-level router has
read the abstract, and no Liberty reader but OpenSTA and Yosys (which read all three
models under the same wrapper) has read the models. The nine open clock trunk nets
of route-5 give partial parasitics in every SPEF, so the clock figures above leave
out that wire.
