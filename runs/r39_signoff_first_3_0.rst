R39 first sign-off run of release 3.0
=====================================

The whole sign-off ran with ``--record`` on the layout of R38 (sources of commit ``7157384``, with the fourteen gate faults and three hold-value faults of commit ``04dfc5b`` in the configuration as it stood at the run's start). The layout checks passed: DRC (main rules), LVS, routing, antenna, grid, IR drop, placement, macros, parasitics at three corners, slack (39 of 39 items, both modes), clocks, electrical, crossings, frozen (ports, pins, pin order and outline against release 2.1's finished layout), equivalence of the final netlist with the synthesized one and with the RTL, structure, size, gate-level runs (24 of 24, three random starts and all ones, on the synthesized and the final netlist) and power (18.975 mW). Three checks failed on one run::

    FAIL  bench        15 of 16 items passed
          fail run/test=random,seed=2: BENCH FAIL: job tag 1 (nr_list_pbch_k56_e864_fail): verdict 1 path 0 metric 356, expected 1 0 353 (cycle 4689, 38155.013 ns)
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  goals        3 of 4 items passed
          fail pending/power_mw: nothing fails under the pending row lahti_bcd:goals:power_mw: remove the row

The project's simulator had passed the same run, and so had the lock-step comparison with release 2.1. The sign-off's simulator failed it on the RTL alone, not on either netlist. A trial with the engine gates held open passed, and so did one without engine gates, while trials that put the memories' clocks back on the free clock or took the scheduler's neighbours' gates out still failed. Waveforms of the failing run against the one without engine gates showed the cause: the polar engine's path pointers and path metrics sat at zero through the first job instead of at their reset values. The bench holds ``rst_n`` low from time zero, so the reset pin never falls, and that simulator applies the asynchronous reset branch of a register only at an edge of its clock or reset. The polar gate's enable was low through the reset, so the engine saw no clock edge until its first start, and its registers kept their start values. The flops of the layout clear on the level of their reset pin, so the hardware is not affected, but release 2.1's engine, on the free clock, left reset at its reset values in every simulator.

Every new gate's enable now includes the synchronized core reset, so that each gated register sees the clock while it is held in reset, as on the free clock. The head fields' gate takes their own load condition, ``~own_next``, as finding P5 asked (the RTL of ``7157384`` still had the comparison). With these changes the twelve runs pass in the sign-off's simulator, built with the sign-off's options outside the project, in the project's simulator, and in the lock-step comparison. The seventeen faults were made again on the changed enables and each was seen to fail its run. The power goal's row was removed from ``tb/pending``. The figures of this run were not kept in ``runs/signoff.csv``, since the layout is built again.
