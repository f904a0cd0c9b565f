R48 release 3.1 signed off from a clean checkout
================================================

``make signoff`` ran on a clean clone of commit ``0aa4f76``, beside the locked limits, with an empty build folder and an empty home folder, and exited 0 after 2,025 s. It built release 3.1's layout and views, built release 2.1's finished layout from its commit, and ran the whole sign-off with the release bars, the project's own checks and both footprint comparisons. The routed DEF equals that of R47 byte for byte::

    PASS  faults       56 of 56 items passed, 671 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_nr_decode_cycles=1969 synth_cells=56820 ... cell_area_um2=1.1408e+06 wire_length_um=4.9572e+06 power_mw=19.451 period_ns=8.138 setup_slack_ns=0.29499 ...
    SIGNOFF PASS lahti_bcd: 32 passed; not applicable: rebuilt, levels

    pass  clock-report  limits met at 3 corners, worst insertion 2.488 ns, worst skew 0.201 ns
    pass  bank-reset    no asynchronous reset reaches the 280 bank input pins
    pass  idle-power    2.0515 mW idle at the typical corner, 0 pins without activity over 2500 clk cycles (limit 6.281 mW)
    signoff-scripts: 10 passed, 0 failed
    footprint: pass, 2 supply pins (VDD, VSS) with 97 shapes on TopMetal1, die (0 0) (2388.96 1194.48) um as in build/release_2_1/src/build/eco/flow/final.def
    footprint: pass, 225 pins (2 supply pins with 97 shapes), 320 pin shapes, 538 obstruction shapes as in build/release_2_1/src/build/eco/flow/views/lahti_bcd.lef

Release 3.1 is commit ``0aa4f76``. The kit's extra DRC rules ran on the GDS of R47's layout (``make drc-extra-rules``, 2,247 s on four cores) and passed::

    PASS  drc          3 of 3 items passed, 2247 s
            note: density was not checked

That GDS and this run's have the same size and differ in 2,874 bytes. The first of them are the dates in the library header, and the rest were not examined. The placement checks ran on R47's layout, whose placement this run rebuilt unchanged. Density was not checked, and the SRAMs are black boxes to DRC and LVS.
