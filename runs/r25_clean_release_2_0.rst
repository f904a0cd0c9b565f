R25 clean-checkout release run of release 2.0
=============================================

``make signoff THREADS=8`` was run in a fresh clone of commit ``8c30a1d``, placed beside the locked limits folder so that the lock is compared, with an empty build folder and an empty home directory. It synthesized the RTL, built the layout of release 2.0 and its views, built release 1.0's routed layout from its release commit ``6bfb631`` in ``build/release_1_0`` (``make release-1.0``), ran the whole sign-off with the release bars (``signoff run signoff/lahti_bcd.toml --release -j 12``) and then the project's own checks. It ended with exit status 0 after 1,934 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 338 s
    PASS  slack        39 of 39 items passed, 293 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  lvs          12 of 12 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 925 s
    PASS  faults       24 of 24 items passed, 396 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lahti_bcd: 32 passed; not applicable: rebuilt, levels

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1183 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.471 ns, worst skew 0.345 ns
    pass  utilization   utilization 51.93 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    pass  spare-cells   35 groups, 945 cells with their ties, 70 flops on clock nets
    pass  port-model    worst setup 0.816 ns, worst clock to output 1.010 ns (limits 1.0, 2.0)
    make signoff exit 0 after 1934 s

The finished DEF of the clean build has the same content hash as the layout built in the work tree at commit ``85746ff``, which added the supply connection of the spare cells at placement after R24. The record check compared the run with ``runs/signoff.csv`` from R24, on the layout before that change, and every figure lay within 2 %.

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.1 (R16, R17)
     - R24 (2.0 layout before the supply fix)
     - R25 (release 2.0)
   * - ``cfg_*`` setup in the slow model, worst (``cfg_req``)
     - 3.40 ns at the table's first entry
     - 0.797 ns (0.70 at the first entry)
     - 0.816 ns (0.72 at the first entry)
   * - ``cfg_*`` clock to output in the slow model, worst
     - 2.98 ns (``cfg_ack``)
     - 1.012 ns
     - 1.010 ns (``cfg_rdata[7]``, 0.93 at the first entry)
   * - worst setup slack, func, slow
     - +0.243 ns
     - +0.211 ns (list sort)
     - +0.205 ns (bank 1 read)
   * - worst hold slack, slow and fast
     - +0.263 ns, +0.063 ns
     - +0.348 ns, +0.123 ns
     - +0.222 ns, +0.068 ns (bank 0 data input at fast)
   * - worst setup slack, shift, slow
     - not recorded
     - +0.909 ns
     - +0.925 ns
   * - ``clk`` insertion at slow, max and mean, and skew
     - 2.341 ns, 2.080 ns, 0.358 ns
     - 2.472 ns, 2.277 ns, 0.347 ns
     - 2.471 ns, 2.277 ns, 0.345 ns
   * - bank clock pin to capture flops, slow, worst
     - 0.107 ns, 0.081 ns
     - 0.048 ns, 0.074 ns
     - 0.059 ns, 0.088 ns
   * - power on the workload, clock power
     - 30.63 mW
     - 30.69 mW, 7.00 mW
     - 30.78 mW, 7.02 mW
   * - static IR drop
     - 0.049 % (0.59 mV)
     - 0.066 % (0.79 mV)
     - 0.087 % (1.04 mV)
   * - cells synthesized (sign-off's count)
     - 55,556
     - 55,556
     - 55,556
   * - cells placed, cell area, utilization of the core
     - 68,685, 1,094,305 um2, 60.4 %
     - 71,243, 1,114,089 um2, 61.1 %
     - 69,909, 1,106,113 um2, 60.8 %
   * - spare cells and their area
     - none
     - 35 groups, 945 cells, 11,748 um2
     - 35 groups, 945 cells, 11,748 um2
   * - starting utilization
     - 51.93 %
     - 51.93 %
     - 51.93 %
   * - coverage, mutants, planted faults
     - 100 % and 99.0 %, 96.7 % and 95 %, 17 of 17
     - 100 % and 99.0 %, 96.7 % and 95 %, 24 of 24
     - the same as R24

On the same layout, in the work tree: the crossings of the register port have at least 7.057 ns of slack at slow and 7.699 ns at fast (flow extraction); ``make views-check`` gives the result of R22, every budgeted port within 0.02 ns but the slow hold slack of ``llr_valid`` (0.511 ns flat, 0.476 ns model); and ``make spare-trial`` changed only Metal1 to Metal3, Via1 and Via2 (28 shapes) and no layer below the first metal, with 0 router and antenna violations.

Not run, as in the earlier releases: the density rules, the kit's extra DRC rules, and DRC and LVS inside the SRAMs.
