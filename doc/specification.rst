Specification of bicm
=====================

bicm is the DVB-T2 BICM encoder of a four-multiplex exciter. It takes one
baseband frame at a time from mode adaptation, encodes it into one 16,200-bit FEC
block (BCH, then LDPC), interleaves its bits, splits them into cell words, permutes
the cells into one of six banks and sends each full bank to the frame builder,
whose DRAM does the deep time interleaving. A scheduler shared by all pipes
decides which pipe is served next. The block is one flat level in sky130hd with
ten 512x32 SRAMs, clocked at 82.29 MHz, nine times the 64/7 MHz sample rate of an
8 MHz channel.

What is seen at the ports and registers is specified in the interface document
(Interface of bicm). This document is the plan behind it: function, pipeline,
memories, clocks, test, power and floorplan, with the main sizes derived. The
standard cited throughout is ETSI EN 302 755, Digital Video Broadcasting (DVB);
Frame structure channel coding and modulation for a second generation digital
terrestrial television broadcasting system (DVB-T2), V1.4.1.

Function
--------

Codes and modulations
~~~~~~~~~~~~~~~~~~~~~

Only short FEC frames (Nldpc = 16,200) are encoded, at six code rates and four
constellations.

.. list-table::
   :header-rows: 1

   * - Rate code
     - Rate
     - Kbch
     - Kldpc
     - Q
     - Table entries
   * - 0
     - 1/3
     - 5232
     - 5400
     - 30
     - 90
   * - 1
     - 2/5
     - 6312
     - 6480
     - 27
     - 108
   * - 2
     - 1/2
     - 7032
     - 7200
     - 25
     - 85
   * - 3
     - 3/5
     - 9552
     - 9720
     - 18
     - 126
   * - 4
     - 2/3
     - 10632
     - 10800
     - 15
     - 120
   * - 5
     - 3/4
     - 11712
     - 11880
     - 12
     - 108

Table entries are the parity addresses of the rate's address table (section
6.1.2, annex B), one per 360-bit group and parity accumulation. The constellation
codes are 0 to 3 for QPSK, 16-QAM, 64-QAM and 256-QAM, with eta of 2, 4, 6 and 8
bits per cell and Ncells of 8100, 4050, 2700 and 2025.

Data path
~~~~~~~~~

Each FEC block goes through the units below in order. Every unit carries the
frame's descriptor (pipe, rate, constellation, block index r).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - scheduler
     - ``bicm_sched``
     - pipe state, strobes, earliest-deadline choice, requests, bank reservations
   * - registers
     - ``bicm_regs``
     - AXI4-Lite slave and pipe contexts, on ``clk_cfg``
   * - counters
     - ``bicm_stats``
     - event counters and status, read by ``bicm_regs`` as levels
   * - ingress
     - ``bicm_ingress``
     - accepts the requested frame, checks TDEST and length, pads or cuts
   * - BCH
     - ``bicm_bch``
     - t = 12 short-frame BCH code, 32 bits per cycle (section 6.1.1)
   * - LDPC
     - ``bicm_ldpc``
     - parity accumulation in two SRAMs, staircase, parity interleaving (sections
       6.1.2 and 6.1.3)
   * - bit interleaver
     - ``bicm_bil``
     - two frame buffers, column-twist reader, demultiplexer (sections 6.1.3 and
       6.2.1)
   * - cell interleaver
     - ``bicm_cil``
     - L\ :sub:`r`\ (q) address generator, read-modify-write into six banks, bank
       ring, drain to the east port (section 6.5)
   * - wrappers
     - ``bicm_sram``, ``bicm_rst_sync``, ``bicm_clock_gate``
     - the SRAM macro, the reset synchronizers and the kit's clock gate

A frame buffer holds one codeword in words 0 to 506, codeword bit n at bit n mod 32
of word n div 32: the Kbch information bits, the 168 BCH parity bits, then the LDPC
parity bits already in parity-interleaved order. The two buffers are used in
turn. The fill side (ingress, BCH, LDPC) works on one frame from its request to
the last parity word; the drain side (column-twist reader, demultiplexer, cell
writer) empties the other buffer at the same time.

Scheduler
~~~~~~~~~

Each pipe has a context written over AXI4-Lite (enable, multiplex, rate,
constellation, blocks per frame, deadline offset) and a state in the core (copied
rate, constellation and blocks per frame, blocks left, absolute deadline). A
multiplex strobe copies the context into the state of every enabled pipe of that
multiplex, so a context rewritten over AXI4-Lite takes effect at the pipe's next
interleaving frame and never inside one. The descriptor of a request is taken from
the state in the cycle the request rises.

Among the eligible pipes, the one with the smallest deadline minus now (a signed
16-bit difference, so that the order survives the wrap of ``now``) is chosen, ties
going to the lowest pipe. The comparison runs as a pipelined tree over all pipes.
A request is raised only when the LDPC is idle, no frame is being filled, the next
frame buffer is free and fewer than six banks are reserved, so the choice is made
as late as possible and a pipe whose deadline arrives during steady traffic is
served next. A bank is reserved when a request rises and released when the bank
has drained, and banks are used in ring order, so the reserved bank is always free
by the time its block reaches the cell writer.

Ingress and BCH
~~~~~~~~~~~~~~~

The ingress turns the port's byte order into the internal bit order and feeds the
BCH encoder one 32-bit word per cycle. Kbch mod 32 is 0, 8, 16 or 24 bits, so the
encoder works on the frame preceded by enough zero bits to fill the first word;
leading zeros leave the remainder unchanged. The codeword is written into the fill
buffer as it is formed, and the LDPC starts on a group as soon as its words are
there.

LDPC
~~~~

Parity bit i = j + Q k is held in row j (0 to Q - 1) at position k (0 to 359). An
address-table entry x adds the group's 360 information bits into row x mod Q,
rotated by x div Q. A row is 16 words of 24 bits: even words in ``u_par_e``, odd
words and word 15 in ``u_par_o``, row j at addresses 8j to 8j + 7 (240 of 512
words at Q = 30). Word 15 takes the bits of a window that wraps past position
359, and the readout adds it into word 0. Each cycle one 24-bit window of the
group is added into two adjacent words, always one in each macro, so an entry takes
15 cycles.

The read-modify-write is a one-cycle loop. A word is read with its address in a
register in cycle t; the macro's data passes the bypass and the XOR without a
register and is captured at the end of t + 1 in the write register, which writes
the macro in t + 2. A read of the same word in t + 1 or t + 2 would see stale data,
so it takes the newer of the two entries still in flight, newest first. The
address compares are registered a cycle ahead, and the window is shifted into
place a cycle ahead, so the loop's path is the macro's read data, one mux and one
XOR. Since the macros launch read data after the falling edge, this path has about
half a cycle and is placed in the channel between the two macros' read-data edges.

After the last group, two passes over the rows give the staircase. Pass 1 forms
the XOR of all rows and its running prefix over positions. Pass 2 reads the rows
in order, keeps the XOR of the rows read so far and writes it, combined with the
prefix, row by row into the frame buffer, which is already the parity-interleaved
order. Pass 2 writes zeros back, so the rows are clear for the next frame. After
each release of ``rst_core_n`` all 240 words of both macros are written with zeros
before the first request, since the macros power up random and a reset can leave
partial sums.

Bit interleaver and demultiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

QPSK has no column twist, and the standard applies parity interleaving to it only
at rates 1/3 and 2/5. The LDPC always writes its parity interleaved, so at 1/2 to
3/4 the QPSK reader takes the parity bits back in natural order, one bit from each
read port per cycle. 16-QAM and 256-QAM use 8 columns of 2,025 rows, 64-QAM 12 columns of 1,350 rows, each column with the twist of section
6.1.3. The reader keeps a bit buffer per column, refilled a word at a time from
the buffer's two read ports, and produces one row per cycle. The row is split into
one 256-QAM cell or two 16-QAM or 64-QAM cells by the demultiplexer's permutation
for that constellation and rate (section 6.2.1).

Cell interleaver and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell q goes to position L\ :sub:`r`\ (q) = (L\ :sub:`0`\ (q) + P(r)) mod Ncells of its
bank, r being the block index within the interleaving frame, so P restarts at
P(0) for block 0. L\ :sub:`0` is the standard's pseudo-random sequence with its
toggle bit. The toggle bit alternates, so of two consecutive values at most one is
out of range, and the generator evaluates two candidates per cycle to yield one
valid address every cycle. P(r) is kept per pipe and stepped once per block.
Since r restarts only at the pipe's strobe, each interleaving frame must be exactly
one TI-block of the standard's section 6.5 (see Interface of bicm, Frame-start
strobes).

A bank holds one block as a packed bit stream at eta bits per cell. The cell
writer reads the target word, registers it in the bank's channel, merges the cell
in the next cycle and writes it back from the write register with byte masks, so
three words are in flight and the bypass is three deep, newest first. 256-QAM
writes whole bytes without the read. At 64-QAM two cells in every 16 straddle a
word boundary and need a second write, so that bank takes 16 cells in 18 cycles.
No layout of 2,700 six-bit cells in 512 words avoids straddles (at most five cells
a word gives 2,560), so one cell per cycle into the banks cannot be met at 64-QAM.

It is not met at the other constellations either. The bit interleaver starts
draining a frame buffer (``drain_start`` in ``bicm_bil``) only in the cycle after
the cell writer has taken the previous block's last cell (``drain_done``). The new
block's first cell reaches the writer 7 cycles later at QPSK, 20 at 16-QAM and
256-QAM and 26 at 64-QAM, while the first frame-buffer reads return and the column
queues fill, and the writer takes no cell in those cycles. In the runs below the
next frame buffer has by then been full for at least 230 cycles, so nothing else
sets the period. The rate at the ports is measured with the block bank-rate bench
(``make test-bank-rate``, commit 1e12305): one pipe, one strobe and an interleaving
frame of seven blocks, every request answered in the cycle it rises, every baseband
frame sent without gaps from the first cycle that ``w_bb_tready`` allows,
``e_cell_tready`` high and ``e_pause`` low. The period is the longest interval
between the last beats of consecutive blocks after the third.

.. list-table::
   :header-rows: 1

   * - Constellation (rate)
     - Cells
     - Period (cycles)
     - Cells per cycle
   * - QPSK (2/3)
     - 8,100
     - 8,107
     - 0.9991
   * - 16-QAM (1/3)
     - 4,050
     - 4,070
     - 0.9951
   * - 64-QAM (1/2)
     - 2,700
     - 3,062
     - 0.8818
   * - 256-QAM (1/2)
     - 2,025
     - 2,045
     - 0.9902

The periods are the same at every rate and with ``NUM_PIPES`` of 16, except at
256-QAM at rates 2/5, 3/5 and 2/3. There the LDPC fills the next frame buffer only
after the writer has finished, so the LDPC sets the period (2,199, 2,296 and 2,148
cycles, or 0.9209, 0.8820 and 0.9427 cells per cycle).

Full banks drain in the order they filled, 507 words each, through a four-entry
skid buffer into the east port's output register, with every bit past 16,200
forced to zero. The valid rises only when a whole bank is full. Each bank's read
data is registered at its own pins, and the six-way select and the forcing to zero
act on those registers in the next cycle, in front of the buffer and the output
register, so nothing but wire sits in the half-cycle read leg. Reads are issued
from registered state only, since ``e_cell_tready`` may reach nothing but the
output register, so five words are in flight between the issue decision and the
port, and the buffer and the output register together must hold all five when
the port stalls. A two-entry buffer, as first planned, would drop the valid in
mid-burst.

Cycle budget
~~~~~~~~~~~~

Per FEC block, worst case, in ``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - ingress and BCH, ceil(Kbch/32)
     - at most 366, overlapped with the LDPC
   * - LDPC accumulation, 15 per table entry
     - 1,275 (1/2) to 1,890 (3/5)
   * - staircase, 8Q + (16,200 - Kldpc)/32, plus about 17 cycles of prefix step and
       pipeline
     - 248 (3/4) to 595 (1/3)
   * - LDPC total, from the first BCH word to the last parity word (measured in the
       unit's own test)
     - 1,808 (1/2) to 2,289 (3/5)
   * - cell write
     - 2,025 (256-QAM), 3,034 to 3,036 (64-QAM), 4,050 (16-QAM), 8,100 (QPSK)
   * - bit interleaver's drain start, from the last cell of a block to the first of
       the next
     - 7 (QPSK), 20 (16-QAM and 256-QAM), 26 (64-QAM)
   * - drain
     - 507

The frame buffers decouple the LDPC, which fills one, from the cell writer, which
empties the other, so a block takes the longer of the two: 3,062 cycles at 64-QAM,
set by the cell write and the drain start, and at most about 2,300 at 256-QAM, set
by the LDPC and the request's lead at rate 3/5, against the specification's 4,000 at
64-QAM and 256-QAM. The lead includes mode adaptation's
answer to a request, which is assumed to start the frame within 500 cycles. The
bench's workload measures the figure (``FIGURE fec_frame_cycles``): the longest
interval between the ends of consecutive blocks on the east port in steady state,
over all six rates at 64-QAM and 256-QAM, with the input always ready and the
output never stalled.

Size
----

The pipe contexts set the size: each pipe costs about 350 cells in the scheduler and
the registers. Synthesis of the full design at ``NUM_PIPES`` = 32 (run place-3)
gives 31,507 cells, 8,336 of them flip-flops, and 353,379 um2 without the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``u_ldpc``
     - 8,409
     - 1,896
   * - ``u_sched``
     - 8,209
     - 1,978
   * - ``u_bil``
     - 4,725
     - 1,286
   * - ``u_cil``
     - 3,653
     - 1,431
   * - ``u_regs``
     - 3,144
     - 1,179
   * - ``u_bch``
     - 2,461
     - 330
   * - ``u_stats``
     - 581
     - 103
   * - ``u_ingress``
     - 302
     - 125

Placement adds buffers and brings the count to 34,668 placed cells before the clock
tree and hold repair (place-3). The plan of about 36,000 placed cells rested on that
count, and one more pipe would add only about 1%, so ``NUM_PIPES`` stays at the planned
32.

The planned size is corrected to about 40,400 placed cells. The plan counted the
placement's buffers but not what the tree, the routing repair and the antenna rules add
on this outline, where ten macros spread the logic over 7.6 mm2 of core. Three attempts
at the causes, each judged against the flow before it (runs/size-6.rst,
runs/size-7.rst), took the count from release 1.3's 42,347 to release-14's 40,379 and
found no way to 37,800: the floorplan by data flow, the clock pads and the 800 um cut (size-6a), keeping
only the settled placement's buffers (size-7a, 303 more cells) and cutting only the nets
over the antenna ratio (size-7b, 315 fewer at global route). Area recovery in synthesis
lowers no count. The account of antenna-1 (``make cell-account`` on the build of
e690f3a's flow, whose antenna checks count no gate area on diode_2's pin) gives what the
function and the layout need; the diodes are 509 more than release-16's 1,240, which
counted each diode's diffusion as gate area too:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Added by
   * - Logic, inverters, clock gates, ties
     - 21,631
     - synthesis
   * - Flip-flops and the lockup latch
     - 8,662
     - synthesis, scan
   * - Buffers
     - 5,767
     - placement (4,339, most of them the timing-driven placement's rebuffering),
       scan and tree (78), routing repair (1,314, most of them cuts of nets over 800
       um); synthesis keeps 36
   * - SRAM output, port and spare cells
     - 560, 203, 67
     - placement
   * - Clock tree buffers, pads, gate clones
     - 1,038, 443, 508
     - tree
   * - Hold delay cells and buffers
     - 68
     - tree (59), routing (9)
   * - Antenna diodes
     - 1,749
     - routing (1,220), ECO (529)
   * - Total
     - 40,696
     -

Memories
--------

All ten are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um), through
``bicm_sram``.

.. list-table::
   :header-rows: 1

   * - Instances
     - Unit
     - Contents
     - Port 0
     - Port 1
   * - ``u_par_e``, ``u_par_o``
     - LDPC
     - parity rows, even and odd words
     - write
     - read
   * - ``u_fb0``, ``u_fb1``
     - bit interleaver
     - one codeword in 507 words
     - write (fill), read (drain)
     - group read-back (fill), read (drain)
   * - ``u_bank0`` to ``u_bank5``
     - cell interleaver
     - one block of packed cells
     - write (fill), read (drain)
     - read for read-modify-write

Every SRAM input comes from a register. The macros sample on the rising edge and
launch read data after the falling edge (27.6 fF maximum load), so a read leg has
about 5.2 ns at the slow corner after clock-to-output and uncertainty, and a buffer
at each data pin. The placement stage puts that buffer (a buf_4) outside the keep-out
facing its pin before global placement. Without it, repair spaced the repeaters of the
whole net by the SRAM's 27.6 fF, one every 95 um (runs/size-3.rst). Every read leg
ends in one register per macro and port with no select in front of it, except the
parity read-XOR-write loop, which keeps its bypass, XOR and write-data select in the
half cycle. They have a typical Liberty
view only, so every timing figure that passes through them is an estimate, with 10%
derate. In test mode every chip select is held inactive.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``core``
     - ``clk_core``
     - 12.152 ns
     - everything but the registers
   * - ``cfg``
     - ``clk_cfg``
     - 24.304 ns
     - AXI4-Lite slave and contexts

``clk_cfg`` is ``clk_core`` divided by two outside the block, its rising edges
aligned with every other core edge. Both are created as clocks on their ports and
timed together. Paths from ``cfg`` to ``core`` have one core period; paths from
``core`` to ``cfg`` have one core period when launched on a core edge between two
cfg edges. No path has an exception.

Each reset pin feeds two two-stage synchronizers in its own domain. One asserts at
once and clears the flops that drive the handshake outputs and the AXI4-Lite response
data. Every transfer is decided from those flops, so nothing acts on a transfer that
the pins refused, and their next state stays idle until the other synchronizer has
released, so the order in which the two release does not matter. The other asserts
at the second edge and clears every other flop that has a reset: the core and the
register slave's stages through clear pins, and the state that the other domain reads
(the contexts, the clear pulse, the counters and status) through data inputs at the
third edge. The flops cleared at once are read only by flops that the second
synchronizer clears, so no clock gate, macro input or flop that outlives the clear
samples a value that a reset changes between edges, and a reset of one domain never
changes what the other reads between its edges. ``make check-resets`` checks the
structure on the netlist. A counter clear crosses from cfg to core as a one-cycle
pulse that the core acts on at its rising edge, so it acts once, and a cfg reset
that drops the pulse acts as nothing. Minimum reset lengths and the effect of each
reset alone are in the interface document.

Test
----

Full scan in eight chains of near-equal length, stitched by placement, with a
lockup latch where a chain passes from one clock to the other. ``test_mode``
bypasses the reset synchronizers and holds every SRAM chip select inactive.
``scan_en`` is the test enable of every clock gate (sky130_fd_sc_hd__sdlclkp).
The shift mode is timed with both clocks at 40 ns (25 MHz).

Power
-----

The grid has met1 rails under the rows, met4 stripes between the macros and met5
straps across the whole block, which are its supply pins and the chip's straps,
joined to each SRAM's pins. Signals route on met1 to met4 only. The IR drop limit
is 2.5% of the supply per rail, counting 8 mW per active SRAM.

Floorplan
---------

The planned area is about 0.40 mm2 of standard cells (36,000 at about 11 um2),
0.075 mm2 of taps (one 1.25 um2 tap every 28 um over about 4.6 mm2 of rows) and
2.85 mm2 of macros (10 x 284,541 um2). At 44% utilization, counting cells, taps
and macros over the core as the flow does, the core is about 7.5 mm2: 2,410 um wide
and 3,130 um tall at 1.3 to 1. The outline is fixed at RTL freeze from the
synthesized area, so the corrected planned size (see Size) does not move it: the count
grew in small cells, and check-floorplan holds the utilization to 44 +- 2.5%.

RTL freeze was declared on the RTL of commit 4195e16, the RTL of every layout run
from place-2 to route-5, and moved to commit 44ca148, which registers the cell
drain's read data at each bank (see the timing plan); route-6 is its first layout. The netlist of the 4195e16 RTL, with its flops
swapped for scan flops, holds 418,048 um2 of cells for 2,845,385 um2 of macros,
which at 44% with taps sets the outline that the floorplan settings now give
explicitly: a core of 2,415.46 x 3,138.88 um (7,581,839 um2) with its origin at
(10.12, 10.88) um, inside a die of 2,435.70 x 3,160.64 um, a die area of 7,698,367
um2. The drain change adds 160 flip-flops and 4,213 um2 in synthesis (357,592 um2
against 353,379 um2), about 0.06% of the core, so the outline stays as fixed. From
here an RTL change needs a reason from a report, a review or a failing test.

* West column: ``u_fb0``, ``u_par_e``, ``u_par_o``, ``u_fb1`` from north to south, 40
  um from the core edge, stacked round mid-height. ``u_par_e`` is flipped (FS) above
  ``u_par_o`` (N), so both read-data edges face the channel between them, which holds
  the bypass and XOR and is about 150 um wide for their 144 pins and the 53 west pins.
  ``u_fb0`` (N) stands 100 um above ``u_par_e`` and ``u_fb1`` (FS) 100 um below
  ``u_par_o``, so that the frame buffers sit beside the LDPC and bit-interleaver logic
  that fills and drains them. Each of those channels faces two port-0 edges (72 + 72
  pins) and carries no port pins; the global routes of size-5 had no overflow there.
  About 520 um of core stays free north and south of the stack. Until release 1.3 the
  frame buffers stood at the column's ends, 1.3 mm and 0.85 mm from the logic that
  reads them (runs/size-5.rst).
* East column: ``u_bank0`` to ``u_bank5``, 40 um from the core edge, alternating N
  and FS so that channels pair top edges (34 + 34 pins) and bottom edges (72 + 72
  pins), about 100 um wide. The 52 east port nets leave through a top-to-top channel
  in the middle, beside the drain's output registers. Six macros take 2,499 um of
  the 3,130 um column, which leaves the channels.
* Centre column, about 950 um wide: scheduler and registers to the north by the
  AXI4-Lite pins, ingress and BCH by the west pins, the bit-interleaver reader and
  demultiplexer in the middle, the cell writer against the middle of the bank
  column, scan and test logic to the south.
* Every macro has pins on all four edges, so none sits flush against another macro
  or the core edge.

Clock tree
----------

Both clocks have the same tree, built by script from their west-edge pins. Every
flop, latch and SRAM clock pin of either clock sees the same six drivers from its pin,
and pads in front of the drivers whose leaves would otherwise come early:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Place
     - Drives
   * - root
     - clkbuf_16
     - beside the clock pin
     - one centre driver for each non-empty quadrant
   * - centre
     - clkbuf_16
     - core centre
     - the quadrant drivers of its quadrant
   * - quadrant
     - clkbuf_16
     - quadrant centre
     - the region drivers in one cell of a 4x4 grid
   * - region
     - clkbuf_8 or clkbuf_16
     - cell centre, or the mouth of a macro channel
     - up to 6 cluster buffers of its region
   * - cluster
     - clkbuf_8 or clkbuf_16
     - centre of its leaf drivers
     - up to 8 leaf drivers of one region within 250 um
   * - pad
     - clkbuf_1 to clkbuf_8
     - beside the driver it delays
     - one tree driver, leaf driver or pad
   * - leaf
     - clkbuf_2 to clkbuf_16, or sdlclkp_1 to sdlclkp_4
     - centre of its sinks
     - up to 12 ungated flops within 150 um, up to 6 flops behind a clock gate
       within 100 um, or one SRAM clock pin

A clock gate is itself a leaf driver, so gated and free flops are at the same depth,
and the gate's own clock pin comes one stage ahead of its flops. A gate whose flops
exceed the count or the span is cloned, each copy at the centre of its share. Each
SRAM's ``clk0`` and ``clk1`` have a leaf buffer of their own beside the pin. The scan
lockup latch hangs on a leaf of the clock that launches into it. The spare flops,
placed before the tree, are leaf sinks like any other.

The leaves fall into regions. Each channel between two macros of a column, with the
strips beside the macros that open into it, is one region, and its driver stands at
the channel's mouth on the column's inner side. The open core between the columns is
cut into the cells of a 4x4 grid. A cluster takes leaves of one region only, so no
clock net below the quadrant drivers crosses a macro. In release-3 the cell drivers
stood at grid cell centres, moved to a macro's edge where the centre fell on one, and
fed the channel leaves across the macros. The router took those nets round the
macros, and the 456 sinks of the channels at y 1,500 to 1,800 um came up to 0.28 ns
later extracted than estimated, against 0.05 to 0.1 ns earlier elsewhere.

The tree is balanced on the parasitics of a global route of the whole design, with
the routing stage's layers and the extraction's resistance at the maximum corner, so
that a net that must go round a macro is timed with its detour. On release-3's tree
the difference between that estimate and the extracted arrival has a standard
deviation of 0.079 ns over the sequential sinks (0.096 ns for the placement estimate),
and its mean in each 300 um square lies within -0.13 to +0.16 ns of the overall
shift (-0.18 to +0.28 ns). The estimate is 0.513 ns late on average, since the
estimate's capacitance (0.258 fF/um on met3) is that of a signal net among others. The region drivers, clusters and leaf drivers are
sized in place, one level at a time from the top, so that the mean arrival at ss of
the pins that each drives lands nearest the 75th percentile of the earliest arrivals
that the drivers of its level can reach. Region drivers and clusters take clkbuf_8 or
clkbuf_16 only: in route-6 the balance slowed some clusters by sizing them down to
clkbuf_4, and those leaves arrived up to 0.5 ns later extracted than estimated. The
slew is held to 0.18 ns at ss at the pins that clusters and leaf drivers drive, which
include the clock gates' own pins (route-6 held 0.22 ns, which read up to 168.7 ps at
tt against sign-off's 150), and to 0.5 ns above them. Where no size holds it, the
size of least slew is taken.

Sizing cannot make up the difference in length between the branches to the channel
mouths and those to the grid cells, so the leaves are then padded. The target is the
97th percentile of the leaves' mean arrivals over both clocks. A pad goes in front of
the highest driver whose every leaf arrives more than 0.1 ns before the target, or in
front of a leaf driver where no driver above it qualifies, in up to four rounds with
a legalization and a new global route after each. Every pad of a round is chosen
before the first is inserted, since a new pad drops the parasitics of the net it
joins and the drivers beside it would then read early. Each round's pads are sized
from clkbuf_1 to clkbuf_8 so that the latest leaf below each lands nearest the
target, with the slew held at the padded driver's input, before the next round looks
again. A last pass sizes the newest pad of each padded driver once more, one tree
level at a time from the root, since a pad sized in an early round cannot undo the
overshoot of one added after it, and a pad above another moves the latest leaf of
both. On release-11's placement this took the pads from 1,865 to 459 and the leaves'
estimated range from 3.702 to 4.037 ns to 3.685 to 3.982 ns (runs/size-5.rst).

The levels of each tree are sized to its own target, and the pads then bring the leaves
of both trees to one target, since the skew is judged over both clocks together. What
difference remains shows in the hold checks of the paths between the clocks, which
hold repair covers. No useful skew is used.

The clock nets have no wide rule. With double width and spacing the router left 9 to
12 trunk nets open at a cell pin (route-4 and route-5), which also cut their
extraction short, so the clock figures of those runs are incomplete.

The specification's limits are 3.5 ns of insertion delay and 0.7 ns of skew before
derate on both clocks, at every corner, of which ss binds. Both are taken over the
sequential sinks, which are the flop and latch clock pins and the SRAMs' ``clk0``
and ``clk1``, for each clock and for both clocks together, because cfg is core
divided by two. The insertion delay is that of the latest sink. A clock gate's
``CLK`` pin is a node of the tree and not a sink. Its enable is timed by the gate's
own setup and hold checks, which sign-off times in both modes at the slow and fast
corners. ``make check-clocks`` judges the limits on the routed layout at ss, tt and
ff of the functional mode, and also fails where a gate's enable has no check or a
negative slack at that corner, or where the sinks that it finds below the clock pins
are not exactly STA's register clock pins. Its report lists the gates' clock
arrivals, which are not judged. The tree aims at a skew of 0.35 ns at ss on its
global-route estimate, to leave room for the regional differences between estimate
and extraction. No script checks this aim. On a placed database the clock check
estimates with the same global route as the balance, so its skew there can be
compared with the aim, but its insertion delay reads high (3.654 ns for release-3's
tree, which extracted at 3.246 ns). Sign-off holds the slew at every register clock
pin to 150 ps at tt. The port registers must lie within sign-off's bar of their
clock's mean arrival at every corner: 0.5 ns for core and 0.73 ns (3% of the period)
for cfg.

Timing plan
-----------

Setup is timed at ss_100C_1v60 and hold at ss and ff_n40C_1v95, with 0.36 ns of
setup and 0.05 ns of hold uncertainty and 5% derates from the first synthesis.

Slew is held to 1.5 ns on data pins, the slow corner's own limit on most sky130hd
cells, and to 0.75 ns on the clock network. The SRAM view limits its address and mask
pins to 0.04 ns, which no cell meets, and its tables end there, so the flow's copy of
the view holds every SRAM input to 0.75 ns instead. With 0.75 ns on every pin the
placement put in about 3,900 more buffers (runs/size-2.rst).
Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, must be within 5% of the period (0.61 ns) before routing starts. Long
paths are fixed in the RTL by pipelining inside a unit, with every port kept
cycle-exact, which the bench's port trace of the workload guards.

Hold is repaired with a margin of 0.05 ns at the tree and routing stages and 0.03 ns
on the routed database. Hold repair alone may use a delay cell, dlygate4sd3_1; every
other repair is kept from delay cells. On size-6a's tree it mended the 70 endpoints
under the margin with 70 delay cells, where chains of clkbuf_2 took 158
(runs/hold-1.rst). The flow leaves ``test_mode`` and ``scan_en`` free, so that hold
repair sees the shift paths. On the routed database, setup repair holds them low as
sign-off's functional mode does, since their paths at the core clock are timed by no
sign-off mode: shift runs at 25 MHz (runs/release-13.rst).

The slow corner of signoff-3 failed setup on 44 endpoints. The worst 0.735 ns and 23
of the endpoints run from ``u_bank3`` read data through the drain's six-way select
into its channel register. The other 21, up to 0.187 ns, are in the scheduler
(``u_sched``). The drain now registers the read data at each bank and selects in the
next cycle, which takes the place of the channel register, so words reach the east
port in the same cycles as before. The workload's port trace and its 3,064 cycles
are unchanged.

In the same run the frame-buffer read-back had 0.71 ns of slack (``u_fb0`` port 1,
wire only into its channel register) and the parity loop 0.93 ns (``u_par_o``, four
gates of bypass, XOR and write-data select). The read-back already ends in a
register at the pins, and a register on the parity read data would add a cycle to
the loop and so to every LDPC frame, so both stay as they are.

ECO readiness
-------------

The refresh-pause change holds the cell writer on its current cell and lets the
parity accumulator finish its current entry. Each unit keeps its advance in one
named enable (``cell_advance`` in the cell writer: cell intake and address issue;
``entry_advance`` in the accumulator: the issue stage). Reads and writes already
issued always complete and the bypasses follow the entries in flight cycle by
cycle, so holding either enable low changes nothing but timing.

Each enable is one net in the RTL, but in the routed base (route-5) only
``entry_advance`` still is, as the output of its own flip-flop. Synthesis merged
``cell_advance`` into the logic of ``second_pending``: an inverter drives
``cell_ready``, which enables the intake and the address stages' data registers,
while the stage valid registers hold on ``second_pending`` directly and
``issue_valid`` is the OR of ``second_pending`` and ``stage4_valid``, which also
feeds the set of ``second_pending``. Gating ``cell_ready`` alone leaves the valids
moving and issues the held stage-4 cell again in every paused cycle.

The base carries spare cells for the change, placed after global placement with
their inputs tied low. Beside ``second_pending``'s flip-flop, beside
``entry_advance``'s and beside the ``e_pause`` pin stand 16 gates (nand2, nor2, and2,
or2, a21oi, o21ai, mux2, nand3, nor3, a22oi, o22ai and xor2 of drive 2, two inv_2, a
buf_4 and a buf_8) and two scan flip-flops with reset, three at the pin. Four buf_8 lie on the line from the pin to
``entry_advance``, and ``e_pause`` has a buffer of its own at the pin. The gates are
dont_touch; the flip-flops take the clock tree and the scan chains like any other.

Pause revision
--------------

The pause revision, ``bicm_pause``, is the base with the refresh pause connected.
Its cycle rule and what it shows at the ports are in the interface document
(Interface of bicm, Refresh pause). The change is made on the routed base with its
spare cells: one flip-flop, a few gates beside each enable, and the repeaters that
carry the registered pause from the east pin to the accumulator.

* The pause register (``pause_pin`` in ``bicm``) samples ``e_pause`` at the pin on
  ``clk_core`` and is cleared by the core reset, like the strobe register. Both units
  take it as their input ``pause``.
* ``cell_advance`` also goes low while the registered pause is high. The second write
  of a straddling cell does not wait for ``cell_advance``, so it completes as in the
  base. In the netlist the pause gates ``cell_ready``, the hold of every stage valid
  register, and ``stage4_valid`` where it enters ``issue_valid`` and the set of
  ``second_pending``. It must also gate the intake term (``take``), which synthesis
  forms from the output of ``second_pending``'s flip-flop rather than from
  ``cell_ready``. That term drives ``block_start`` and enables ``fill_bank``, the base
  permutation, the shift and ``bank_user``.
* ``entry_advance`` is gated after its flip-flop, while the registered pause is high
  and the window count is zero, so that only the first window of an entry waits. The
  flip-flop keeps its name and the gated net is ``window_issue``. Every functional
  reader reads ``window_issue``, the issue stage's own next-state logic included, so
  forcing the flip-flop's output low in the accumulator's hold test still holds every
  reader.
* Scan data inputs stay on the flip-flop outputs that they read in the base
  (``entry_advance`` feeds the next flop of its chain, and ``stage4_valid`` another),
  so that scan shift never passes through a pause gate. The pause flip-flop joins a
  chain between two flip-flops of the core clock.
* The pause flip-flop sits at the east pin and both enables must see it in the same
  cycle. ``entry_advance``'s flip-flop lies about 2,060 um (Manhattan) from the pin
  in route-5, and its worst path has 3.81 ns of setup slack at ss, which the
  repeaters and the gate must leave positive.

The patch of the RTL is ``eco/pause_rtl.patch``, and ``make pause-rtl`` applies it to a
copy under ``build/bicm_pause``. ``make pause-cones`` compares the synthesized pause
revision with the base. With the pause register held low, every register, macro and
port input computes the base's function on random patterns. The re-synthesized cones
are no source of cells for the ECO, because synthesis re-derives whole cones around
the new terms (332 differing gates on the netlist that keeps the RTL's registers,
against the 150 cells allowed), so the ECO gates
the base at the points listed above instead.

The ECO is a list of netlist edits, ``eco/pause_edits.txt``, made of spare cells only:

* the spare flip-flop beside the pin becomes ``pause_pin_reg``. Its data comes from
  the pin's buffer through a buf_4 and two inverters, which keep hold at ff against
  its clock leaf, and its reset, through a spare buf_8, from the leaf of the core
  reset at the cell writer's ``second_pending``, about 860 um west on the placement
  of the netlist that keeps the RTL's registers. The nearer leaves (the drain's,
  about 450 um) lie where no spare is, and hanging the branch on them took them to
  0.62 to 0.75 ns of slew at ss on the placement estimate;
* a buf_8 beside the flop and the four on the line carry the registered pause, with
  the cell writer's gates tapping after the second;
* in the cell writer, ``cell_hold`` (``second_pending`` or pause, one or2) takes the
  place of ``second_pending`` at the six readers that use it as the inverse of
  ``cell_advance``, and ``stage4_valid`` and not pause (an inverter and an and2)
  enters ``issue_valid`` and the set of ``second_pending``. The other 35 readers of
  ``second_pending`` keep it;
* in the accumulator, four gates form ``window_issue`` from ``entry_advance`` and the
  window count, and every reader of ``entry_advance`` but the scan data pin moves to
  it.

``make pause-edits`` applies the list to the base's synthesized netlist and compares
every register, macro and output port input with the synthesized pause revision.
flow/eco_pause.tcl (``make pause-eco``, ``make pause-gds``) applies the same list to
the base's final database, which it only reads, and writes the revision's database,
DEF, netlist, SPEF and GDS under ``build/bicm_pause``. Both refuse a list in which a
reader of a moved driver is neither moved nor kept, so a gate that the base's repair
has cloned or whose pins it swapped stops the ECO rather than leaving a reader on the
old signal. The nets whose pins changed lose their wires under an incremental global
route, and only they are routed again. Antennas are repaired on the routed wires.

The registered pause reaches these two enables and nothing else. Holding
``entry_advance`` low in any window only delays the accumulator, as its hold test
shows (Verification, Unit benches). The pause stops it at the end of an entry because
that is the specified behaviour, not because of a hazard.

A block takes the longer of its LDPC and its cell write plus the request's lead, and
a pause holds both loops at once, so a block's period grows by about the length of
the pause within it. At 64-QAM the bench measures 3,064 cycles per block, so up to
about 930 cycles of pause within the interval of any one block still meet the
required 4,000. Short pauses that fall into one block's interval add up. The
throughput figure itself is measured without a pause.

The model's tests hold the cycle rule of both loops, and show that with random
pauses the cell writer issues the base's writes in the base's order and the banks
and parity come out equal. The bench's pause run compares the port trace with a run
without the pause, which holds only for the base. For the pause revision it must
compare the bursts and their order instead, since the trace then differs by design.
