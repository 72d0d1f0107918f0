cts-2: where route-5's clock skew came from, and the trunk without its wide rule
==============================================================================

The project's clock check read 1.38 ns of core skew and 3.85 ns of insertion at ss on
route-5. A trace of every clock pin of route-5 at ss, on the check's own extraction,
split the arrivals by the trunk tap that feeds them (flops 2.52 to 3.85 ns, SRAM pins
2.47 to 3.60 ns; cfg 2.84 to 3.44 ns):

* Stages: 7 to 14 cells from the pin (root, hub, up to 9 clkbuf_2 delay cells, tap, three
  or four levels of the tree builder, clock gate). 1,689 flops sat 12 stages deep and
  1,386 only 8.
* Delay cells: the balance step had put up to 9 clkbuf_2 in front of a tap to match the
  latest tap on placement parasitics, 485 in all.
* Gate clones: 655 clock gates on core and 436 on cfg, most with one or two flops,
  since the gates were cloned down to 6 flops within 60 um.
* Wire: every tap on the north hub line arrived 0.57 to 0.76 ns earlier than the
  placement estimate and every tap on the east and west lines 0.12 to 0.47 ns later.
  The north hub net is among the nine that the router left open (in four pieces), so its
  extraction is partial. The skew figure of route-5 is thus partly an artefact of the
  open trunk nets.

cts-2 took route-5's flow (flow of 8041817) and only removed the wide rule from every
trunk net, on route-5's scan database, and routed it on eight threads: 0 markers after
17 iterations (60 minutes, with other jobs on the machine). The same clock check on its
routed database, extracted at ss:

.. list-table::
   :header-rows: 1

   * - At ss
     - cts stage, placement parasitics
     - cts-2 routed, extracted
   * - core insertion
     - 3.36 ns
     - 3.99 ns
   * - core skew
     - 0.59 ns
     - 0.99 ns
   * - cfg insertion, skew
     - 3.31 ns, 0.57 ns
     - 3.59 ns, 0.69 ns
   * - both clocks
     - 0.62 ns
     - 1.10 ns
   * - clock pins over the slew limit
     - 0
     - 26

Without the rule the trunk is connected, but the trunk tree itself misses both limits
once extracted. The largest single error is the hub of the clock gates: one net of 26
loads across the gates' region, which extraction gives 0.84 ns of wire delay and 1.79 ns
of slew at its far end (placement estimate 0.84 ns of slew), so every gated flop comes
0.7 ns later than estimated. The balance by delay cells cannot hold against errors of
that size, and the stage counts differ by up to seven.

The tree was rebuilt instead (cts-3): every sink at the same depth, no long net with
many loads, and balance by sizing rather than delay cells.
