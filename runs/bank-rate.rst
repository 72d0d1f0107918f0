bank-rate: the bank rate measured at the block's ports
======================================================

The documents gave the cell unit bench's figures as the block's bank rate: 1.0000
cells per cycle at QPSK, 0.9998 at 16-QAM, 0.8896 at 64-QAM and 0.9994 at 256-QAM.
That bench hands the cell writer a cell in every cycle, across block boundaries too,
so it measures the writer alone. In the block the next block's cells come from the
bit interleaver, which starts a block's drain (``drain_start`` in ``bicm_bil``) only
in the cycle after the writer has taken the previous block's last cell
(``drain_done``). The first cell of the new block then reaches the writer 7 cycles
later at QPSK, 20 at 16-QAM and 256-QAM and 26 at 64-QAM, while the first
frame-buffer reads return and the column queues fill. The writer takes no cell in
those cycles, once per block. The next frame buffer had been full for 230 cycles or
more, so nothing else sets the period.

A block-level bench (``make test-bank-rate``, new in this run) drives the whole block
with one pipe, one strobe and seven short FEC blocks of one constellation, answers
every request in the cycle it rises, sends every baseband frame without gaps and
holds ``e_cell_tready`` high. It takes the longest interval between last beats after
the third block as the period. Each run fails when its cells per cycle fall below the
stated figure, and ``make ci`` and ``make test`` run it. The documents now give the
block-level figures. The RTL is unchanged (the same as release-14's, 8b82b24), so
the bank-rate row of the pending list stays open.

.. list-table::
   :header-rows: 1

   * - Constellation (rate)
     - Stated before (cell unit bench)
     - Period at the ports (cycles)
     - Measured at the ports
     - Writer idle per block (cycles)
   * - QPSK (2/3)
     - 1.0000
     - 8,107
     - 0.9991
     - 7
   * - 16-QAM (1/3)
     - 0.9998
     - 4,070
     - 0.9951
     - 20
   * - 64-QAM (1/2)
     - 0.8896
     - 3,062
     - 0.8818
     - 26
   * - 256-QAM (1/2)
     - 0.9994
     - 2,045
     - 0.9902
     - 20

The 64-QAM row keeps its structural reason as well. The writer takes 3,034 to 3,036
cycles for the 2,700 cells, because the straddling cells need second writes, and
the 26 idle cycles come on top. The FEC frame target of 4,000 cycles is met at
3,062.

From the 64-QAM run of 7195259::

  bank-rate 64qam: bank_rate_tb: intervals between last beats 3060 3062 3062 3060 3062 3062; period 3062 cycles over blocks 4 to 7
  bank-rate 64qam: bank_rate_tb: cell write from first to last cell 3034 3036 3036 3034 3036 3036 3034 cycles
  bank-rate 64qam: bank_rate_tb: cell writer idle between blocks 26 26 26 26 26 26 cycles; frame buffer full before its drain 1245 1247 1247 1245 1247 1247 cycles
  bank-rate 64qam: FIGURE bank_period_64qam 3062
  bank-rate 64qam: FIGURE bank_rate_64qam 0.8818

The same bench at every rate gives the same periods, and so does a build with
``NUM_PIPES`` of 16 (``BANK_RATE_PIPES=16``), except at 256-QAM at rates 2/5, 3/5 and
2/3. There the frame buffer is never full before the writer needs it and the LDPC
sets the period: 2,199, 2,296 and 2,148 cycles (0.9209, 0.8820 and 0.9427 cells per
cycle), with the writer idle 174, 271 and 123 cycles a block. At 256-QAM 1/3 and 3/4
the buffer stands full for only 58 and 135 cycles, but the period is still 2,045.

Failing demonstration
---------------------

With the cell unit bench's figures given as the stated ones, every run failed and
make exited with an error::

  $ make test-bank-rate BANK_RATE_QPSK=1.0000 BANK_RATE_16QAM=0.9998 \
      BANK_RATE_64QAM=0.8896 BANK_RATE_256QAM=0.9994
  bank-rate qpsk: FIGURE bank_rate_qpsk 0.9991
  bank-rate qpsk: FAIL bank_rate_tb: qpsk takes 0.9991 cells per cycle, below the stated 1.0000
  bank-rate 16qam: FIGURE bank_rate_16qam 0.9951
  bank-rate 16qam: FAIL bank_rate_tb: 16qam takes 0.9951 cells per cycle, below the stated 0.9998
  bank-rate 64qam: FIGURE bank_rate_64qam 0.8818
  bank-rate 64qam: FAIL bank_rate_tb: 64qam takes 0.8818 cells per cycle, below the stated 0.8896
  bank-rate 256qam: FIGURE bank_rate_256qam 0.9902
  bank-rate 256qam: FAIL bank_rate_tb: 256qam takes 0.9902 cells per cycle, below the stated 0.9994
  make: *** [Makefile:264: test-bank-rate] Error 1

A stated 64-QAM figure of 0.8819, one step above the measured one, also fails, and
so do a missing figure, a missing vector file and a bench given another block's
output vector (beat mismatches from block 2).

Not checked
-----------

* Mixed constellations in one frame. The cell unit bench shows a block after a
  64-QAM block losing 2 or 3 cycles more, which the block bench does not measure.
* Blocks 4 to 6 of each frame are checked for ``e_cell_tuser`` and ``e_cell_tlast``
  only, since the vectors stop at block index 3.
* The pause revision, gate-level netlists and the rest of ``make ci`` (the signoff
  bench, the flow through placement and the early sign-off) were not run here. The
  model's tests, the unit benches and ``make test-bank-rate`` pass.
* No RTL change was tried, so every block still loses its 7 to 26 cycles.
