R13 bank clock ECO and the release run
======================================

Run R12 passed the whole sign-off on the R09 layout, but the project's clock report found bank 1's clock pin 0.201 ns after its capture flops. A scripted ECO stage was added after routing (``flow/eco.tcl``, commit ``bbe8369``). It extracts the routed layout, measures each bank's clock pin against its capture flops, and where a pin comes after all of them by 0.08 ns or more it puts one ``sg13g2_buf_1`` in front of the clock pin of each clock gate of those flops. Only the new cells are legalized, the nets that changed are rerouted, and hold is repaired at both corners on the routed wires. On the flow's extraction the banks stood at 0.118 and 0.136 ns::

    eco: u_llr_bank0.u_macro clock pin at 2.070 ns, capture flops 1.952 to 2.043 ns
    eco: u_llr_bank1.u_macro clock pin at 2.017 ns, capture flops 1.881 to 1.991 ns
    eco: u_llr_bank0.u_macro clock pin at 2.068 ns, capture flops 2.078 to 2.177 ns
    eco: u_llr_bank1.u_macro clock pin at 2.015 ns, capture flops 2.002 to 2.116 ns

One round of four buffers (two clock gates in each bank port) was enough, and the routed repair then added 27 hold cells. A first version of the stage read only the slow corner, so its repair left the scan hops into the delayed capture flops at +0.035 ns hold at the fast corner. It now reads both corners, as the routing stage does. The release run was then made on commit ``bbe8369``::

    signoff run signoff/lahti_bcd.toml --release
    make signoff-scripts

It took 4,773 s, side by side with the clean rebuild R14, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1771 s
    PASS  mutants      2 of 2 items passed, 1923 s
    PASS  gatesim      22 of 22 items passed, 2413 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 2284 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lahti_bcd: 31 passed; not applicable: frozen, rebuilt, levels
    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.342 ns, worst skew 0.359 ns
    pass  utilization   utilization 51.84 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    signoff-scripts: 5 passed, 0 failed

No check was on a pending list, and the record check compared the run with the figures of the R09 layout in ``runs/signoff.csv`` and passed within its 2 %. The die-area goal of the limits passed (2,853,564.94 um2, at most 2,853,565).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (commit ``5d78a65``)
     - R13 (commit ``bbe8369``)
   * - worst setup slack, func, slow
     - +0.189 ns
     - +0.243 ns
   * - worst hold slack, func, fast
     - +0.110 ns
     - +0.063 ns
   * - worst setup-type slack, shift, slow (recovery from ``rst_n``)
     - not recorded
     - +0.982 ns
   * - clk insertion delay max and mean, skew, slow (own clock report)
     - 2.430, 2.312, 0.230 ns
     - 2.342, 2.080, 0.359 ns
   * - bank 0 and bank 1 clock gap, slow (own clock report, limit 0.2 ns)
     - 0.044, 0.085 ns
     - 0.107, 0.081 ns
   * - global-routing overflow before detailed routing
     - 9 gcell edges
     - 0
   * - cells in the finished layout, area
     - 71,726, 1,116,596 um2
     - 68,624, 1,093,650 um2
   * - wire length
     - 4.731 m
     - 4.648 m
   * - power on the workload, static IR drop on VDD
     - 30.7 mW, 0.060 %
     - 30.6 mW, 0.049 %
   * - bench runs, Verilator time of all runs
     - 11 runs, 9.0 s
     - 11 runs, 17.7 s
   * - coverage, lines and branches
     - 100 %, 98.8 %
     - 100 %, 99.0 %
   * - mutants caught, all modules and control
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - planted faults caught
     - 4 of 4
     - 7 of 7
   * - die area goal
     - not in the limits
     - 2,853,564.94 um2, at most 2,853,565

Worst paths
-----------

``make worst-paths SIGNOFF_OUT=build/signoff/lahti_bcd`` lists the worst endpoints of each mode and corner from the sign-off's timing tables. The path details below were read in the sign-off's ``setup.rpt`` and ``hold.rpt`` and the cells' places in the routed DEF.

.. list-table:: Setup, mode func, slow corner
   :header-rows: 1
   :widths: 8 30 30 32

   * - Slack (ns)
     - Endpoint
     - Start point
     - Unit and loop
   * - 0.243
     - ``u_polar.g_path[0].u_path.g_din[0].half_q[20]``
     - ``u_polar.u_ctrl.level[3]``
     - polar path 0, from the control's level register through a processing element into the path-memory write data
   * - 0.267
     - ``u_polar.g_path[0].u_path.g_din[1].half_q[20]``
     - ``u_polar.u_ctrl.level[3]``
     - as the first, other half of the word
   * - 0.274
     - ``u_llr_port1.engine_capture[27]``
     - ``u_llr_bank1.u_macro/A_DOUT[27]``
     - bank port 1, engine read of LLR bank 1
   * - 0.288
     - ``u_llr_port1.capture[27]``
     - ``u_llr_bank1.u_macro/A_DOUT[27]``
     - bank port 1, beat read-modify-write of bank 1
   * - 0.299
     - ``u_llr_port1.engine_capture[29]``
     - ``u_llr_bank1.u_macro/A_DOUT[29]``
     - as the third

The worst path starts at ``level[3]``, the registered level of the polar control, which selects the operands of every path. It passes eight buffers and inverters of the level's fan-out, the operand multiplexer, the processing element's arithmetic and the write-data multiplexer of the path memory, about 30 logic cells in all, and one ``a21oi`` on a long wire takes 0.92 ns of it. Logic depth limits it, with the level's fan-out across the four paths second.

The bank reads come next. The SRAM's clock-to-output is 6.84 ns at the slow corner with the late derate, 84 % of the period. The capture flops sit at y 820 um, north of the survivor memory, while bank 1 lies in the south-west corner, so the data cross the survivor's row through an ``inv_8`` and an ``inv_16`` on a 224 fF net, 0.26 ns from the SRAM pin to the flop. The ECO delayed the capture flops' clock by about 0.11 ns, which these paths gained: they were the five worst, from +0.165 ns, in R12.

.. list-table:: Hold, mode func, fast corner
   :header-rows: 1
   :widths: 8 30 30 32

   * - Slack (ns)
     - Endpoint
     - Start point
     - Unit and loop
   * - 0.063
     - ``u_llr_bank0.u_macro/A_DIN[62]``
     - ``u_cfg_port.creq_wdata[30]``
     - register port's core end, a write into LLR bank 0
   * - 0.063
     - ``u_llr_port1.capture[63]`` (``SCD``)
     - ``u_polar.g_path[1].u_path.g_ps[7].level_q[102]``
     - scan hop into a capture flop of bank port 1 whose clock the ECO delayed
   * - 0.075
     - ``u_llr_bank1.u_macro/A_BM[21]``
     - ``u_viterbi.byte_enable[2]``
     - Viterbi engine, write mask into LLR bank 1
   * - 0.075
     - ``u_llr_bank1.u_macro/A_BM[22]``
     - ``u_viterbi.byte_enable[2]``
     - as the third
   * - 0.075
     - ``u_llr_bank1.u_macro/A_BM[23]``
     - ``u_viterbi.byte_enable[2]``
     - as the third

The SRAM inputs have a hold time of 0.36 ns at the fast corner. The clock-tree stage delays bank 0's clock pin with ``buf_1`` cells so that it meets its capture flops, which makes the pin about 0.2 ns later than the launching flop's clock, and the write data pass a ``buf_1``, the ``a21oi`` and ``o21ai`` of the write-data multiplexer and a buffer in 0.46 ns. The hold repair's margin of 0.1 ns at the flow's nominal extraction reads about 0.06 ns at the sign-off's minimum RC. The scan hop ends at a flop whose clock the ECO made later, and the routed repair brought it to the same margin.

.. list-table:: Mode shift
   :header-rows: 1
   :widths: 14 8 30 14 34

   * - Check, corner
     - Slack (ns)
     - Endpoint
     - Start point
     - Unit and what limits it
   * - recovery, slow
     - 0.982
     - ``u_polar.g_path[1].u_path.g_llr[0].group_q[30]`` (``RESET_B``)
     - ``rst_n``
     - polar path 1. With the synchronizers bypassed, the pin drives the core reset net through its bypass multiplexer, and the net's buffer tree, the largest of the layout, reaches the far registers within the 8.138 ns maximum delay
   * - setup at a data pin, slow
     - 5.534
     - ``u_cfg_port.req_toggle`` (``D``)
     - ``rst_n``
     - register port's front end, through the take logic, within the same maximum delay. Wire across the die
   * - hold, fast
     - 0.063
     - ``u_llr_bank0.u_macro/A_DIN[62]``
     - ``u_cfg_port.creq_wdata[30]``
     - as the worst hold of mode func

Area growth
-----------

``make area-growth`` splits the growth from the synthesized netlist to the finished layout by stage and class. Fill cells (126,120, 902,684 um2) are counted apart, the library has no tap cell and the flow places no decap cell.

.. list-table::
   :header-rows: 1

   * - Class
     - Stage
     - Cells
     - Area (um2)
     - Share
   * - scan flops (8,386 flops swapped)
     - scan swap
     - 0
     - +121,724
     - 51.3 %
   * - clock tree buffers, and 26 delay buffers at the macros' clock pins and the bank ports' clock gates
     - clock tree, ECO
     - +4,188
     - +49,934
     - 21.0 %
   * - buffers of timing-driven placement (11,244 added, 4,733 of synthesis removed), and its sizing
     - placement
     - +6,511
     - +40,572
     - 17.1 %
   * - slew, capacitance and fanout repair
     - placement, routing
     - +1,495
     - +12,899
     - 5.4 %
   * - hold cells
     - clock tree, routing, ECO
     - +922
     - +12,262
     - 5.2 %
   * - tie cells (one for each tied SRAM pin)
     - placement
     - +990
     - +7,185
     - 3.0 %
   * - port buffers
     - placement
     - +219
     - +1,604
     - 0.7 %
   * - setup repair, sizing and rebuilt logic
     - clock tree, routing
     - -812
     - -8,934
     - -3.8 %
   * - antenna diodes
     - routing
     - 0
     - 0
     - 0 %
   * - all but fill
     -
     - +13,513
     - +237,246
     - 100 %

The placement buffering and the limit repair load two nets most: the core reset (``_003254_``, 1,527 buffers, 11,565 um2) and ``scan_en`` (1,374 buffers, 9,404 um2). Both reach every flop. The router's jumpers mended every antenna, so no diode was placed. By stage, the area grows 14.2 % at the scan swap, 6.8 points in placement, 6.1 points at the clock tree, 0.6 points in routing and 0.03 points in the ECO, to 27.7 % over synthesis.

Not run or not met
------------------

The release run leaves out the kit's extra DRC rules, as the sign-off does at a release of over 10,000 cells; they ran once on the R09 layout (R10), whose cells and wires the ECO changed only at four buffers, 27 hold cells and their nets. The density rules were not run, because the layout carries no fill, and the SRAM macros are black boxes to DRC and LVS. Two mutants survive (*Verification*, section *Mutation check*). The starvation check of ``alternate`` has never been the first check to fail. The views check of R11, repeated on this layout, finds the slow model's hold at ``llr_valid`` 0.030 ns below the flat block, on the safe side. The bench's Verilator time rose from 9.0 to 17.7 s, most of it in the saturation part of ``backpressure``, within the sign-off's 40 s.

