R19 clean-checkout sign-off of both releases
============================================

``make signoff THREADS=8`` was run in a fresh clone of commit ``5f8d237`` with an empty build folder and an empty home directory. It rebuilt release 1.0 from synthesis to the GDS and its views, derived the release 1.1 ECO from the patched RTL, laid it into the routed database of release 1.0 and wrote its views, ran the whole sign-off of both releases side by side (eight cores each), then the project's own checks on each layout and the equivalence proof of the routed ECO netlist. It ended with exit status 0 after 6,960 s, on a machine shared with a CI run and a review draw of mutants, so its times are longer than a run alone::

    SIGNOFF PASS lahti_bcd: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS  faults       17 of 17 items passed, 83 s
    PASS  frozen       7 of 7 items passed, 277 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS lahti_bcd-eco: 31 passed; not applicable: lock, rebuilt, levels

    release 1.0 layout
    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.342 ns, worst skew 0.359 ns
    pass  utilization   utilization 51.84 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    signoff-scripts: 5 passed, 0 failed

    release 1.1 layout
    pass  scan-shift    8 chains shifted, lengths 2 x 1187 (clk), 1 x 1189 (clk), 3 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.341 ns, worst skew 0.358 ns
    pass  utilization   utilization 51.93 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    signoff-scripts: 5 passed, 0 failed

The equivalence checker proved the routed ECO netlist equal to the patched RTL (verdict: equivalent, with ``scan_en`` held at 0). The ECO stage reported the same derivation as R15: the push enable gated by the new range register through one gate, 75 cells added and 14 removed, and 27,500 register inputs and outputs equal to the patched netlist on 131,072 patterns.

The layouts are those of the earlier runs: the finished DEF of release 1.0 and the finished DEF and netlist of release 1.1 have the same content hashes as those of R13 and R16. The figures of release 1.0 are those of R13 and R14; those of release 1.1 those of R16: setup slack +0.243 ns, hold slack +0.063 ns, 68,685 placed cells, 30.63 mW, a static drop of 0.049 % (0.59 mV), 75 cells added, 14 removed, none moved or resized, 189 nets rerouted, coverage 100 % of lines and 99.0 % of branches, and mutants 29 of 30 over all modules (one more proved equivalent) and 19 of 20 in control, with the same two survivors as release 1.0. The bench of release 1.1 now holds the part ``push_meets_pop`` (R18) and the ECO's sign-off plants 17 faults, all caught. The record check compared both runs with ``runs/signoff.csv`` and passed. The lock comparison was not applicable in the clone, which had no locked limits folder beside it.

A run on commit ``7d33946`` was stopped by hand during its sign-off, once the bench part of R18 had been added, so that one run would cover the final bench. Two attempts came after it. The first, on commit ``586db35``, stopped the ECO's bench, coverage, mutants, gate-level, power and drop checks at the bench build: the sign-off's simulator does not take an increment inside a function argument, which the project's simulator had accepted (fixed in ``e4debb2``). The second, on ``e4debb2``, was stopped after a review draw of mutants on the same bench (``signoff run signoff/lahti_bcd_eco.toml --only mutants --seed 2``) failed on the RTL as synthesis reads it: one trial of ``push_meets_pop`` planned its request edge one cycle late, because the sign-off's simulator gives ``$realtime`` only to the whole ns inside an expression (fixed in ``5f8d237``). Before the run above the patched bench of ``5f8d237`` was built as the sign-off builds it and its ``descriptors`` run passed with the same sweep as on the project's simulator. Release 1.0's sign-off in the first attempt had reached its bench check and passed every check it had finished.
