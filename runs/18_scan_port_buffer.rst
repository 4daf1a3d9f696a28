Run 18: a scan port buffer and the pad at the mux
=================================================

The scan port drove four ``BUFx12f`` cells (9 fF) and reached the chain
heads 24 ps after its pin, against 2 ps behind a functional port buffer.
A ``BUFx4`` port buffer now fed the ``aclk`` mux and the chain heads, and
the write-lead pad stood at the DFI mux, to drive the wire to the root.

The port buffer moved the load instead of removing it. ``aclk``'s scan
path gained 3 ps and the DFI branches lost 6 ps to the extra stage, so it
was taken out again. The pad at the mux took the DFI mux from 62 to 46 ps,
a net gain of about 9 ps on the DFI trees, and stayed. ``dfi_clk1`` was
again one pad short in functional mode, 10.3 ps off ``aclk`` at SS. The
run was not routed.
