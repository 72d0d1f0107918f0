place-3: placement with split tie cells and a second repair
===========================================================

Same RTL as place-2 (commit 3f77439), ``make report ci-flow`` at eight threads. The
floorplan stage now runs ``repair_tie_fanout`` for both conb_1 outputs (70 tie cells in
place of one), and the placement stage repairs again after the first legalization and
legalizes once more. Synthesis gave 31,507 cells (353,379 um2 without macros), and the
outline came out as before::

    outline: cells 418048 um2, macros 2845385 um2, core 2415.46 x 3138.88 um
    [INFO TAP-0005] Inserted 60745 tapcells.
    place: 473.56 s elapsed, 895360 kB peak

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - placement time, 8 threads
     - 441 s
     - 474 s
   * - worst setup slack, ss
     - +1.19 ns
     - +0.64 ns
   * - worst hold slack, ss / ff
     - +0.134 / -0.006 ns
     - +0.135 / -0.006 ns
   * - slew and capacitance violations
     - 71
     - 0
   * - utilization (cells, taps, macros over the core)
     - 44.5%
     - 44.5%

The worst setup path is the half-cycle read leg from ``u_bank3`` (``dout0[1]``,
launched after the falling edge) to ``u_cil.u_drain.channel[1]_reg``. The worst hold
path runs from ``s_axil_awaddr[8]`` to ``u_regs.write_word[6]_reg`` at the fast
corner, with ideal clocks. Hold repair belongs to the clock-tree stage. The setup
slack on the same read leg is 0.55 ns less than in place-2. Which
change moved those cells was not traced, and the slack is still positive, against the -0.61 ns
allowed before routing.

``ci-flow`` passed in both modes, with the 8,336 unstitched scan inputs counted
apart, and ``check_floorplan`` was clean on the placed database. On a copy with
``u_par_e`` turned to R0 it failed as it should::

    FAIL u_par_e: orientation R0 (target MX)
    check_floorplan: 1 failures

The early sign-off (``signoff run signoff/bicm.toml --early build/bicm/place.odb``)
gave SIGNOFF PARTIAL with lock, exceptions, constrained, sdc and placement passed,
in 64 s. Not checked: clock tree, routing, congestion, IR drop.
