R02 first layout on the frozen outline
======================================

The RTL at commit ``6954156`` (32 ACS units) was taken through every stage on the outline frozen from the first synthesis, 2388.96 x 1194.48 um, with the flow at commit ``d1e05f3``: ``make ci-flow`` (synthesis to global placement, checks, equivalence and the early sign-off), then ``make gds views``, each layout stage on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other figures
   * - synthesis
     - +0.21 (estimate)
     -
     - 55,123 cells, 8,375 flops, 854,331 um2
   * - global and detailed placement
     - +0.28
     -
     - starting utilization 51.8%, 58.3% after placement with scan flops
   * - clock tree and repair
     - +0.40
     - +0.10
     - insertion delay 2.154 ns, skew 0.484 ns, 558 hold buffers, 60.6% utilization
   * - routing
     - +0.21
     - +0.10
     - 0 router violations, 0 antenna violations, 5.04 m of wire, 532,068 vias

The placement checks found no unconstrained endpoint, no constraint that matches nothing, no illegal macro and no unconnected supply pin. ``scripts/check_floorplan.py`` found eight chains, seven of 1,184 flops on ``clk`` and one of 82 on ``cfg_clk``. The placed netlist was proved equal to the RTL with ``scan_en`` held low, and ``signoff run --early`` passed lock, sdc, constrained and exceptions.

The clock tree script pulls each LLR bank's clock pin towards its capture flops, and the tree reported::

    clock clk: 8305 sinks, insertion delay 2.154 ns (limit 2.7), skew 0.484 ns (limit 0.6)
    bank u_llr_bank0.u_macro: clock pin at 2.048 ns, 128 capture flops, worst gap 0.030 ns (limit 0.2)
    bank u_llr_bank1.u_macro: clock pin at 2.060 ns, 128 capture flops, worst gap 0.077 ns (limit 0.2)

Global routing finished with congestion: the global routes overflowed their gcell edges by 361 tracks, in a small region east of bank 0 at about (760, 800) um where the ingest band meets the middle column. Detailed routing started anyway and finished with no violation. A later run should clear the overflow at global routing before detailed routing, as the flow's rule asks. The worst setup path after routing runs from the bank 1 read to the engine's capture register in ``u_llr_port1``, the path that the 0.2 ns bank skew bound protects.

Not run here: DRC, LVS, IR drop, power and gate simulation, which the whole sign-off run covers.
