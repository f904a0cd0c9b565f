R06 rebuild from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit ``da1f8a3`` with an empty build folder and an empty home directory. It rebuilt every stage from synthesis to the GDS and the hand-off views, ran the whole sign-off and then the project's own checks, in about 52 minutes with eight layout threads::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lahti_bcd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pass  scan-shift    8 chains shifted, lengths 7 x 1184 (clk), 1 x 82 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.610 ns, worst skew 0.415 ns
    pass  utilization   utilization 51.79 % (target 52.0 +- 0.5): pass
    signoff-scripts: 4 passed, 0 failed

The figures equal those of R05 to the last digit (setup slack 0.1156 ns, hold slack 0.058349 ns, 1.1057e+06 um2 of cells, 4.8796e+06 um of wire, 30.04 mW), so the flow repeats exactly at a fixed thread count. The lock comparison was not applicable in that clone, which had no locked limits folder beside it, and it passed in R05. The record check compared the run with ``runs/signoff.csv`` as committed before R05 and passed within its 2% bounds.
