R15 functional ECO for rejected descriptors
===========================================

Release 1.1 drops a descriptor push whose fields lie outside the interface's ranges and records it in ``STATUS[7]`` (*Interface*, section *Rejected descriptors*). The change was made as an ECO on the routed database of release 1.0 (``build/flow/7_finish.odb`` of the R13 layout, rebuilt unchanged by ``make gds``), on commit ``4d9cc63`` with the patches of ``01951d3``.

Patch
-----

The patched RTL (``eco/rtl.patch``) was synthesized alone with the release's synthesis script (55,556 cells against 55,111). ``scripts/eco_patch.py`` then simulated the routed release netlist and the new netlist on the same 131,072 random patterns of every register, macro output and input. With the new register ``desc_in_range`` held at 1 and ``rejected`` at 0, every register input of the new netlist equalled the routed one, which shows that the new registers carry the whole change. One routed net, the queue's push enable ``_020313_``, gated by ``desc_in_range`` through one ``sg13g2_nand2b_1``, gives every changed queue and count input; the script searched the routed nets up to eight levels before the changed register inputs for it. The range check behind ``desc_in_range``, the set and clear of ``rejected`` and the new read path of ``STATUS[7]`` into ``u_cfg_port.rdata_hold[7]`` were copied from the new netlist, with their inputs taken from the nearest routed nets of equal value::

    eco: _020313_ gated by u_sched.desc_in_range$_DFFE_PP0P_ through sg13g2_nand2b_1, 4 changed register inputs
    eco: 75 cells added, 14 removed, 10 pins reconnected, 27500 register inputs and outputs equal to the new
      netlist on 131072 patterns

The first patch loaded eight routed nets past the fanout limit of 8 (the layout stage's report showed ``u_cfg_port.creq_wdata[19]`` at 10, among others), and the new scan flop's enable came from a full ``scan_en`` buffer. Each such net now gives its new loads a ``sg13g2_buf_2``, and the clock and scan enable of each new register come from the nearest register on the same clock whose nets have room. The two new registers are scan flops, put into chain 2 ahead of ``u_sched.desc_hi[2]`` and ``u_sched.desc_lo[10]``, which lengthens that chain from 1,187 to 1,189.

Layout stage
------------

``flow/function_eco.tcl`` locked every placed cell, took out the fillers, applied the patch, legalized only the 75 new cells and tore up only the wires of the touched nets before the incremental global and detailed routing. No release cell moved, the router reported no violation and the antenna check found nothing::

    eco: 75 cells placed, 0 release cells unlocked
    eco: 134 nets rerouted
    eco: slow max slack through the touched nets 1.168 ns, 0 endpoints below zero
    eco: slow min slack through the touched nets 0.494 ns, 0 endpoints below zero
    eco: fast max slack through the touched nets 3.466 ns, 0 endpoints below zero
    eco: fast min slack through the touched nets 0.172 ns, 0 endpoints below zero

No path through a touched net needed repair, so no cell was resized or added for timing. The routed ECO netlist was proved equal to the patched RTL (``make eco-equivalence``, scan enable held at 0)::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 7

Bench
-----

The patched bench passes on the patched RTL with the simulator (``make eco-bench``)::

    pass  +test=workload                 4.5 s
    pass  +test=backpressure             9.6 s
    pass  +test=descriptors              2.3 s
    bench: 12 passed, 0 failed

The twelve runs took 31 s in all. The patched model's tests pass (138 tests).

Sign-off
--------

The first whole sign-off run of ``signoff/lahti_bcd_eco.toml`` (on the patched RTL alone, before the bench patch landed) failed two checks. ``frozen`` listed the two new registers as added to the clock tree and the 14 removed cells of the old read path of ``STATUS[7]`` (``_060077_``, ``_065499_``, ``_065696_`` to ``_065699_`` and eight ``rebuffer`` cells). They are now the configuration's ``except`` list, with its reason. ``record`` had no row for the ECO, which run R16 wrote. Every other check passed, among them equivalence with the patched RTL, slack, electrical, DRC and LVS, and the ECO's goals::

    FAIL  frozen       4 of 6 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 2249 s
    PASS  slack        39 of 39 items passed, 2375 s
    PASS  goals        6 of 6 items passed, 0 s
        cells_moved 0 (at most 0), cells_added 75 (at most 120), cells_removed 14 (at most 30),
        nets_rerouted 189 (at most 400)

The router rerouted 55 nets more than the 134 whose wires were torn up, because detailed routing moves neighbouring wires where a new wire needs their tracks. The project's own checks pass on the ECO layout with the parasitics of that run::

    pass  scan-shift    8 chains shifted, lengths 2 x 1187 (clk), 1 x 1189 (clk), 3 x 1187 (clk), 1 x 1181 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.341 ns, worst skew 0.358 ns
    pass  utilization   utilization 51.93 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R13)
     - ECO (R15)
   * - cells added, removed, resized, moved
     - none
     - 75, 14, 0, 0
   * - nets rerouted (sign-off's count)
     - none
     - 189
   * - cells in the finished layout, area
     - 68,624, 1,093,650 um2
     - 68,685, 1,094,305 um2
   * - worst setup slack, func, slow
     - +0.243 ns
     - +0.243 ns
   * - worst hold slack, fast and slow
     - +0.063, +0.263 ns
     - +0.063, +0.263 ns
   * - clk insertion delay max, skew, slow (own clock report)
     - 2.342, 0.359 ns
     - 2.341, 0.358 ns
   * - power on the workload
     - 30.61 mW
     - 30.63 mW
   * - static IR drop, VDD
     - 0.049 % (0.59 mV)
     - 0.049 % (0.59 mV)
   * - scan chains
     - 6 x 1,187, 1 x 1,181, 83
     - 5 x 1,187, 1 x 1,189, 1 x 1,181, 83

The worst paths are those of the release, since no path through the change comes within 1.1 ns of them. The power figure comes from the ``workload`` run, which is the same in both benches and pushes no rejected descriptor.
