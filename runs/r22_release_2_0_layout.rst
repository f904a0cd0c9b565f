R22 release 2.0 layout
======================

Release 2.0 is a new layout in the footprint of release 1.1, with release 1.1's function in the RTL, the register port's front end fenced at its pins and spare-cell groups (*Lahti-BCD specification*, sections *Register port at its pins*, *Spare cells* and *Releases*). Its plan was reviewed before the scripts were written (*Design review*, F1 to F14). The layout was built by ``make views THREADS=8`` at commit ``b764337`` from an empty ``build/flow``, in 3 minutes 28 seconds, and is the layout of every later run of this release unless a record says otherwise.

RTL
---

The scheduler now holds the change that release 1.1 made as a patch on a copy. Every file of ``rtl/`` was compared with release 1.0's (commit ``6bfb631``) after applying release 1.1's ``eco/rtl.patch`` (commit ``5f8d237``), and all 20 are equal. The synthesized netlist has the same cell counts as release 1.1's synthesis of its patched copy: 55,563 cells, 51,755 without buffers and ties, 8,393 flops, and a starting utilization of 51.93 %. Model tests (138) and all twelve bench runs pass.

Trial builds
------------

Three trial builds in ``build/try`` came before the committed scripts, each from the placement stage on, in about 3 minutes.

* The pins moved. With the pin placer of release 1.0's floorplan script, the east pins of the new netlist came out elsewhere (``cfg_ack`` at y 477.12 um instead of 577.08 um). The floorplan now places every signal pin from ``flow/pins.tcl``, written by ``scripts/pin_table.py`` from release 1.0's finished DEF, and ``make check`` compares them (223 pins, 0 differ).
* The fence lost its flops. After the scan swap only 8 of the 88 front-end registers lay in the fence, because the swap rebuilds each flop as a new instance. The swap now puts the new flop into the old one's group, and all 86 ``cfg_clk`` registers lie inside.
* The pin buffers were pushed out. The placer and legalizer treat a region as a fence whether it is declared exclusive or inclusive, so the ``cfg_*`` pin buffers, which are inserted after global placement, came to rest up to 144 um from their pins. The placement stage now adds them to the fence's group.
* The model missed the setup target. With the fence but without the layout-only port delays, the slow model gave ``cfg_req`` 2.70 ns of setup, against 0.80 ns with them. The path ran through a chain of five ``sg13g2_buf_1`` cells from synthesis on the enable of the 45 held registers, which an 8 ns budget leaves 8.7 ns of slack and so never repaired::

      8.599 ^ cfg_req (in)
      8.824 ^ input15352/X (sg13g2_buf_1)
      9.176 v _049138_/Y (sg13g2_nand2b_1)
      ...  five rebuffer*/X (sg13g2_buf_1), 0.29 to 0.32 ns each
     11.176 v u_cfg_port.held_wdata[9]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
* The spare flops missed the tree. Their ``CLK`` pins, whose signal type is clock, were passed over by the tie-off loop and left unconnected, and the tree builder reported 8,314 sinks on ``clk``. With the fix every spare flop is a sink: in the committed build ``clk`` has 8,382 (8,314 and 68 spare flops) and ``cfg_clk`` 88 (86 and the fence's 2).
* The first sign-off check of the layout stopped at reading its netlist, because each spare tie net had the name of its tie cell. The nets were renamed (commit ``b764337``).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - register port fence
     - 285 cells (86 registers) and 79 pin buffers, 7,853 um2 in 120.0 x 151.2 um (43 %)
   * - spare cells
     - 35 groups (17 on the base grid, 10 over the scheduler, 1 over the register port's core end, 6 over the result unit, 1 in the fence), 945 cells with ties, 11,748 um2
   * - worst setup slack at placement, before and after the spares (flow estimate, with the register port's layout-only delays)
     - -1.05 ns and -1.05 ns
   * - ``clk`` tree after the bank clock ECO: sinks, insertion, skew (flow estimate)
     - 8,382 registers and 7 SRAM clock pins, 2.292 ns max, 2.146 ns mean, 0.300 ns
   * - ``cfg_clk`` tree
     - 88 sinks, latency 0.496 to 0.500 ns (flow estimate)
   * - routing
     - no overflow, 0 violations, 0 antenna violations
   * - worst setup and hold slack after routing (flow estimate)
     - +0.28 ns, +0.14 ns
   * - synchronizer stages apart (``make check``)
     - ``u_req_sync`` 18 um, ``u_ack_sync`` 45 um, reset synchronizers 4 to 16 um
   * - scan chains
     - 6 x 1,187, 1 x 1,183 on ``clk``, 1 x 83 on ``cfg_clk``, 70 spare flops on none

A partial sign-off run of this layout (``--only frozen,structure,equiv,rtl,crossings,slack,constrained,exceptions,sdc,clocks,electrical,placement,corners,parasitics``) passed every check it finished, among them the footprint::

    PASS  frozen       4 of 4 items passed, 162 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  slack        39 of 39 items passed, 173 s

It was stopped before its constrained, exceptions, sdc and clocks checks had reported, once the whole run R24 was started.

Register port figures
---------------------

``make port-model`` on the slow model of the views (``build/flow/views/lahti_bcd_slow.lib``)::

    cfg_req          setup             0.797 ns (first table entry  0.704), limit 1.00: pass
    cfg_rdata[8]     clock to output   1.004 ns (first table entry  0.923), limit 2.00: pass
    port model: 80 ports, pass

.. list-table:: Release 1.1 (R17 views) against release 2.0
   :header-rows: 1

   * - Figure, slow model
     - Release 1.1
     - Release 2.0
   * - worst setup, ``cfg_req``
     - 3.48 ns (3.40 at the first entry)
     - 0.80 ns (0.70)
   * - worst clock to output
     - 3.07 ns, ``cfg_ack`` (2.98)
     - 1.01 ns, ``cfg_rdata[8]``
   * - ``cfg_clk`` clock tree path, early and late
     - 0.670, 0.676 ns
     - 0.369, 0.380 ns
   * - ``clk`` clock tree path, early and late
     - 1.802, 2.158 ns
     - 1.864, 2.200 ns

Views check
-----------

``make views-check`` compared the 2.0 views once with the layout and the flat block, as R11 and R17 did for the earlier releases. The abstract and the GDS agree (225 pins, 320 shapes, 225 labels). The fast model agrees within 0.02 ns at all 219 budgeted ports. The slow model agrees at every port but ``llr_valid``, whose hold slack reads 0.035 ns lower in the model than in the flat block, as in both earlier releases and on the safe side::

    views_compare: llr_valid: hold slack 0.644 ns flat, 0.609 ns model
    corner slow: FAIL, 1 differences over 0.02 ns
    corner fast: PASS, 219 budgeted ports within 0.02 ns

At the slow corner the ``cfg_*`` inputs have 10.59 ns of setup slack and 0.42 ns of hold slack against their budgets, and the outputs a late clock-to-output of 1.22 ns.

Own checks seen to fail
-----------------------

Each new check was run once on a bad input. ``make port-model`` on release 1.1's slow model failed 64 of 80 ports. ``scripts/spare_cells.py`` on a copy of the finished DEF without one spare ``nand2`` failed on the group and on the missing cell. ``scripts/check_floorplan.py`` failed on a pin table with ``cfg_ack`` moved by 0.92 um, on release 1.0's placed DEF (no fence), and with the synchronizer distance set to 10 um (five synchronizers).

Exceptions
----------

``make exception-endpoints`` on the routed netlist counted 176 endpoints under path exceptions in func and 16,948 in shift, and 26,336 and 26,333 timed endpoints. The spare flops' scan enables are tied low, so the case analysis on ``scan_en`` covers the 8,388 chained scan flops and 87 clock gates and no spare flop.

Rebuild after the supply fix
----------------------------

The placement stage did not connect the spare cells' supply pins, which the routing stage did, so the layout of this run passed the sign-off (R24) but its placed layout failed the placement check in CI (R26). Commit ``85746ff`` connects them at placement. The rebuilt layout keeps the same global placement, fence, spare groups and pins, and differs in the later repair: flow estimates after routing of +0.28 ns setup and +0.10 ns hold, ``clk`` skew 0.291 ns after the bank clock ECO, and in the slow model 0.816 ns of setup at ``cfg_req`` and 1.010 ns of clock-to-output. That layout is the release layout, judged in R25, where the views check and the spare-cell trial were repeated with the same results.

Not done
--------

No metal-only fix was tried on the spare cells. The supply pins are not compared with release 1.0's.
