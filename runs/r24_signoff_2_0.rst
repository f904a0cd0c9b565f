R24 whole sign-off run of release 2.0
=====================================

``signoff run signoff/lahti_bcd.toml -j 10 --record`` was run on commit ``9ab0b3e`` in a separate work tree whose ``build/flow`` and ``build/release_1_0`` were those of R22 (the layout of the same scripts) and release 1.0's routed layout built from its release commit. It ended in SIGNOFF PASS with 30 checks passed, in 33 minutes, and wrote the figures of release 2.0 into ``runs/signoff.csv``, which replace those of releases 1.0 and 1.1. The lock comparison was not applicable in that work tree, which has no locked limits folder beside it. A first attempt on commit ``9fb7a5a`` was stopped after 68 minutes, because its bench, coverage, mutant and gate-level builds each spent over half an hour on one function of the old bench dispatch (commit ``9ab0b3e``)::

    PASS  frozen       4 of 4 items passed, 310 s
    PASS  bench        16 of 16 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 1141 s
        note: survivor 27 (all): rtl/bcd_polar_ctrl.sv:215: 'lvl >= 4'd2' stuck at 1 as the condition of 'end else if (lvl >= 4'd2) begin', in the logic of u_polar.u_ctrl.n_lvl
        note: survivor 97 (control): rtl/bcd_viterbi.sv:122: 'state == REORDER' stuck at 1, in the logic of u_viterbi.reorder_write
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  faults       24 of 24 items passed, 795 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lahti_bcd: 30 passed; not applicable: lock, rebuilt, levels, record

The project's own checks then ran on the same layout with the run's parasitics (``make signoff-scripts``)::

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1183 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.472 ns, worst skew 0.347 ns
    pass  utilization   utilization 51.93 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    pass  spare-cells   35 groups, 945 cells with their ties, 70 flops on clock nets
    pass  port-model    worst setup 0.797 ns, worst clock to output 1.012 ns (limits 1.0, 2.0)

.. list-table:: Release 1.1 (R16, R17) against release 2.0 (R22, R24)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``cfg_*`` setup, slow model (worst, ``cfg_req``)
     - 3.40 ns
     - 0.70 ns at the table's first entry, 0.80 ns judged
   * - ``cfg_*`` clock to output, slow model (worst)
     - 2.98 ns (``cfg_ack``)
     - 0.92 ns at the first entry, 1.01 ns judged (``cfg_rdata[8]``)
   * - worst setup slack, func, slow
     - +0.243 ns
     - +0.211 ns
   * - worst hold slack, slow and fast
     - +0.263 ns, +0.063 ns
     - +0.348 ns, +0.123 ns
   * - worst setup slack, shift, slow
     - not recorded
     - +0.909 ns
   * - ``clk`` insertion delay at slow, max and mean, and skew
     - 2.341 ns, 2.080 ns, 0.358 ns
     - 2.472 ns, 2.277 ns, 0.347 ns
   * - bank clock pin to capture flops, slow, worst
     - 0.107 ns (bank 0), 0.081 ns (bank 1)
     - 0.048 ns (bank 0), 0.074 ns (bank 1)
   * - ``cfg_clk`` mean arrival at slow
     - 0.67 ns (model path)
     - 0.503 ns
   * - power on the workload
     - 30.63 mW
     - 30.69 mW (clock 7.00 mW)
   * - static IR drop
     - 0.049 % (0.59 mV)
     - 0.066 % (0.79 mV)
   * - cells synthesized (sign-off's count)
     - 55,556
     - 55,556
   * - cells placed in the finished layout
     - 68,685
     - 71,243, of them 945 spare and tie cells of the groups
   * - cell area
     - 1,094,305 um2
     - 1,114,089 um2
   * - spare cells and their area
     - none
     - 35 groups, 945 cells, 11,748 um2
   * - starting utilization, and utilization of cells and macros in the finished core
     - 51.93 %, 60.4 %
     - 51.93 %, 61.1 %
   * - wire length
     - 4.65 m
     - 4.84 m
   * - coverage, lines and branches
     - 100 %, 99.0 %
     - 100 %, 99.0 %
   * - mutants, all and control
     - 96.7 %, 95 %
     - 96.7 %, 95 %
   * - planted faults
     - 17 of 17
     - 24 of 24

The worst setup path now runs from path 2's node register into the list sort's comparison register (+0.211 ns), followed by the survivor memory's read (+0.255 ns) and bank 1's reads (+0.262 ns); in release 1.1 it ran from the polar control's level register into path 0's write data (``make worst-paths``). The register port's crossings, about 1,400 um long, have over 7 ns of slack against their 8.138 ns bound, taken on the finished layout with the flow's extraction::

    crossing cfg_clk -> clk slow: worst slack 7.076 ns at u_cfg_port.creq_wdata[15]$_DFFE_PP0P_/D, arrival 0.727 ns
    crossing clk -> cfg_clk slow: worst slack 7.057 ns at u_cfg_port.cfg_rdata[12]$_DFFE_PP0P_/D, arrival 0.742 ns
    crossing cfg_clk -> clk fast: worst slack 7.702 ns at u_cfg_port.creq_wdata[15]$_DFFE_PP0P_/D, arrival 0.305 ns
    crossing clk -> cfg_clk fast: worst slack 7.699 ns at u_cfg_port.cfg_rdata[10]$_DFFE_PP0P_/D, arrival 0.308 ns

In shift mode the worst setup slack is the recovery of ``u_sched.desc_hi[22]`` from ``rst_n`` (+0.909 ns, +0.982 ns in release 1.0). The static drop rose with the denser clock tree around the spare flops and the longer wiring, and stays far below 3 %.

Not run: the density rules and the kit's extra DRC rules, and DRC and LVS inside the SRAMs, as in the earlier releases.
