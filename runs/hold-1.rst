hold-1: hold repair with a delay cell
=====================================

size-6a's tree database (runs/size-6.rst) holds 179 hold buffers, all clkbuf_2, and its
final database 198 against release-11's 143. The flow kept every delay cell
(dlygate*, dlymetal*, clkdlybuf*) from use, so hold repair chained buffers.

What was run: an OpenROAD session read size-6a's tree database with the flow's libraries,
constraints and kept-from-use list, removed the 179 hold buffers (``remove_buffers`` with
their names), estimated the parasitics from the placement with the tree stage's clock
wire figures, and ran ``repair_timing -hold -hold_margin 0.05`` as the tree stage does.
Three sessions differed only in the cells taken off the kept-from-use list.

.. list-table::
   :header-rows: 1

   * - Cells allowed besides the buffers
     - Hold before repair (ss/ff worst)
     - Cells inserted
     - Hold after
     - Setup before and after
   * - none (the flow until now)
     - -0.10 ns
     - 158 clkbuf_2
     - +0.05 ns
     - -0.02 ns, -0.02 ns
   * - dlygate4sd3_1
     - -0.10 ns
     - 70 dlygate4sd3_1
     - +0.05 ns
     - -0.02 ns, -0.02 ns
   * - dlygate4sd1_1, 4sd2_1, 4sd3_1
     - -0.10 ns
     - 70 dlygate4sd3_1
     - +0.05 ns
     - -0.02 ns, -0.02 ns

Each session found 70 endpoints under the margin (RSZ-0046), as the tree stage had. In
area they take 613 um2 against 790 um2 for the 158 clkbuf_2.

The flow's ``repair_hold`` (flow/common.tcl) takes dlygate4sd3_1 off the list for the
hold repair alone and puts it back after. A second session on the same database, without
the tree stage's clock wire figures, checked the procedure: ``repair_hold 0.05`` inserted
98 dlygate4sd3_1, and a plain ``repair_timing -hold`` after it inserted 221 buf_2 and no
delay cell, so the cell is kept from use again once the procedure returns. The touch-up's
check on kept cells lets that one cell stand.

Not judged here: the count after routing, the ECO and the touch-up, and hold on the
extracted layout. Those come from the next release run.
