R47 the whole sign-off of release 3.1's layout
==============================================

A first whole sign-off of run E's layout (commit ``d24a0f6``) was stopped after its crossing check failed on two structures of the mends. The flop of the bank drivers' reset copy sampled the first stage of ``u_core_reset`` beside the second stage, and a first stage may feed one flop only::

    fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.g_edge.edge_stage, u_core_reset.stage2

and the term of the link reset that the acknowledge had taken made ``cfg_ack`` and ``cfg_rdata`` reset crossings (``stage 1 of 2 (u_cfg_port.cfg_ack) must feed one flip-flop``). Two flops sampling one first stage can resolve a metastable release apart, the very fault that the register port's mend removes. Commit ``fa3b6dd`` has the copy's flop sample the last stage, takes the drivers' reset as the OR of that flop and the last stage, which falls at the first edge after the pin and rises with the core reset, and opens the bank enables with the flop alone. It drops the acknowledge's term, which the take's term already makes needless. On a layout of that RTL the crossing check passed, the bank reset check, the unit benches, the locked bench and the lock-step run passed, and the clock tree needed R46's run K.

The whole sign-off then ran on run K's layout (commit ``ba79f2e``) with ``--record`` (``signoff run signoff/lahti_bcd.toml --record -j 12``) and passed every check, the 56 planted faults among them, and wrote its figures into ``runs/signoff.csv``::

    PASS  crossings    6 of 6 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 827 s
            note: survivor 28 (all): rtl/bcd_polar_ctrl.sv:216: 'lvl >= 4'd2' stuck at 1 ... u_polar.u_ctrl.n_lvl
            note: survivor 97 (control): rtl/bcd_viterbi.sv:123: 'state == REORDER' stuck at 1 ... u_viterbi.reorder_write
    PASS  faults       56 of 56 items passed, 711 s
    figures: bench_nr_decode_cycles=1969 synth_cells=56820 ... cell_area_um2=1.1408e+06 wire_length_um=4.9572e+06 power_mw=19.451 period_ns=8.138 setup_slack_ns=0.29499 hold_slack_ns=0.084709 ...
    SIGNOFF PASS lahti_bcd: 31 passed; not applicable: rebuilt, levels, record

The project's own checks, the placement checks, the footprint comparisons with release 2.1 and the views check ran on the same layout::

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1185 (clk), 1 x 83 (cfg_clk)
    pass  clock-report  limits met at 3 corners, worst insertion 2.488 ns, worst skew 0.201 ns
    pass  bank-reset    no asynchronous reset reaches the 280 bank input pins
    pass  port-model    worst setup 0.976 ns, worst clock to output 0.968 ns (limits 1.0, 2.0)
    pass  idle-power    2.0515 mW idle at the typical corner, 0 pins without activity over 2500 clk cycles (limit 6.281 mW)
    signoff-scripts: 10 passed, 0 failed
    footprint: pass, 2 supply pins (VDD, VSS) with 97 shapes on TopMetal1, die (0 0) (2388.96 1194.48) um as in build/release_2_1/src/build/eco/flow/final.def
    footprint: pass, 225 pins (2 supply pins with 97 shapes), 320 pin shapes, 538 obstruction shapes as in build/release_2_1/src/build/eco/flow/views/lahti_bcd.lef
    check_floorplan: build/flow/placed.def holds to the floorplan and scan targets
    corner slow: PASS, 219 budgeted ports within 0.02 ns
    corner fast: PASS, 219 budgeted ports within 0.02 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (R43)
     - Release 3.1 (R47)
   * - workload power
     - 18.76 mW
     - 19.45 mW
   * - idle power
     - 1.93 mW
     - 2.05 mW
   * - setup slack, slow corner
     - +0.473 ns
     - +0.295 ns
   * - hold slack, fast and slow corners
     - +0.073, +0.254 ns
     - +0.085, +0.228 ns
   * - ``clk`` insertion, max and mean, and skew at the slow corner
     - 2.691, 2.529, 0.325 ns
     - 2.488, 2.383, 0.201 ns
   * - bank gaps
     - 0.064, 0.135 ns
     - 0.036, 0.052 ns
   * - register port model, setup and clock to output
     - 0.82, 1.05 ns
     - 0.98, 0.97 ns
   * - static IR drop
     - 0.031 %
     - 0.036 %
   * - cells, synthesized and placed
     - 55,261 and 70,018
     - 56,820 and 72,694
   * - coverage, lines and branches
     - 100 %, 97.0 %
     - 100 %, 96.8 %
   * - spare cells
     - 32 groups, 864 cells, 64 flops
     - 36 groups, 972 cells, 72 flops

The workload power rose by 0.7 mW, of which 4.46 mW is now the clock network's share. Release 3.0's split by group was not recorded, so the cause of the rise was not measured. Branch coverage fell by 0.2 points, and the arms that are no longer reached were not read. The setup slack fell with the earlier tree and stays positive at every corner in both modes. In the views check every budgeted port, ``llr_valid`` among them, now agrees within 0.02 ns at both corners. The kit's extra DRC rules were not run in this record, and the sign-off ran its main rules.
