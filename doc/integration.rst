Integration notes
=================

Lahti-BCD is delivered as one flat hard macro of 2388.96 x 1194.48 um with seven SRAM macros inside. It uses Metal1 to Metal5 for signals, carries its supply on TopMetal1 straps and leaves TopMetal2 free for the chip. Its ports, registers and cycle counts are specified in the interface document (*Interface*), and its floorplan, clocking and margins in the specification (*Lahti-BCD specification*). The tools that run each step are listed in the document *Tools* in the ``tools/`` folder.

Views
-----

``make gds`` builds the layout from a clean checkout and ``make views`` writes the abstract, timing and netlist views from it. Liberty and SPEF are written for the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C for the cells). The kit has no fast view of the SRAMs at -40 C, so the fast views use its SRAM views at 1.32 V, -55 C.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - View
     - File
     - Make target
   * - layout
     - ``build/flow/final.gds``
     - ``gds``
   * - placed and routed DEF
     - ``build/flow/final.def``
     - ``gds``
   * - abstract
     - ``build/flow/views/lahti_bcd.lef``
     - ``views``
   * - timing model, slow corner
     - ``build/flow/views/lahti_bcd_slow.lib``
     - ``views``
   * - timing model, fast corner
     - ``build/flow/views/lahti_bcd_fast.lib``
     - ``views``
   * - netlist with scan chains
     - ``build/flow/views/lahti_bcd.v``
     - ``views``
   * - parasitics
     - ``build/flow/views/lahti_bcd_slow.spef``, ``build/flow/views/lahti_bcd_fast.spef``
     - ``views``
   * - constraints, functional mode
     - ``constraints/lahti_bcd_func.sdc``, and ``build/flow/views/lahti_bcd.sdc`` as written from the routed design with propagated clocks
     - ``views``
   * - constraints, scan shift mode
     - ``constraints/lahti_bcd_shift.sdc``
     -

The timing models cover the functional mode only and are written with the propagated clocks of the routed design. The source constraints take the reference to the mean clock arrival (``at_mean_arrival``) from the SDC helper of the sign-off installation. A chip flow without that helper can use the SDC view, which names the reference pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Pins
     - Edge
     - Layer
     - Span (um from the south-west corner)
   * - ``clk``, ``rst_n``, ``llr_*``
     - west
     - Metal3
     - y 815.58 to 975.58
   * - ``res_*``
     - east
     - Metal3
     - y 597.24 to 958.20
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``
     - east
     - Metal3
     - y 236.28 to 597.24
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 812.16 to 1576.80
   * - ``VDD``, ``VSS``
     - whole core
     - TopMetal1
     - vertical straps, 2.2 um wide, 50.4 um pitch for each net, the two nets 25.2 um apart

There are 223 signal pins. Every input is modelled as driven by ``sg13g2_buf_2`` and every output as loading 20 fF. The chip's grid connects to the TopMetal1 straps from above, and TopMetal2 is not used inside the block.

Clocks and port timing
----------------------

The chip must balance the demodulator's and the mailbox's clocks to the block's insertion delay on ``clk``. On the routed layout of run R07 (commit ``5d78a65``, extracted parasitics) the mean insertion delay is 2.312 ns at the slow corner, 1.479 ns typical and 0.993 ns fast, with a maximum of 2.430 ns and a skew of 0.230 ns at the slow corner, against the caps of 2.7 ns and 0.6 ns. The Liberty views carry the same latency. ``cfg_clk`` drives only the front end of the register port, and its tree is short.

The port budgets are the delays allowed outside the block, counted from the mean clock arrival at the block's registers. The chip may take up to 3.3 ns to the ``llr_*`` inputs and 4.1 ns at ``res_*`` in both directions on ``clk``, and 8.0 ns at ``cfg_*`` in both directions on ``cfg_clk``. The scan inputs allow 3.3 ns and the scan outputs 4.1 ns against their chain's clock. The block closes its own paths in the rest of the period, and the specification's section *Port budgets* lists every port.

Scan
----

Every flop except the five synchronizer first stages is on one of eight scan chains, which are stitched after placement and are present in the netlist view.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 1,184
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 82

In shift mode both clocks run at 40 ns and ``scan_mode`` and ``scan_en`` are high. ``scan_en`` opens all clock gates, and ``scan_mode`` bypasses the reset synchronizers, so the tester drives ``rst_n`` and ``cfg_rst_n`` directly. Chain 7 must be shifted with ``cfg_clk``. In functional operation ``scan_mode`` and ``scan_en`` must be held low. The SRAMs are not in the chains and their BIST ports are tied inactive inside the block.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and are asserted asynchronously. Each is released synchronously inside the block through a two-stage synchronizer on its own clock, so the chip may drive them from any reset source and needs no synchronizer of its own. Both paths are bounded by a maximum delay of one ``clk`` period and carry no hold check. A core reset also clears both ends of the register port's crossing. A configuration reset alone clears only the front end's handshake, so an access already sent completes in the core and its acknowledge is ignored, and the next request waits until that acknowledge has returned. The clock of a domain must run while its reset is released. When the pin rises at least 1 ns away from a clock edge, the domain's registers act first at the third rising edge after it. A request on the register port needs both clocks running to complete. Either reset may be applied alone, with the outcome given in the interface's section *Clocks and resets*. In scan mode the synchronizers are bypassed and the pins reach the registers directly.

IR drop
-------

The static IR drop limit is 3 % of the supply on each rail, and it is shared between the chip and the block because their drops add. The block's 3 % is counted from its TopMetal1 supply pins to its cells. The chip's own grid drop, from its supply to those pins, adds to it, and the chip must budget its grid so that the sum stays within its own limit.

Control processor
-----------------

The control processor's driver must follow three rules of the interface that were added after the first full pass. Tags must be unique among the queued jobs, and ``CONTROL.abort`` must carry the tag of the job to be removed in bits 23:16. An LTE slot that receives fewer than ``3K`` bits needs ``fill_end = E``. A transmission whose first beat finds its slot locked is dropped to its ``llr_end``, so the demodulator should not start a transmission into a slot before the slot's previous job has completed, or the processor must expect the drop in ``DISCARDS``.

Status
------

The whole sign-off run R07 (``runs/``, layout of commit ``5d78a65``) ended in SIGNOFF PASS, with the second review's planted faults caught, and the project's own checks (scan shift, unknown values after reset, clock insertion delay and skew, bank clock skew, starting utilization, reach of the configuration reset) passed on the same layout. DRC ran the kit's main rules only, without its extra and density rules, and the SRAM macros are black boxes to DRC and LVS. In that run the worst setup slack was +0.189 ns (slow corner) and the worst hold slack +0.110 ns (fast corner), and the static IR drop was 0.060 % on the workload. The views in ``build/flow/views/`` are written by ``make views`` from the same routed layout.
