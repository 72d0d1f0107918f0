signoff-4: route-6, stopped in drc
==================================

signoff-4 ran ``make signoff`` on route-6 (flow of 7bb2769) and was stopped while drc
ran, once its grid item had shown a fault of the layout::

    FAIL  grid         6 of 7 items passed
          fail pins: 240 supply pins are on no net of their kind (global_connect ties
          cells that were added late): port_buffer_e_pause/VGND, port_buffer_e_pause/VNB,
          port_buffer_e_pause/VPB, port_buffer_e_pause/VPWR, spare_writer_11/VGND and 235 more

The 240 pins are those of the 60 dont_touch cells, the spare gates, their ties and the
pause input's buffer: global_connect skips a dont_touch cell. The finishing stage now
lifts the flag while it connects the supplies (2dd8166), which changed nothing else in
the database, and signoff-5 ran on the result.

Before it stopped, signoff-4 had passed lock, design, size, structure, equiv, bench,
coverage, crossings, placement, gatesim, antenna, power, macros, corners, mutants,
exceptions, constrained and sdc, and shown every row of route-5's pending list on
routing opens, min-area markers, LVS opens, partial parasitics, setup, hold, port
skew and port buffers to fail no more. The own checks on the final netlist passed
except the clock check at ss; check-ports had first failed on the assign statements
that the port buffers' nets left in the netlist, which the finishing stage now
avoids by naming each port's net after its port (7bb2769).

CI's check of the placed database (ci-flow, in a fresh clone of bb21f34) then found
the same 240 pins open after placement, whose global_connect skips the dont_touch
cells too. Placement now lifts the flag the same way (a0ef95f). route-6 was
placed before that change; its final database has the pins joined by the finishing
stage, which signoff-5's grid item confirms.
