Interface of bicm
=================

The block takes baseband frames from mode adaptation on its west side and sends
interleaved cell words to the frame builder on its east side. One request port
tells mode adaptation which pipe to send next, four strobes mark the start of each
multiplex's interleaving frame, and an AXI4-Lite slave holds the pipe contexts.
Everything below is what can be seen at the ports. Cycle numbers count edges of
``clk_core`` unless a paragraph names ``clk_cfg``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - main clock, 82.29 MHz (12.152 ns)
   * - ``clk_cfg``
     - in
     - 1
     -
     - ``clk_core`` divided by two outside the block; rising edges coincide with every other ``clk_core`` rising edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``w_bb_tdata``
     - in
     - 32
     - core
     - baseband frame data
   * - ``w_bb_tvalid``
     - in
     - 1
     - core
     -
   * - ``w_bb_tready``
     - out
     - 1
     - core
     -
   * - ``w_bb_tlast``
     - in
     - 1
     - core
     - last beat of a baseband frame
   * - ``w_bb_tdest``
     - in
     - 6
     - core
     - pipe of the frame
   * - ``w_req_valid``
     - out
     - 1
     - core
     - request for the next baseband frame of a pipe
   * - ``w_req_pipe``
     - out
     - 6
     - core
     - requested pipe
   * - ``w_req_ready``
     - in
     - 1
     - core
     -
   * - ``e_cell_tdata``
     - out
     - 32
     - core
     - packed cell words
   * - ``e_cell_tvalid``
     - out
     - 1
     - core
     -
   * - ``e_cell_tready``
     - in
     - 1
     - core
     -
   * - ``e_cell_tlast``
     - out
     - 1
     - core
     - beat 506 of a block
   * - ``e_cell_tuser``
     - out
     - 16
     - core
     - {block index [9:0], pipe [5:0]}
   * - ``e_pause``
     - in
     - 1
     - core
     - frame builder's refresh pause, ignored by the base revision (see Refresh pause)
   * - ``fs_strobe``
     - in
     - 4
     - core
     - frame start of multiplex 0 to 3
   * - ``s_axil_*``
     - in/out
     -
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every output is driven straight from a flip-flop, apart from ``scan_out`` until the
scan chains are stitched. Some bits never leave their reset value of 0:
``w_req_pipe[5]`` while ``NUM_PIPES`` is 32 or less, and bit 0 of ``BRESP`` and
``RRESP`` (only OKAY and SLVERR are answered). Data, address and destination
inputs are registered at the pin. Handshake inputs (valids, readies and
``w_bb_tlast``) reach only the flip-flops of their own port's handshake, through a
few gates, so that every transfer is seen in the cycle it happens and a source
never transfers twice. No input reaches an output without a flip-flop between them.

The timing budgets at the ports are the specification's: west 4.9 ns in and out,
east 5.5 ns in and out, strobes 6.1 ns in, AXI4-Lite 12.2 ns in and out, all
counted from the mean clock arrival at the block's registers, with minimum delays
of 0 ns. Inputs are assumed driven by a ``sky130_fd_sc_hd__buf_4`` and every
output is assumed loaded with 10 fF.

Clocks and resets
-----------------

Both clocks are synchronous and related, so every path between them is timed.
Nothing inside the block crosses between unrelated clocks.

Each reset pin is taken through two two-stage synchronizers in its own domain. The
first is asserted at once and clears the flops that drive the handshake outputs
(``w_bb_tready``, ``w_req_valid``, ``e_cell_tvalid`` and the AXI4-Lite readies and
valids) and the AXI4-Lite response data. The second is asserted at the second clock
edge after the pin falls and clears every other flop that has a reset, through its
clear pin or, for state that the other domain reads, through its data input at the
third edge. Every transfer is decided from the flops that drive the pins, so from the
moment a pin falls the block acts on exactly the transfers that its pins show. Those
flops are read only by flops that the second synchronizer clears, so no clock gate,
macro input or flop that outlives the clear samples a value that a reset changes
between edges, and a reset of one domain never changes the other domain's view between
edges. The two synchronizers sample the pin separately and can release an edge apart.
No handshake output rises before the second has released, and while only the second
has released the pins show no transfer, so each transfer is answered exactly once
whichever releases first.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Every frame in flight is lost, full banks are discarded, the scheduler's
       pipe state is cleared (no pipe has blocks left until its next strobe) and the
       counters and status read zero. ``w_bb_tready``, ``w_req_valid`` and
       ``e_cell_tvalid`` are low while the reset is low. Behind them the core runs
       on for two ``clk_core`` edges before it is cleared and acts only on transfers
       that the pins show, so a beat, a request or a last beat that the reset cut is
       neither taken nor counted. After release the parity memories are cleared for
       240 cycles before the first request can be made. The contexts are kept.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - Every context returns to zero, so every pipe is disabled and no new request
       is made. The contexts are cleared at the third ``clk_cfg`` edge at which
       ``rst_cfg_n`` is low. Until that edge they keep their values, apart from the
       write described next, so ``w_req_valid`` can still rise for an enabled pipe
       up to and including that edge, and never rises for it afterwards. Frames in
       flight finish with the parameters they were requested with. The AXI4-Lite
       readies and responses are low while the reset is low, and a response that was
       pending is lost. A write whose address and data transferred before
       ``rst_cfg_n`` fell takes effect whole at the edge at which its ``BVALID``
       would have risen, and its response is lost. A write that has not transferred
       has no effect. The counters are kept, and a reset never acts as a counter
       clear, although such a write to ``CONTROL`` clears them as any write does.

``rst_core_n`` is the reset of the chip's core domain, so mode adaptation and the
frame builder are reset with it and both streams restart at a frame boundary. The
minimum lengths cover the two-stage synchronizer and one further cycle with the
synchronous clear asserted. With ``test_mode`` high the synchronizers are bypassed
and every SRAM chip select is held inactive.

Pipe request
------------

``w_req_valid`` rises with the pipe number on ``w_req_pipe`` and stays high until
the cycle in which ``w_req_ready`` is high; it falls at that edge, so each request
transfers exactly once. At most one request is outstanding, and a new one is
raised only when the previous frame has passed the LDPC encoder, a frame buffer is
free and fewer than six output banks are reserved.

The request belongs to the pipe's interleaving frame as it stands in the cycle
``w_req_valid`` rises, even if it is accepted later. It carries that frame's rate,
constellation and block index. Mode adaptation is expected to start the frame
within 500 cycles of the request's transfer; the throughput figure assumes that.

Baseband frames in
------------------

When a request transfers at the end of cycle n, ``w_bb_tready`` is high from cycle
n + 2 until the beat that carries ``w_bb_tlast`` has transferred, and low otherwise
(and in reset). A baseband frame is exactly Kbch bits in ceil(Kbch/32) beats.

.. list-table::
   :header-rows: 1

   * - Rate
     - Kbch
     - Beats
     - Bytes in the last beat
   * - 1/3
     - 5232
     - 164
     - 2
   * - 2/5
     - 6312
     - 198
     - 1
   * - 1/2
     - 7032
     - 220
     - 3
   * - 3/5
     - 9552
     - 299
     - 2
   * - 2/3
     - 10632
     - 333
     - 1
   * - 3/4
     - 11712
     - 366
     - 4

Frame bit m (bit 0 is the first bit in DVB order) is carried in beat m div 32, in
byte lane (m mod 32) div 8, at bit 7 - (m mod 8) of that lane. Lanes are
little-endian and bits within a byte go MSB first. Unused bits of the last beat
are ignored.

The frame is encoded under the request's pipe and parameters whatever arrives on
the port. Three input faults are counted, each once per frame:

* ``w_bb_tdest`` of the first beat differs from the requested pipe: the frame is
  still encoded under the request (``CNT_TDEST``).
* ``w_bb_tlast`` comes before the last expected beat: the frame is padded with zero
  bits to Kbch (``CNT_SHORT``).
* No ``w_bb_tlast`` by the last expected beat: the frame is cut at Kbch bits,
  ``w_bb_tready`` stays high and the beats up to and including the one with
  ``w_bb_tlast`` are dropped (``CNT_LONG``).

Cells out
---------

One FEC block leaves as one burst of exactly 507 beats on ``e_cell_*``.
``e_cell_tvalid`` rises only when a whole bank is full and stays high until beat
506 has transferred; the output register advances or holds on ``e_cell_tready`` at
the same edge. ``e_cell_tlast`` marks beat 506. ``e_cell_tuser`` is constant over
the burst and holds {block index r [9:0], pipe [5:0]}. Blocks leave in the order in
which they were requested.

The burst holds the block's cells in time-interleaver column order, which is the
order of the cell interleaver's output positions p = 0 to Ncells - 1. The cells
are packed at eta bits each into one bit stream: bit y\ :sub:`i` of the cell at
position p is stream bit s = p * eta + i, and stream bit s is bit s mod 32 of beat
s div 32. Bits 8 to 31 of beat 506 are zero.

.. list-table::
   :header-rows: 1

   * - Constellation
     - Code
     - eta
     - Ncells
     - Cells per beat
   * - QPSK
     - 0
     - 2
     - 8100
     - 16
   * - 16-QAM
     - 1
     - 4
     - 4050
     - 8
   * - 64-QAM
     - 2
     - 6
     - 2700
     - 5 1/3
   * - 256-QAM
     - 3
     - 8
     - 2025
     - 4

At 64-QAM, for example, cell 0 is ``tdata[5:0]`` of beat 0 with y\ :sub:`0` at bit 0,
and cell 5 straddles two beats: y\ :sub:`0` and y\ :sub:`1` are bits 30 and 31 of beat
0, and y\ :sub:`2` to y\ :sub:`5` are bits 0 to 3 of beat 1. At 16-QAM cell 0 is
``tdata[3:0]`` and cell 1 is ``tdata[7:4]``.

The cell word y\ :sub:`0` .. y\ :sub:`eta-1` is the demultiplexer's output of ETSI
EN 302 755, section 6.2.1, before constellation mapping, for short (16,200-bit)
FEC frames. The cell at position p is the input cell q with L\ :sub:`r`\ (q) = p, where
L\ :sub:`r`\ (q) = (L\ :sub:`0`\ (q) + P(r)) mod Ncells is the cell interleaver of
section 6.5 and r is the block index in ``e_cell_tuser``. P(r) is the r-th value,
from r = 0, of a counter k = 0, 1, 2, ... reversed over Nd bits (13 at QPSK, 12 at
16-QAM and 64-QAM, 11 at 256-QAM), with values of Ncells and above skipped (at
256-QAM: 0, 1024, 512, 1536, ...). The block applies this rule for every r up to
1,022. The standard uses P(r) only within one TI-block, which its time-interleaver
memory limits to 275 blocks at 256-QAM.

Frame-start strobes
-------------------

``fs_strobe[m]`` starts an interleaving frame of multiplex m. It is registered at
the pin and acts once on each rising edge, so a strobe must be low for at least
one cycle between two frame starts. A strobe first high in cycle n acts in cycle
n + 2, and a request that rises in that cycle or earlier belongs to the old frame.
In the cycle it acts, every enabled pipe of
that multiplex takes a copy of its context's rate, constellation and blocks per
frame, gets blocks left = blocks per frame, block index 0, and a deadline of now
plus its deadline offset. A pipe that still had blocks left is counted in
``CNT_UNFINISHED``; its remaining blocks are dropped. A pipe that is not enabled
keeps its state.

The block index r, and with it the shift P(r), restarts only at the pipe's strobe,
so each interleaving frame of a pipe must be exactly one TI-block. The block serves
TIME_IL_TYPE 0 with TIME_IL_LENGTH 1 and TIME_IL_TYPE 1. With TIME_IL_TYPE 0 and
TIME_IL_LENGTH above 1, the blocks after the frame's first TI-block take the shift
of the wrong r, and a pipe without time interleaving, whose r the standard holds at
0, is not served either.

A strobe that is already high when its register first samples it, at the third
rising edge of ``clk_core`` after ``rst_core_n`` rises, acts once, as if it had risen
then.

Scheduling
----------

``now`` counts units of 1,024 ``clk_core`` cycles in 16 bits from the release of
``rst_core_n``. A pipe is eligible when its context is enabled, it has blocks left
and its copied rate code is 0 to 5. Among the eligible pipes the scheduler picks
the one with the smallest deadline minus now, as a signed 16-bit number, ties going
to the lowest pipe number. The comparison is pipelined, so a request reflects the
pipes' state at most 8 cycles before ``w_req_valid`` rises, but ``w_req_valid``
rises only for a pipe that is still eligible in the cycle before it rises. When the
request rises,
its block index is blocks per frame minus blocks left, and blocks left falls by
one.

Refresh pause
-------------

The frame builder raises ``e_pause`` while its DRAM refreshes. The base revision
ignores the input, which reaches no flip-flop. In the pause revision (``bicm_pause``)
it holds the two loops that fill the banks and the parity memories. For the same
requests every cell leaves as in the base, only later. While ``e_pause`` stays low,
every port of the pause revision behaves cycle for cycle as in the base.

``e_pause`` is registered at the pin, so its value in cycle n is the registered
pause in cycle n + 1. In every cycle in which the registered pause is high:

* the cell writer takes no cell and issues no new cell to its banks, so the next
  cell waits at its input and the cells in its address pipeline keep their places;
* the parity accumulator issues no window that begins an address-table entry. The
  windows left of an entry already begun are issued one per cycle as usual, so the
  accumulator stops only at the end of its current entry.

Both go on in the first cycle in which the registered pause is low, which is the
cycle after the first cycle with ``e_pause`` low. Reads and writes already issued
complete in both units, and their bypasses follow them as in the base. At 64-QAM the
second write of a cell that straddles two words is issued in the cycle after its
first write even when the pause is high by then, because it finishes a cell already
issued.

The example runs at 16-QAM with a cell ready in every cycle. Entry B follows entry A,
and windows are numbered 0 to 14 within an entry.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``e_pause``
     - Registered pause
     - Cell writer
     - Accumulator
   * - 0
     - 0
     - 0
     - takes cell 10, issues cell 6
     - window 10 of A
   * - 1
     - 1
     - 0
     - takes cell 11, issues cell 7
     - window 11 of A
   * - 2
     - 1
     - 1
     - holds, cell 12 waits at the input and cell 8 waits for issue
     - window 12 of A
   * - 3
     - 1
     - 1
     - holds
     - window 13 of A
   * - 4
     - 1
     - 1
     - holds
     - window 14 of A
   * - 5
     - 1
     - 1
     - holds
     - holds before window 0 of B
   * - 6
     - 0
     - 1
     - holds
     - holds
   * - 7
     - 0
     - 0
     - takes cell 12, issues cell 8
     - window 0 of B
   * - 8
     - 0
     - 0
     - takes cell 13, issues cell 9
     - window 1 of B

Cells 6 and 7 go through their read, merge and write during the hold. Had
``e_pause`` been high in cycles 1 to 3 only, the cell writer would have held in
cycles 2 to 4 and the accumulator not at all.

At the ports a pause changes only when things happen.

.. list-table::
   :header-rows: 1

   * - Port
     - In the pause revision
   * - ``e_cell_*``
     - For the same requests, every block leaves as the same 507 beats with the same
       ``e_cell_tuser``, in the same order. ``e_cell_tvalid`` still rises only when
       a whole bank is full and stays high until beat 506 has transferred, so a
       pause never opens a gap inside a burst. It delays the filling of the next
       bank, so the gaps between bursts grow. Banks already full drain as
       ``e_cell_tready`` allows.
   * - ``w_req_*``
     - A request still waits until the previous frame has passed the LDPC encoder, a
       frame buffer is free and fewer than six banks are reserved, so it rises later.
       A request already raised stays high until it transfers.
   * - ``w_bb_*``
     - Not held. After a request transfers, ``w_bb_tready`` follows Baseband frames
       in, and the frame is written into its buffer during a pause.
   * - ``fs_strobe``
     - Acts as in the base.
   * - registers
     - No counter counts a pause. ``CNT_BLOCKS`` counts each block as it leaves.
       ``STATUS`` bits 1 and 2 stay set while a held frame occupies a buffer.

A request belongs to the pipe and interleaving frame chosen when it rises
(Scheduling). A pause that delays a request past a frame-start strobe can therefore
change its block index or leave blocks unrequested at the strobe, which are dropped
and counted in ``CNT_UNFINISHED``, as a late answer from mode adaptation or a long
stall on ``e_cell_tready`` can in the base.

A pause may last any length of time, a whole frame or more. The cell writer and the
accumulator keep their state throughout. During a long pause the full banks drain and
``e_cell_tvalid`` then stays low, and the frame in the accumulator waits after its
current entry. A request can still rise while no frame is held in the accumulator,
for example once a frame has passed the LDPC encoder during the pause (its staircase
is never held). That request's frame is taken in and waits before its first entry,
and no further request rises, so at most one request rises during one pause. When
the pause ends, both loops go on from the held cell and the next entry.

The pause register is cleared by ``rst_core_n`` like every other core flip-flop. It
first samples ``e_pause`` at the third rising edge of ``clk_core`` after
``rst_core_n`` rises, so ``e_pause`` high in the first cycle after the reset holds
from the second cycle, as in any other cycle. Nothing can be held so early, because
the 240-cycle parity clear runs first and no block has reached the cell writer. The
parity clear, the staircase passes and everything outside the two loops are never
held. ``rst_cfg_n`` has no effect on the pause.

Each cycle of registered pause costs the cell writer at most one cycle. It costs
nothing in a cycle the writer spends on the second write of a straddling cell, or
while it has no cell at its input or in its address pipeline. The accumulator loses
at most the paused cycles after the end of its current entry.

Register map
------------

Byte addresses on the AXI4-Lite port; address bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4243, [15:8] version 1, [7:0] ``NUM_PIPES``
   * - 0x004
     - ``CONTROL``
     - WO
     - [0] ``CLEAR``: writing 1 with ``WSTRB[0]`` set clears every counter once;
       reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] parity memories cleared and LDPC idle, [1] a frame is being filled,
       [2] a frame buffer is being drained, [6:4] full banks (a bank counts from
       the write of its last cell until its beat 506 transfers, so a bank in its
       burst counts)
   * - 0x010
     - ``CNT_BLOCKS``
     - RO
     - [31:0] blocks sent on the east port
   * - 0x014
     - ``CNT_TDEST``
     - RO
     - [15:0] frames whose first beat had the wrong TDEST
   * - 0x018
     - ``CNT_SHORT``
     - RO
     - [15:0] frames padded
   * - 0x01C
     - ``CNT_LONG``
     - RO
     - [15:0] frames cut
   * - 0x020
     - ``CNT_UNFINISHED``
     - RO
     - [15:0] pipes reloaded by a strobe with blocks left
   * - 0x100 + 8p
     - ``CTX_CFG[p]``
     - RW
     - [0] enable, [5:4] multiplex, [10:8] rate code, [13:12] constellation code,
       [25:16] blocks per frame (1 to 1023)
   * - 0x104 + 8p
     - ``CTX_DEADLINE[p]``
     - RW
     - [15:0] deadline offset in units of 1,024 cycles

Rate codes are 0 to 5 for 1/3, 2/5, 1/2, 3/5, 2/3 and 3/4. Unlisted bits read as
zero and ignore writes. A context register is written byte by byte under
``WSTRB``. Writes to read-only registers are ignored with an OKAY response. Any
address not in the table, contexts of pipes ``NUM_PIPES`` and above included,
answers SLVERR; a write there changes nothing and a read returns zero. The
counters wrap.

AXI4-Lite timing
----------------

All in ``clk_cfg`` cycles. ``AWREADY`` and ``WREADY`` rise together for one cycle,
the cycle after ``AWVALID`` and ``WVALID`` are both high while no write is in
progress; the address and data transfer at the end of that cycle. The register
takes the new value at the next edge, which is also the edge at which ``BVALID``
rises. ``BVALID`` falls at the edge at which it meets ``BREADY``, and only then can
the next write begin. ``ARREADY`` rises for one cycle the cycle after ``ARVALID``
is high while no read is in progress. ``RVALID`` and ``RDATA`` rise at the next
edge after the address transfer, and ``RDATA`` is the register's value just before
that edge. ``RVALID`` falls at the edge at which it meets ``RREADY``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read of one register, ``BVALID`` and ``RVALID`` rising at the
       same edge
     - The read returns the value before the write.
   * - A context write while its pipe is being chosen
     - The core sees a context register's new value from the core cycle after the
       ``clk_cfg`` edge at which ``BVALID`` rises. Only the enable acts at once: a
       request raised in an earlier cycle stands; a disabled pipe is never raised
       afterwards. Rate, constellation and blocks per frame act at the pipe's next
       strobe. A strobe acting in the core cycle that this edge begins still copies
       the old context, enable and multiplex included.
   * - A strobe and a request for one of its pipes in the same cycle
     - The request belongs to the old interleaving frame (block index and
       parameters as before the strobe). The strobe then reloads the pipe with its
       full block count. The pipe counts as unfinished only if the old frame still
       has blocks left after this request.
   * - A counter clear and a counted event in the same cycle
     - The counter is cleared at the core edge that follows the ``clk_cfg`` edge at
       which the ``CONTROL`` write's ``BVALID`` rises; an event counted at that same
       edge is kept (the counter reads 1). A block is counted at the core edge after
       the one at which its last beat transfers.
   * - ``rst_cfg_n`` alone after a clear
     - Nothing happens to the counters: the clear is a one-cycle pulse that the
       core acts on at its rising edge only.
   * - ``rst_core_n`` during a register read
     - Counters and status change at core edges only and are cleared at the third
       edge at which the reset is low, so the read returns either the old value or
       zero. A counter counts only what the pins showed, so a block whose last beat
       the reset cut is not counted.

Test
----

``test_mode`` bypasses the reset synchronizers and holds every SRAM chip select
inactive. ``scan_en`` shifts the eight scan chains from ``scan_in`` to ``scan_out``
and enables every clock gate. Both must be low in functional operation.
