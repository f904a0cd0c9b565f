R05 macro clock pins and the passing sign-off
=============================================

R04 passed the sign-off command but missed the project's clock check at the slow corner: 0.706 ns of skew on ``clk`` and a 0.341 ns gap between bank 1's clock pin and one of its capture flops. The arrivals on the extracted layout showed why. The tree builder balances the seven SRAM clock pins apart from the registers and left them early (the survivor memory at 1.977 ns and the path memories at 2.08 to 2.22 ns, against 2.234 ns for the earliest register), and the clock-tree stage corrected only the two banks, against their capture flops' mean arrival, on placement estimates.

The clock-tree stage now delays every macro clock pin with ``sg13g2_buf_1`` cells until the latest of the flops that capture its data is within 0.08 ns (commit ``da1f8a3``). The layout was rebuilt from the tree on.

.. list-table::
   :header-rows: 1

   * - Slow corner, extracted
     - R04
     - R05
     - Limit
   * - insertion delay, max
     - 2.683 ns
     - 2.610 ns
     - 2.7 ns
   * - skew on ``clk``
     - 0.706 ns
     - 0.415 ns
     - 0.6 ns
   * - bank 0 gap
     - 0.052 ns
     - 0.059 ns
     - 0.2 ns
   * - bank 1 gap
     - 0.341 ns
     - 0.102 ns
     - 0.2 ns
   * - setup slack
     - +0.170 ns
     - +0.116 ns
     - 0
   * - hold slack
     - +0.056 ns
     - +0.058 ns
     - 0
   * - hold buffers at the tree stage
     - 530
     - 769
     -

The later SRAM clocks cost 239 more hold buffers at the SRAM inputs and 0.054 ns of setup slack. The whole sign-off run on this layout, made with ``--record``, ended in SIGNOFF PASS::

    PASS  slack        39 of 39 items passed, 772 s
    PASS  gatesim      22 of 22 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1590 s
    PASS  ir           2 of 2 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 1791 s
    PASS  lvs          12 of 12 items passed, 1854 s
    SIGNOFF PASS lahti_bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own checks passed on the same layout and parasitics::

    pass  scan-shift    8 chains shifted, lengths 7 x 1184 (clk), 1 x 82 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.610 ns, worst skew 0.415 ns
    pass  utilization   utilization 51.79 % (target 52.0 +- 0.5): pass
    signoff-scripts: 4 passed, 0 failed

Other figures of the run: 30.0 mW on the workload, 0.046% (0.56 mV) static IR drop, 70,133 placed cells with 1,105,665 um2, 60.8% utilization, 4.88 m of wire, coverage 100% of lines and 98.8% of branches, mutants 86.7% and 90%. As in R04, the DRC ran the kit's main rules only (no extra or density rules), the SRAMs are black boxes to DRC and LVS, and global routing left 2 tracks of overflow before detailed routing.
