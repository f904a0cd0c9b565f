R07 second design review and the passing sign-off
=================================================

A second review of the plan brought six cases (S1 to S6 in *Design review*). Each got a directed part in a bench run, written from the interface and run first on the RTL as it stood (commit ``6ee9c2b``). Three parts failed there, and three faults of the RTL were fixed at their cause:

* S1, a transmission whose ``llr_start`` was discarded was taken from its middle once the slot unlocked. ``core_reset`` failed with ``discards after a core reset: DISCARDS reads 0, expected 16 to 21``. ``bcd_ingest`` now keeps an accepting flag per slot.
* S3, a configuration reset cleared the held request and the toggles asynchronously, so it could land on the core end's load edge. The zero-delay bench cannot show that edge. ``make reset-reach`` found 85 ``clk`` registers reachable from ``cfg_rst_n`` on the old netlist, among them every ``creq_addr``, ``creq_wdata`` and ``creq_write`` bit, and ``cfg_reset`` failed with ``slot 0 half 79 reads 3c4f9eed, expected a500204f`` for a write cut between its take and its acknowledge. The toggles, their synchronizers and the held request now follow only the core reset.
* S5, a late abort removed the job behind the one it named. ``queue`` failed with ``header ... offered before it can have been decoded``. ``CONTROL`` now carries ``abort_tag``.

S2, S4 and S6 passed on the old RTL, since the design had already closed them. The RTL changed at commits ``9924310``, ``b609df1`` and ``26e4c39`` (the last moved the held request onto the core reset, after the four-state check of unknown outputs failed on ``scan_out[7]``, whose chain ends on a held-request flop). Synthesis gave 55,111 cells against 55,116 before. The layout was rebuilt from synthesis on the frozen outline with unchanged settings, and the whole sign-off run, made with ``--record``, ended in SIGNOFF PASS on commit ``5d78a65``::

    PASS  slack        39 of 39 items passed, 930 s
    PASS  bench        15 of 15 items passed, 2610 s
    PASS  mutants      2 of 2 items passed, 3146 s
    PASS  gatesim      22 of 22 items passed, 3763 s
    PASS  faults       4 of 4 items passed, 2792 s
    SIGNOFF PASS lahti_bcd: 30 passed; not applicable: frozen, rebuilt, levels, record

The faults check planted each fixed fault again in a copy of the project. ``accept_mid_transmission`` failed ``core_reset``, ``untagged_abort`` failed ``queue``, ``freeze_wrong_bank`` failed eight runs, and ``held_request_reset`` failed ``make reset-reach`` (45 ``clk`` registers). The project's own checks passed on the same layout and parasitics::

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.430 ns, worst skew 0.230 ns
    pass  utilization   utilization 51.84 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    signoff-scripts: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - setup slack, func, slow
     - +0.116 ns
     - +0.189 ns
   * - hold slack, fast
     - +0.058 ns
     - +0.110 ns
   * - clk insertion, max at slow
     - 2.610 ns
     - 2.430 ns
   * - clk skew at slow
     - 0.415 ns
     - 0.230 ns
   * - bank gaps, slow
     - 0.059 / 0.102 ns
     - 0.044 / 0.085 ns
   * - cells after synthesis (logic)
     - 55,116 (51,455)
     - 55,111 (51,408)
   * - placed cells, cell area
     - 70,133, 1,105,665 um2
     - 71,726, 1,116,596 um2
   * - wire length
     - 4.880 m
     - 4.731 m
   * - power on the workload, IR drop
     - 30.0 mW, 0.046 %
     - 30.7 mW, 0.060 %
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - branch coverage
     - 98.8 %
     - 98.8 %

The setup and clock figures moved with the new placement, not with any change of the flow. Global routing left 9 gcell edges over their adjusted capacity by one track each before detailed routing (2 in R05), and 35 after the incremental pass of the repair that follows detailed routing, those at the pin rows of the west and east edges. All had free tracks. Detailed routing ended with no violation. A clone of commit ``5d78a65`` built with ``make gds`` from an empty build folder gave the same netlists and DEF, byte for byte, and a GDS equal to the one signed off (KLayout's layout comparison; the files differ only in their time stamps). The whole ``make signoff`` was not repeated from a clean checkout for this commit. DRC ran the kit's main rules only, as in R05.
