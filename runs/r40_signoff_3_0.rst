R40 whole sign-off run of release 3.0
=====================================

The layout was built again from commit ``0511dc7``, whose gates include the core reset and whose head fields' gate takes ``~own_next`` (R39), and the whole sign-off ran on it with ``--record`` (``signoff run signoff/lahti_bcd.toml --record -j 12``). It wrote release 3.0's figures into ``runs/signoff.csv`` under ``lahti_bcd``, where release 2.0's had stood, and left release 2.1's rows as they were. Thirty checks passed, and the fault check failed because eight older fault patches of the scheduler no longer applied to its text::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        3 of 3 items passed
    ERROR faults       45 of 53 items passed
          error held_abort_untagged: patch exited with 1: 1 out of 2 hunks FAILED
    SIGNOFF FAIL lahti_bcd (not signed off): 30 passed; failed: faults

The eight (``held_abort_untagged``, ``rejected_sees_pop``, ``rejected_no_reset``, ``reset_in_range``, ``lap_clear_ignored``, ``lap_clear_wins``, ``id_metal_revision_0`` and ``lap_overrun_kept_by_core_reset``), and four more that applied only with fuzz, were written again with the same change on the gated scheduler, and each failed its run with the patch and passed without. ``id_metal_revision_0`` now ties the revision to 0 in ``ID`` in place of the old parameter. The fault check alone then passed on the same layout (``signoff run signoff/lahti_bcd.toml --only faults``)::

    PASS  faults       53 of 53 items passed, 1064 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R28)
     - Release 3.0 (R40)
   * - workload power, typical corner
     - 30.779 mW
     - 18.785 mW
   * - of it clock, sequential, combinational, macro
     - 7.025, 13.975, 4.045, 5.733 mW
     - 4.219, 6.433, 3.801, 4.332 mW
   * - idle power, ``make idle-power``
     - 12.562 mW (R37)
     - 1.907 mW
   * - setup slack, slow corner
     - +0.203 ns
     - +0.391 ns
   * - hold slack, fast corner
     - +0.068 ns
     - +0.074 ns
   * - synthesized cells, placed cells
     - 55,605, 69,909
     - 55,261, 69,969
   * - cell area
     - 1,106,113 um2
     - 1,110,266 um2
   * - ``clk`` insertion delay max and mean, skew, slow corner (``make clock-report``)
     - 2.471, 2.277, 0.345 ns
     - 2.679, 2.513, 0.275 ns
   * - bank clock pin to its capture flops, slow corner
     - 0.059, 0.090 ns
     - 0.059, 0.139 ns
   * - wire length
     - 4,820,970 um
     - 4,733,190 um
   * - static IR drop on the workload
     - 0.087 %
     - 0.035 % (0.415 mV)
   * - lines and branches covered
     - 100 %, 99.0 %
     - 100 %, 97.0 %
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same two survivors

.. list-table:: Power by unit, each with its clock branch and gates (mW, typical corner, R37 and R40)
   :header-rows: 1

   * - Unit
     - Workload, 2.1
     - Workload, 3.0
     - Idle, 2.1
     - Idle, 3.0
   * - polar engine and path memories
     - 10.80
     - 11.25
     - 2.68
     - 0.01
   * - Viterbi engine and survivor memory
     - 1.29
     - 0.32
     - 0.64
     - 0.00
   * - scheduler
     - 5.14
     - 0.47
     - 3.23
     - 0.25
   * - result unit
     - 2.78
     - 0.09
     - 1.96
     - 0.06
   * - ingest
     - 1.30
     - 0.69
     - 0.59
     - 0.04
   * - register port
     - 0.71
     - 0.37
     - 0.44
     - 0.20
   * - LLR banks and their ports
     - 5.64
     - 4.17
     - 0.11
     - 0.09
   * - trunk of ``clk``
     - 2.64
     - 0.79
     - 2.64
     - 0.79
   * - spare cells, resets and ties
     - 0.47
     - 0.64
     - 0.27
     - 0.45
   * - total
     - 30.78
     - 18.79
     - 12.56
     - 1.91

The workload fell by 39 % and the idle power by 85 %. The insertion delay rose by 0.21 ns, because the engines' sinks now sit behind two gates, and it keeps 21 ps under its 2.7 ns cap at the slow corner. The ten branches that the coverage check newly finds unreached are the load conditions that each gated register keeps in front of ``D``: behind its gate the register sees an edge only when the condition, or the core reset, holds. The eleventh is the idle Viterbi engine's wait for ``job_start``, which its gate no longer clocks.

The new gates' enables were timed apart, with the timer on the sign-off's slow parasitics, the views' functional constraints and the 5 % derates. The engine gates' enables keep +1.146 ns (polar) and +1.249 ns (Viterbi) of setup slack, above the plan's floor of 1.0 ns, and the leaf gates +1.473 ns (``u_beat_gate``, from ``llr_valid``) to +3.909 ns (``u_head_gate``). The engine enables use about 5.2 ns of the 6.4 ns that the plan left them, more than its estimate, because ``start_now`` is formed in the scheduler and crosses the die to each gate.

The project's own checks passed on this layout (``make signoff-scripts``)::

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1184 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.679 ns, worst skew 0.275 ns
    pass  utilization   utilization 51.97 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    pass  spare-cells   32 groups, 864 cells with their ties, 64 flops on clock nets
    pass  port-model    worst setup 0.813 ns, worst clock to output 1.031 ns (limits 1.0, 2.0)
    pass  metal-revision both tie cells and their nets, 3 readers
    pass  idle-power    1.9072 mW idle at the typical corner, 0 pins without activity over 2500 clk cycles (limit 6.281 mW)

The footprint comparisons passed against release 2.1: the supply pins (97 shapes on TopMetal1) and the die equal release 2.1's, and so does the whole abstract, 225 pins, 320 pin shapes and 538 obstruction shapes. The views were written (``make views``) and checked once against the flat block (``make views-check``). Pins agree with the GDS in name, layer and position. Every budgeted port agrees within 0.02 ns at both corners but ``llr_valid``, whose hold slack is 0.044 ns lower in the slow model and 0.020 ns lower in the fast one, on the safe side as in every release. The spare cells form 32 groups with 864 cells, against 35 groups and 945 cells in release 2.0, by the same rule: the finer grid over the scheduler and the register port's core end gives 8 points in place of 11, because their registers span other boxes in this placement.
