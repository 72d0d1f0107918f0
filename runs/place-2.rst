place-2: the flow's own placement at eight threads
==================================================

``make report`` ran from synthesis through the report stage on the RTL of commit
3f77439, with ``THREADS=8``. Before this run the placement stage gained a balanced
buffer tree on every non-clock net of more than 200 loads, built ahead of timing-driven
placement. Without it, on a netlist of the same size, the first ``repair_design`` after
global placement spent 21 minutes chaining buffers along ``scan_en`` and the two reset
nets, and with ``set_max_fanout 20`` in the SDC it had not finished after 30 minutes.
With the trees the same repair took 64 s, so the SDC sets no fanout limit.

Here the trees took ``scan_en`` (8,624 loads), ``rst_core_async_n`` and two reset-bypass
nets, in under 2 s::

    fanout: scan_en level 1, 512 buffers
    fanout: scan_en level 2, 32 buffers
    fanout: scan_en level 3, 2 buffers
    place: 441.37 s elapsed, 877908 kB peak

Timing was good, but the report stage's electrical check listed 71 violations::

    u_ldpc.u_par_o.u_macro/addr1[8]         0.75    0.99   -0.24 (VIOLATED)
    u_bil.u_fb1.u_macro/dout1[5]            0.03    0.04   -0.01 (VIOLATED)

The slew failures were one tie cell (``hilomap -singleton``) driving 24 constant SRAM
pins across both parity macros, which the resizer leaves alone. The capacitance failures
were SRAM read-data nets whose repair buffers detailed placement had moved up to
223 um, out of the macro keep-outs. Both are fixed in place-3.

Not checked: clock tree, routing, congestion.
