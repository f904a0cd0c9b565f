R27 metal-only ECO of release 2.1
=================================

Release 2.1 (*Interface*, section *Beats*) was made as a metal-only change on release 2.0's finished database (``build/flow/7_finish.odb``, rebuilt by ``make gds``), with ``flow/metal_eco.tcl`` and the gate list ``flow/metal_eco.gates`` of commit ``4fa2fc3``, and the net checks of ``f7baca2``. The rebuilt release 2.0 is that of R25: its finished DEF and routed netlist are byte for byte equal to those of the clean-checkout run, so the generated net names that the list taps are those of the release.

Gate list
---------

Every gate was mapped by hand onto a spare type and takes the nearest group with a free cell of that type, measured from the centroid of its nets' pins (the connected gates' places refined in turn). The tapped nets of release 2.0 were found by simulating its routed netlist with 1,024 random register states, address bits biased towards the low registers, and comparing each net with the wanted function. The equivalence proof below settles their function.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - Gate
     - Spare
     - Group
     - Connections
   * - ``wrap``
     - ``spare_g17_inv_1_0``
     - g17
     - ``_043698_`` (the ingest's ``~wrap``) to ``eco_wrap``
   * - ``lap_set``
     - ``spare_g17_nor3_1_0``
     - g17
     - ``_003967_`` (no beat read), ``_004205_`` (position not 504), ``eco_wrap``
   * - ``lap_keep``
     - ``spare_g23_nand2_1_0``
     - g23
     - ``_018165_`` (``write_control``), ``creq_wdata[3]``
   * - ``lap_flag``
     - ``spare_g20_sdfrbpq_1_0``
     - g20
     - ``D`` from ``lap_next``, ``RESET_B`` from ``net21946`` (core reset, 3 loads before), ``Q`` to ``eco_lap_seen``; ``CLK`` unchanged, ``SCE`` and ``SCD`` tied low
   * - ``lap_next_n``, ``lap_next``
     - ``spare_g20_a21oi_1_0``, ``spare_g20_inv_1_0``
     - g20
     - ``(lap_seen & lap_keep) | lap_set``
   * - ``status24_n``, ``status24``
     - ``spare_g23_a21oi_1_0``, ``spare_g23_inv_1_0``
     - g23
     - ``_018409_`` (``STATUS`` read) and ``lap_seen`` ORed into the old D of ``rdata_hold[24]``
   * - ``id_select``
     - ``spare_g21_inv_1_0``
     - g21
     - ``_024317_`` (not an ``ID`` read)
   * - ``id1_n``, ``id1``
     - ``spare_g23_a21oi_1_1``, ``spare_g23_inv_1_1``
     - g23
     - ``ID[1]`` from ``spare_g23_high_0`` into the old D of ``rdata_hold[1]``
   * - ``id2_n``, ``id2``
     - ``spare_g24_a21oi_1_0``, ``spare_g24_inv_1_0``
     - g24
     - ``ID[2]`` from its tie-low into the old D of ``rdata_hold[2]``
   * - ``id3_n``, ``id3``
     - ``spare_g24_a21oi_1_1``, ``spare_g24_inv_1_1``
     - g24
     - ``ID[3]`` from its tie-low into the old D of ``rdata_hold[3]``

Fifteen spares were used: one ``sdfrbpq_1``, five ``a21oi_1``, seven ``inv_1``, one ``nand2_1`` and one ``nor3_1``. No tie cell was left without a load. The first run tapped ``_043699_`` (``wrap``) directly, which took its ``inv_1`` to 9 loads against Liberty's fanout limit of 8 (``report_check_types``: ``_090767_/Y 8 9 -1 (VIOLATED)``). The list now takes ``wrap`` through a spare inverter from its complement, whose ``a21o_2`` drives 7 loads.

Layout stage
------------

The stage checks each tapped net's driver, rewires the spares, tears up the wires of the 41 touched nets and reroutes them incrementally, and fails if any cell was added, removed, swapped or moved::

    metal eco: 12 tapped nets have the drivers that the list gives
    metal eco: 15 spares used, 41 nets rerouted
    metal eco: 195301 cells, none added, removed, swapped or moved
    metal eco: slow max slack through the rerouted nets 1.171 ns
    metal eco: slow min slack through the rerouted nets 0.846 ns
    metal eco: fast max slack through the rerouted nets 5.174 ns
    metal eco: fast min slack through the rerouted nets 0.302 ns

The router reported no violation and the antenna check none (``[INFO ANT-0002] Found 0 net violations``), so no spare diode was needed. The new nets' wire is 1,716 um, the longest ``eco_id_select`` (505 um), ``eco_lap_set`` (301 um) and ``eco_status24`` (255 um). In the sign-off's figures the total wire grew from 4,817,384 to 4,820,966 um (+3,581 um) and the vias from 530,107 to 530,339, because the router moved 14 neighbouring nets besides the 41.

The new paths at the stage's extraction, slow corner setup and fast corner hold, against release 2.0 (slow corner, R27's timing of the 2.0 database before the change):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup 2.0 (ns)
     - Setup 2.1 (ns)
     - Hold 2.1, fast (ns)
   * - ``lap_flag`` D (new)
     - none
     - 1.92
     - 0.34
   * - ``rdata_hold[24]`` D
     - 2.08
     - 1.22
     - 0.35
   * - ``rdata_hold[1]`` D
     - 2.06
     - 1.17
     - 0.55
   * - ``rdata_hold[2]`` D
     - 2.00
     - 1.30
     - 0.42
   * - ``rdata_hold[3]`` D
     - 2.19
     - 1.62
     - 0.44

The base layers of the merged GDS equal release 2.0's (``scripts/base_layers.py``, run by ``make eco-gds``)::

    base layers: 34 layers compared; metal and via layers changed: 8/0 (101 shapes), 10/0 (212 shapes),
      19/0 (96 shapes), 29/0 (234 shapes), 30/0 (158 shapes), 49/0 (100 shapes), 50/0 (68 shapes),
      66/0 (35 shapes), 67/0 (16 shapes)
    base layers: pass, no layer below the first metal differs

Metal1 to Metal5 and Via1 to Via4 changed. The hierarchical comparison that the script now uses (commit ``02ebb70``) counts shapes per cell and gives larger counts for the same difference; it took 3 minutes where the flat one took 12, and failed on a copy with one Activ box added.

Equivalence
-----------

The routed ECO netlist was proved equal to the patched RTL, synthesized alone as the proof's hints, with the scan enable held at 0 (``make eco-equivalence``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
      free (not paired one to one) ... cells of the candidate that only load a net let off: 70

The spare flop stands for the RTL register ``lap_overrun_seen`` without a name map, since the proof pairs registers by function.

Sign-off checks of the layout
-----------------------------

``signoff run signoff/lahti_bcd_2_1.toml --only logic,timing,layout,decks`` on the ECO layout, before the bench patch, passed 21 checks. ``power`` and ``ir`` stopped because release 2.0's bench, on the ECO netlist, read the new ``ID``::

    PASS  frozen       7 of 7 items passed, 363 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        39 of 39 items passed, 196 s
    PASS  electrical   19 of 19 items passed, 190 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  lvs          12 of 12 items passed, 923 s
    PASS  drc          3 of 3 items passed, 925 s
    ERROR power        ... BENCH FAIL: ID: register 000 reads 42434433, expected 42434431

``frozen`` held ports, pins, pin order, outline, placement, clock tree and base layers against release 2.0's finished DEF, with 0 cells added, removed, resized or moved and 55 nets rerouted. Setup slack was +0.203 ns (2.0: +0.205), hold +0.068 ns (the same), the ``clk`` latency 2.1687 ns (2.0: 2.1684) and the skew 0.328 ns (the same). The DRC deck ran its main rules; the extra rules and density were not run, and the SRAMs are black boxes to DRC and LVS.
