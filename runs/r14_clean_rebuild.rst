R14 release rebuild from a clean checkout
=========================================

``make signoff`` was run in a fresh clone of commit ``bbe8369`` with an empty build folder and an empty home directory, side by side with the release run R13 in the working checkout. It rebuilt every stage from synthesis through the routing ECO to the GDS and the hand-off views, ran the whole sign-off with the planted faults, and then the project's own checks, in 3,977 s with eight layout threads::

    PASS  mutants      2 of 2 items passed, 1977 s
    PASS  faults       7 of 7 items passed, 1177 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lahti_bcd: 30 passed; not applicable: lock, frozen, rebuilt, levels
    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.342 ns, worst skew 0.359 ns
    pass  utilization   utilization 51.84 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    signoff-scripts: 5 passed, 0 failed

The figures are those of the release layout in R13: setup slack +0.243 ns, hold slack +0.063 ns, 68,624 cells of 1.0936e6 um2, 4.648e6 um of wire, 30.61 mW, and a static drop of 0.049 % on VDD. The record check compared them with ``runs/signoff.csv`` of commit ``1b14a7f`` and passed, within its 2 % (the setup slack is 0.078 ns above the recorded +0.165 ns, against a tolerance of 0.163 ns). The mutation check caught 29 of 30 mutants over all modules (one more proved equivalent) and 19 of 20 in control logic, and coverage was 100 % of lines and 99.0 % of branches. The lock comparison was not applicable in the clone, which had no locked limits folder beside it, and it passed in R13. The run shared the machine with R13, so its times are longer than a run alone.
