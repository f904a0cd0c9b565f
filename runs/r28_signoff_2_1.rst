R28 whole sign-off run of release 2.1
=====================================

``signoff run signoff/lahti_bcd_2_1.toml -j 12 --record`` on commit ``f7baca2`` (the ECO layout of R27, identical in DEF and netlist to the one R27 recorded), which wrote release 2.1's rows of ``runs/signoff.csv``. It ended in SIGNOFF PASS with 31 checks passed, ``rebuilt`` and ``levels`` not applicable, and ``record`` not compared since the run wrote it, in 1,024 s::

    PASS  bench        16 of 16 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  frozen       7 of 7 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  lvs          12 of 12 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       12 of 12 items passed, 46 s
    SIGNOFF PASS lahti_bcd-2_1: 31 passed; not applicable: rebuilt, levels, record

An earlier attempt on commit ``4953dba`` failed the ``design`` check at once (``bench/runs: 13 runs (at most 12)``), because the lap overrun parts had a run of their own. They now open the ``descriptors`` run, and the attempt was stopped.

The ``[frozen]`` table held every item against release 2.0's finished DEF::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, clock_tree 0 changes, base_layers 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 55

and the goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 (at most 0), ``nets_rerouted`` 55 (at most 60), ``placed_cells`` 69,909 (exactly). The twelve planted faults were each caught by their bench run. The mutation check drew 30 mutants over all modules and 20 in control from the patched copy, and the survivors are the two of release 2.0, the ``n_lvl`` comparison of the polar schedule and ``reorder_write`` (*Verification*, section *Mutation check*). DRC ran the kit's main rules; the extra rules and density were not run, and the SRAMs are black boxes to DRC and LVS.

Release 2.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R25)
     - Release 2.1 (R28)
   * - setup slack, slow corner
     - +0.205 ns
     - +0.203 ns
   * - hold slack, slow and fast corners
     - +0.222 ns, +0.068 ns
     - +0.222 ns, +0.068 ns
   * - setup and hold slack in shift, slow and fast
     - +0.925 ns, +0.068 ns
     - +0.925 ns, +0.068 ns
   * - ``clk`` latency, mean (sign-off), and skew
     - 2.1684 ns, 0.328 ns
     - 2.1687 ns, 0.328 ns
   * - placed cells, cell area
     - 69,909, 1,106,113 um2
     - 69,909, 1,106,113 um2
   * - wire, vias
     - 4,817,384 um, 530,107
     - 4,820,966 um, 530,339
   * - power on the workload, static drop
     - 30.776 mW, 0.087 % (1.04 mV)
     - 30.779 mW, 0.087 % (1.04 mV)
   * - synthesis of the RTL alone
     - 55,563 cells
     - 55,605 cells (patched copy)
   * - coverage, mutants
     - 100 % / 99.0 %, 29 of 30 and 19 of 20
     - 100 % / 99.0 %, 29 of 30 and 19 of 20
   * - planted faults
     - 24 of 24
     - 12 of 12 (the change's)
   * - DRC, LVS
     - pass, main rules
     - pass, main rules
