R16 sign-off of the release 1.1 ECO
===================================

The ECO layout of R15 was signed off with the bench, model and fault patches in place (commit ``01951d3`` for the first attempt, ``268df71`` for the second), with ``--record`` so that ``runs/signoff.csv`` holds the ECO's figures for later runs.

First attempt
-------------

The first run passed every check that ended, with the ``frozen`` table's ``except`` list in place::

    PASS  frozen       7 of 7 items passed, 260 s
        note: clock_tree: frozen.except allows 2 changes
        note: placement: frozen.except allows 14 changes
    PASS  bench        15 of 15 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 2352 s
    PASS  gatesim      24 of 24 items passed, 3567 s
    PASS  goals        6 of 6 items passed, 0 s

Its ``faults`` check then planted the fifteen faults of ``tests/faults/eco`` side by side, each with its own build of the sign-off's bench. Each build's last C++ file, the testbench's process of about 17 MB, took 2.8 GB to compile, so the fifteen took the machine's 47 GB and swapped to a standstill: after 80 minutes no build had ended. The run was stopped, and it wrote no record.

The faults are now planted as a patch of the patched copy and caught by a command, the ``descriptors`` run of the patched copy on the project's simulator (``make -C build/eco/src bench-descriptors``), which fails in under a second on each of them and passes on the clean copy. ``make signoff`` also gives each of its two sign-off runs 8 cores.

Second attempt
--------------

The second run, on commit ``268df71``, ended::

    PASS  frozen       7 of 7 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 1766 s
    PASS  lvs          12 of 12 items passed, 2179 s
    PASS  bench        16 of 16 items passed, 3434 s
    PASS  coverage     3 of 3 items passed, 3562 s
    PASS  slack        39 of 39 items passed, 3681 s
    PASS  gatesim      24 of 24 items passed, 3753 s
    PASS  drc          3 of 3 items passed, 3804 s
    PASS  mutants      2 of 2 items passed, 3908 s
    PASS  power        4 of 4 items passed, 3966 s
    PASS  ir           2 of 2 items passed, 4074 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       15 of 15 items passed, 17 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lahti_bcd-eco: 31 passed; not applicable: rebuilt, levels, record

Its figures are those of R15: setup +0.243 ns, hold +0.063 ns, 30.63 mW on the workload, 0.049 % static drop on VDD, coverage 100% lines, 99.0% branches, and the figures of ``frozen``: 75 cells added, 14 removed, 0 resized, 0 moved, 189 nets rerouted. ``runs/signoff.csv`` now holds the ECO's figures under ``lahti_bcd-eco``.

The project's own checks, run on the ECO layout with the parasitics of this run, passed::

    pass  scan-shift    8 chains shifted, lengths 2 x 1187 (clk), 1 x 1189 (clk), 3 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.341 ns, worst skew 0.358 ns
    pass  utilization   utilization 51.93 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk

Not run: ``make signoff`` from a clean checkout, which builds both releases and signs off both in one run. This run and R15 used the build folder in which ``make gds`` had rebuilt release 1.0's layout of R13 unchanged.
