R30 clean-checkout release run of releases 2.0 and 2.1
======================================================

``make signoff`` was run in a fresh clone of commit ``84d87b1``, placed beside the locked limits folder so that the lock is compared, with an empty build folder and an empty home folder, on a machine whose build cache was empty. It synthesized the RTL, built release 2.0's layout and views at the pinned eight threads, built release 1.0's routed layout from commit ``6bfb631`` (``make release-1.0``), built the patched copy, ran release 2.1's metal-only stage on release 2.0's finished layout and wrote its views (``make eco-views``), synthesized the patched RTL alone (``make eco-synth``), and then ran the whole sign-off of each release with the release bars, one after the other (``signoff run signoff/lahti_bcd.toml --release -j 12``, then ``signoff run signoff/lahti_bcd_2_1.toml --release -j 12``), the project's own checks on both layouts, the equivalence proof of the routed ECO netlist and the two footprint comparisons. It ended with exit status 0 after 4,362 s. The extra-rules DRC run of R32, two compiles of the bench for R33 and the CI run of R31 shared the machine during parts of it, so its times are longer than R25's.

Release 2.0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 352 s
    PASS  slack        39 of 39 items passed, 340 s
    PASS  drc          3 of 3 items passed, 988 s
    PASS  lvs          12 of 12 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  faults       24 of 24 items passed, 954 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lahti_bcd: 32 passed; not applicable: rebuilt, levels

Release 2.1::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  frozen       7 of 7 items passed, 418 s
    PASS  drc          3 of 3 items passed, 1198 s
    PASS  lvs          12 of 12 items passed, 1099 s
    PASS  mutants      2 of 2 items passed, 1157 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       12 of 12 items passed, 17 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lahti_bcd-2_1: 32 passed; not applicable: rebuilt, levels

Release 2.1's run counts 32 checks where R28 counted 31, since ``record`` now compared the run with the rows that R28 wrote into ``runs/signoff.csv``. The own checks passed on each layout (``signoff-scripts: 7 passed, 0 failed`` twice), the same lines as R25 for release 2.0 and as R29 for release 2.1::

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1183 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.471 ns, worst skew 0.345 ns
    pass  utilization   utilization 51.93 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    pass  spare-cells   (2.0) 35 groups, 945 cells with their ties, 70 flops on clock nets
    pass  spare-cells   (2.1) the same, 15 used (sdfrbpq_1 1, a21oi_1 5, nand2_1 1, nor3_1 1, inv_1 7), 685 left
    pass  port-model    worst setup 0.816 ns, worst clock to output 1.010 ns (limits 1.0, 2.0)
    make eco-equivalence: the routed ECO netlist proved equal to the patched RTL
    footprint: pass, 2 supply pins (VDD, VSS) with 97 shapes on TopMetal1, die (0 0) (2388.96 1194.48) um
      as in build/release_1_0/src/build/flow/final.def
    footprint: pass, 225 pins (2 supply pins with 97 shapes), 320 pin shapes, 538 obstruction shapes as in
      build/flow/views/lahti_bcd.lef

Every figure of the sign-off's reports equals that of R25 (release 2.0) and R28 (release 2.1): setup slack +0.205 and +0.203 ns at the slow corner, hold slack +0.068 ns at the fast corner for both, wire 4,817,384 and 4,820,966 um, power on the workload 30.776 and 30.779 mW, static drop 0.087 %, 69,909 placed cells with 1,106,113 um2 for both, and ``nets_rerouted`` 55 for release 2.1. The content hashes (SHA-256, first 16 digits) of this run's finished files are below. A GDS file carries the time at which it and each of its cells were written, so its hash differs between builds of the same layout, and later runs compare the DEFs and the GDS records other than those times (R35)::

    build/flow/final.def       b51a86586f62401e      build/flow/final.gds       b386d1fa84097d2c
    build/eco/flow/final.def   3e4a64d143de02dd      build/eco/flow/final.gds   659646c8fccdfebf

DRC ran the kit's main rules in both sign-off runs; its extra rules ran on release 2.1's GDS in R32. The density rules were not run, and the SRAMs are black boxes to DRC and LVS.
