reset-1: one synchronizer stage for both copies of a reset fails the crossings check
====================================================================================

release 1.5 decided each transfer inside from the inside's own copy of the handshake,
which the reset cleared two edges after the pins' copy, and its two synchronizers of
one pin sampled the pin separately. The first mend (1fd9ccb) gave each pin one
synchronizer whose first stage alone sampled it, with the synchronous copy's stage and
the asynchronously cleared copy's stage both following it, so that both copies left
reset at the same edge. The release run on it was started at 16:05.

Before routing, signoff's crossings check was run on a database written from
1fd9ccb's synthesized netlist (``signoff run ... --only crossings`` on a copy of the
configuration naming that database)::

   fail reset/rst_core_n: rst_cfg_n to u_rst_cfg.capture_reg: stage 1 of 2
   (u_rst_cfg.capture_reg) must feed one flip-flop of its own clock and nothing else,
   and feeds u_rst_cfg.release_async_reg, u_rst_cfg.release_sync_reg, rst_core_n to
   u_rst_core.capture_reg: stage 1 of 2 (u_rst_core.capture_reg) must feed one
   flip-flop of its own clock and nothing else, and feeds u_rst_core.release_async_reg,
   u_rst_core.release_sync_reg

A first stage that feeds two flops can hand them different values when it settles
late, which is the fault that the structure was meant to remove, so the check is
right. The release run was stopped at placement.

The fix (0506173) keeps the two two-stage synchronizers of release 1.5, which pass the
check, and makes the order of their release harmless instead: the flops that drive
the handshake pins take the synchronously asserted reset into their next state, so
no ready or valid rises before the inside has left reset, and while only the inside
is out of reset the pins show no transfer, from which every transfer is decided. On a
database written from 0506173's synthesized netlist the same check passed::

   pass reset/rst_core_n: 6 crossings

The reset-cut bench's release runs force one synchronizer's output one edge late and
require one transfer and one response after it (doc/verification.rst). Not checked
here: anything but crossings on either netlist; the layout is release-16's.
