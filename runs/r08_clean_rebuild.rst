R08 rebuild of R07 from a clean checkout
========================================

``make signoff`` was run in a fresh clone of commit ``90c4af2`` (the R07 commit with one more interface sentence) with an empty build folder and an empty home directory. It rebuilt every stage from synthesis to the GDS and the hand-off views, ran the whole sign-off with the planted faults and then the project's own checks, in 4,988 s with eight layout threads::

    PASS  faults       4 of 4 items passed, 1350 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lahti_bcd: 30 passed; not applicable: lock, frozen, rebuilt, levels
    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.430 ns, worst skew 0.230 ns
    pass  utilization   utilization 51.84 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    signoff-scripts: 5 passed, 0 failed

The record check compared the run with ``runs/signoff.csv`` as written by R07 and passed, and the figures equal those of R07 (setup slack 0.18869 ns, hold slack 0.10952 ns, 1.1166e+06 um2 of cells, 4.731e+06 um of wire, 30.745 mW). The lock comparison was not applicable in that clone, which had no locked limits folder beside it, and it passed in R07.
