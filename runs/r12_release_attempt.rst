R12 release runs on the R09 layout
==================================

Two release runs were made on commit ``1b14a7f``, whose layout is that of R09, side by side. The recorded figures had first been renewed for that layout by a run of the layout and timing checks with ``--record``, because a release run compares with the record and cannot write it.

* ``signoff run signoff/lahti_bcd.toml --release`` in the working checkout, then ``make signoff-scripts``. It took 5,142 s and ended in SIGNOFF PASS with 31 checks passed, the lock comparison among them, and nothing on a pending list. The seven planted faults were all caught (``faults 7 of 7 items passed``) and ``record`` passed 16 of 16 figures.
* ``make signoff`` in a fresh clone with an empty build folder and an empty home directory. It rebuilt every stage in about five minutes and ended in SIGNOFF PASS with 30 checks passed (the lock comparison is not applicable without the locked folder beside the clone), in 4,087 s, with the same figures: setup slack +0.165 ns, hold slack +0.062 ns, 1.0934e6 um2 of cells, 30.60 mW.

Both then failed the project's own clock report, with the same figures::

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    FAIL  clock-report  see build/checks/clock-report.log
    pass  utilization   utilization 51.84 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk

    clock clk: insertion delay 2.236 ns max, 2.076 ns mean (limit 2.7), skew 0.253 ns (limit 0.6)
    bank u_llr_bank0.u_macro: clock pin at 2.236 ns, 128 capture flops, worst gap 0.118 ns at u_llr_port0.engine_capture\[44\]$_DFF_PP0_ (limit 0.2)
    bank u_llr_bank1.u_macro: clock pin at 2.215 ns, 128 capture flops, worst gap 0.201 ns at u_llr_port1.engine_capture\[61\]$_DFF_PP0_ (limit 0.2)
    clock report: a clock limit is not met

Bank 1's clock pin arrived 0.201 ns after the earliest of its capture flops at the slow corner, against the specification's 0.2 ns (0.158 ns typical, 0.134 ns fast). The clock-tree stage had left that gap at 0.055 ns on its placement estimates. The tree feeds the pin through a leaf buffer at (316, 438) um, south of the survivor memory, from a buffer at (159, 949) um north of it, and the routed wire between them runs round the survivor memory, where the estimates take a straight wire. In the R07 layout the same gap was 0.085 ns. The pin's branch came out 0.28 ns later than estimated and the flops' branches 0.08 ns later. The release was therefore not declared on this layout, and the fix is in run R13.
