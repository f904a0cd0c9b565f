R38 release 3.0's first layout and its power
============================================

The RTL of the power plan (*Lahti-BCD specification*, section *Power*) was synthesized and laid out with release 2.0's flow before the RTL was committed, to answer findings P3, P4 and P10 of the plan's review. The sources are those of commit ``7157384``, which the layout was rebuilt from unchanged. Synthesis gave 55,740 cells (51,667 logic cells), 8,404 flops and 101 clock gates, against 55,605 cells and 87 gates for release 2.1's RTL alone. Placement, the tree, routing and the bank clock ECO ran without a change of settings.

The tree was built through the new gates. Of the 8,394 sinks of ``clk``, 8,337 registers now sit behind a clock gate, against 6,036 flops in release 2.1. The two engine gates add a level above the engines' leaf gates, and the tree still met its targets, from the stage logs at the slow corner with estimated and then extracted wires::

    clock clk: insertion delay 2.462 ns max, 2.364 ns mean (limit 2.7), skew 0.194 ns (limit 0.6)   (tree)
    clock clk: insertion delay 2.453 ns max, 2.350 ns mean (limit 2.7), skew 0.227 ns (limit 0.6)   (after routing)
    bank u_llr_bank0.u_macro: ... worst gap 0.097 ns (limit 0.2)
    bank u_llr_bank1.u_macro: ... worst gap 0.069 ns (limit 0.2)

The mean arrival rose by 0.07 ns against release 2.1's 2.277 ns, and the maximum fell by 0.02 ns. The worst setup slack was +0.23 ns after the tree and +0.49 ns after the bank clock ECO, and hold +0.10 ns, by the flow's own estimate. Routing had no overflow and no router violation.

The sign-off's power check on this layout (``signoff run signoff/lahti_bcd.toml --only power``) and ``make idle-power`` with the parasitics that it extracted gave:

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - Figure
     - Release 2.1 (R37)
     - Release 3.0 trial
   * - workload, ``power_mw``
     - 30.779
     - 18.975
   * - of it clock, sequential, combinational, macro
     - 7.025, 13.975, 4.045, 5.733
     - 4.428, 6.409, 3.805, 4.333
   * - idle, ``make idle-power``
     - 12.562
     - 1.966

.. list-table:: Power by unit, each with its clock branch and gates (mW)
   :header-rows: 1

   * - Unit
     - Workload, 2.1
     - Workload, 3.0
     - Idle, 2.1
     - Idle, 3.0
   * - polar engine, path memories
     - 10.80
     - 11.29
     - 2.68
     - 0.01
   * - Viterbi engine, survivor memory
     - 1.29
     - 0.32
     - 0.64
     - 0.00
   * - scheduler
     - 5.14
     - 0.52
     - 3.23
     - 0.19
   * - result unit
     - 2.78
     - 0.08
     - 1.96
     - 0.06
   * - ingest
     - 1.30
     - 0.69
     - 0.59
     - 0.06
   * - register port, both sides
     - 0.71
     - 0.42
     - 0.44
     - 0.25
   * - LLR banks and their ports
     - 5.64
     - 4.19
     - 0.11
     - 0.11
   * - trunk of ``clk``
     - 2.64
     - 0.78
     - 2.64
     - 0.78
   * - spare cells and their branch, resets, ties
     - 0.47
     - 0.69
     - 0.27
     - 0.51
   * - total
     - 30.78
     - 18.98
     - 12.56
     - 1.97

The branches above the engines' leaf gates now hang from the engine gates, so the trunk fell from 252 to 56 buffers and from 2.64 to 0.78 mW, and most of its former buffers now count in the polar branch, which runs while the polar engine decodes. The free-running flops of the scheduler, result unit, ingest and register port's core end are gone from both figures. Bank 0 fell from 4.00 to 2.53 mW with its byte mask held. Bank 1 rose from 0.13 to 0.32 mW, because its data pins now follow the combiner's sum at each beat, as finding P4 foresaw. The spare cells' branch rose from 0.08 to 0.33 mW. The tree now reaches the 64 spare flops of the base grid through buffers of their own instead of through branches shared with logic, and the idle figure is now mostly the trunk (0.78 mW) and the spares (0.49 mW).

Not checked in this run: the sign-off's other checks, the enables' own timing paths, which the sign-off's slack check covers in the run that follows, and glitch power, which neither figure counts.
