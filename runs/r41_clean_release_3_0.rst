R41 release 3.0 signed off from a clean checkout
================================================

``make signoff`` ran on a clean clone of commit ``4478343``, beside the locked limits, with an empty build folder and an empty home folder. It synthesized and laid out release 3.0 and wrote its views, built release 2.1's finished layout and views from commit ``84d87b1`` (``make release-2.1``) as the start of the footprint checks, ran the whole sign-off with the release bars, the project's own checks and both footprint comparisons, and exited 0 after 2,881 s. The routed DEF and netlist equal those of R40 byte for byte, and the GDS differs only in its header times::

    SIGNOFF PASS lahti_bcd: 32 passed; not applicable: rebuilt, levels
    figures: bench_nr_decode_cycles=1969 synth_cells=55261 ... power_mw=18.785 period_ns=8.138 setup_slack_ns=0.39081 hold_slack_ns=0.073508
    PASS  faults       53 of 53 items passed, 924 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s

    pass  clock-report  limits met at 3 corners, worst insertion 2.679 ns, worst skew 0.275 ns
    pass  metal-revision both tie cells and their nets, 3 readers
    pass  idle-power    1.9072 mW idle at the typical corner, 0 pins without activity over 2500 clk cycles (limit 6.281 mW)
    signoff-scripts: 9 passed, 0 failed
    footprint: pass, 2 supply pins (VDD, VSS) with 97 shapes on TopMetal1, die (0 0) (2388.96 1194.48) um as in build/release_2_1/src/build/eco/flow/final.def
    footprint: pass, 225 pins (2 supply pins with 97 shapes), 320 pin shapes, 538 obstruction shapes as in build/release_2_1/src/build/eco/flow/views/lahti_bcd.lef

Every check of the configuration passed, the goal of at most 26.0 mW among them (18.785 mW), with only project rows in ``tb/pending``, and the record check found every main figure within 2 % of R40's row in ``runs/signoff.csv``. The figures are those of R40. Release 3.0 is commit ``4478343``.

The kit's extra DRC rules, which the sign-off leaves out at this size, ran on R40's GDS, whose layout R41 rebuilt, with ``make drc-extra-rules`` (``signoff run`` of a copy of the configuration with ``extra_rules = true``, ``--only drc``) and found nothing::

    PASS  drc          3 of 3 items passed, 3224 s

The density rules were not run, and the SRAMs are black boxes to DRC and LVS, as in every release.
