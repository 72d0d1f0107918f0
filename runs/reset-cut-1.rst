reset-cut-1: the reset-cut bench on the RTL before and after the mend, and the bench's new survivor
===================================================================================================

``make test-reset-cut`` was run on a copy of 486eb56's RTL (``RESET_CUT_RTL``) and on
0506173's. On 486eb56 five of the nine runs failed::

   FAIL reset_cut_tb cfg_cut: the held read of CNT_BLOCKS returns 0, 2 expected: the clear acted before its transfer
   FAIL reset_cut_tb core_cut: CNT_BLOCKS reads 2 during the reset, 1 or 0 expected: the refused last beat was counted

``cfg_release_async_late`` answered a write and a read that had not transferred and
then answered each again, and ``cfg_release_sync_late`` let the write transfer with no
response (``CTX_CFG`` read 0). The three core release runs and ``cfg_release_together``
passed on both RTLs. On 0506173 all nine pass.

``signoff run --only lock,design,bench,coverage,mutants`` on 0506173 passed (lines
99.9%, branches 99.8%, mutants 27 of 30, control 19 of 20) with one new survivor::

   survivor 21 (all): rtl/bicm_rst_sync.sv:28: u_rst_cfg_async.test_mode inverted as the
   condition of 'test_mode ? rst_in_n : stages[1]'

The inverted select releases the pin flops straight from the pin, which the ports
cannot show now that their next state waits for the other synchronizer. The reset-cut
bench then got a check that each copy of a reset leaves reset at a rising edge of its
clock. On a copy of the RTL with the select inverted in both asynchronously asserted
synchronizers, seven of the nine runs fail (81177a0). The four runs that force a copy
late are exempt from the check; the two that force the synchronous copy fail on their
count of edges from the pin, and the two that force the asynchronous copy pass. The main bench still lets the
mutant survive, and the known weaknesses list it.
