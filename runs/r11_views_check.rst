R11 views check
===============

The hand-off views of the layout of commit ``7243785`` were written by ``make views`` and compared once with the layout and the flat block by ``make views-check``. That layout is the one that ``make gds`` built from a clean work tree, and a sign-off timing run on it gave the figures of R07 (+0.189 ns setup at slow, +0.110 ns hold at fast). ``build/flow`` held a later layout by the time of the check, so both targets ran on a build folder that linked the routed database and the GDS of commit ``7243785``::

    make views BUILD=build/views_check/base -o build/views_check/base/final.gds THREADS=4     (27 s)
    make views-check VIEWS_CHECK_VIEWS=build/views_check/base/views                         (3 min 45 s)

Before this change the views step wrote its timing models with no wires loaded, because the SPEF was written after extraction but never read back. Both SPEF files came from one extraction at nominal RC, with the 2 ohm cuts that the wire estimates of the earlier stages leave in the database in place of the technology LEF's 20 ohm. The abstract obstructed every layer over its own pins, only the functional constraints were written, and there was no scan description. The sign-off takes its RC corners from the flow's pattern rules, with the LEF's cut resistances, and scales every capacitance by 1.12 (slow, maximum RC) and 0.88 (fast, minimum RC) in the SPEF header. The kit's separate minimum, nominal and maximum rule files do not match these corners: the slow worst setup slack read -6.02 ns with the maximum file and -4.85 ns with the nominal one, against +0.28 ns with the flow's rules. The views now follow the sign-off's extraction. Each model is written from its own corner's SPEF with only that corner's libraries loaded and without input drivers. The constraints views are written with both corners loaded, with the library name taken off the driving cells. The abstract's obstructions are cut clear of the pins, and the scan description is traced from the netlist view.

The flat block was timed with the functional constraints view and each set of parasitics. The last column uses the parasitics that the sign-off command wrote for the same layout.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Views before
     - Views after
     - Sign-off parasitics
   * - worst setup slack, slow
     - +0.287
     - +0.186
     - +0.189
   * - worst hold slack, slow
     - +0.332
     - +0.364
     - +0.354
   * - worst hold slack, fast
     - +0.138
     - +0.116
     - +0.110
   * - mean ``clk`` arrival at the registers, slow
     - 2.054
     - 2.211
     - 2.202
   * - latest ``clk`` arrival, slow
     - 2.253
     - 2.434
     - 2.430
   * - latest ``clk`` arrival, fast
     - 1.026
     - 1.062
     - 1.060
   * - ``clk`` clock tree path of the slow model, early and late, at zero transition
     - 1.029, 1.420
     - 2.019, 2.228
     -

The abstract and the GDS agree::

    abstract_lef: 223 signal pins (149 east on Metal3, 18 south on Metal2, 56 west on Metal3), VDD and VSS on
      TopMetal1 (47 and 47 straps), obstructions on Metal1 to TopMetal1
    lef_gds_pins: PASS, 225 pins with 317 shapes and 225 labels agree in name, layer and position

Read back once more in KLayout, the abstract has no obstruction within 0.21 um of a pin on the pin's layer, and nothing on TopMetal2.

For the timing comparison the port budgets of the functional constraints view, which count from a reference register's clock pin, were rewritten as delays from the clock pins by adding that register's late arrival to the ``-max`` delays and its early arrival to the ``-min`` delays. The flat block gave the same figures under both forms at every port. The model was then timed in a top that holds only the block, read from the abstract and the model, under the same budgets, drivers, loads and derates. Each table gives the worst figure of each group of ports, flat block first and model second, in ns.

.. list-table:: Slow corner
   :header-rows: 1

   * - Ports
     - Setup slack
     - Hold slack
     - Clock to output, late
     - Clock to output, early
   * - ``llr_*``
     - 0.604, 0.601
     - 0.508, 0.504
     -
     -
   * - ``res_ready``
     - 1.236, 1.239
     - 0.877, 0.873
     -
     -
   * - ``res_*`` outputs
     - 0.792, 0.781
     - 0.934, 0.938
     - 5.317, 5.327
     - 3.084, 3.087
   * - ``cfg_*`` inputs
     - 5.699, 5.701
     - 0.839, 0.829
     -
     -
   * - ``cfg_*`` outputs
     - 9.104, 9.100
     - 1.311, 1.315
     - 3.470, 3.474
     - 2.106, 2.110
   * - ``scan_in``
     - 2.942, 2.945
     - 0.552, 0.548
     -
     -
   * - ``scan_out``
     - 1.524, 1.521
     - 0.671, 0.674
     - 4.585, 4.588
     - 1.930, 1.934

.. list-table:: Fast corner
   :header-rows: 1

   * - Ports
     - Setup slack
     - Hold slack
     - Clock to output, late
     - Clock to output, early
   * - ``llr_*``
     - 3.048, 3.044
     - 0.168, 0.166
     -
     -
   * - ``res_ready``
     - 2.815, 2.818
     - 0.290, 0.287
     -
     -
   * - ``res_*`` outputs
     - 2.684, 2.681
     - 0.311, 0.313
     - 2.100, 2.103
     - 1.262, 1.265
   * - ``cfg_*`` inputs
     - 9.481, 9.483
     - 0.272, 0.267
     -
     -
   * - ``cfg_*`` outputs
     - 10.823, 10.820
     - 0.461, 0.463
     - 1.306, 1.309
     - 0.854, 0.856
   * - ``scan_in``
     - 4.023, 4.026
     - 0.166, 0.163
     -
     -
   * - ``scan_out``
     - 2.998, 2.994
     - 0.223, 0.226
     - 1.787, 1.790
     - 0.766, 0.768

All 219 ports with a budget lie within 0.012 ns of the flat block at both corners, against an allowed 0.02 ns. The model reads up to 0.005 ns more hold slack at the outputs, where its early clock-to-output times are later by as much, and up to 0.004 ns more setup slack at some inputs. Every other difference makes the model the more pessimistic. ``scan_en`` and ``scan_mode`` are held by case analysis and carry no figure in either. The reset inputs have no port budget and were not judged. Their bound, ``set_max_delay -ignore_clock_latency``, reads 0.682 ns looser in the model at slow (7.340 against 6.659 ns on ``cfg_rst_n``) and 0.319 ns looser at fast, because the model counts the capture clock's latency into its check. In a trial on an earlier extraction of the same layout, the model timed without the 5 % derates gave late clock-to-output times 0.11 to 0.18 ns shorter than the flat block's at slow, so the models need the same derates as the flat block.

Both comparisons were seen to fail on a bad input. An abstract with ``res_data[5]`` moved up by one Metal3 track gave::

    lef_gds_pins: label res_data[5] on layer 30 at 2388.6,808.92 lies on no shape of its pin in the abstract
    lef_gds_pins: abstract pin shape (2388.24,809.24;2388.96,809.44) on layer 30 is not a pin shape in the GDS
    lef_gds_pins: GDS pin shape (2388.24,808.82;2388.96,809.02) on layer 30 is not in the abstract
    lef_gds_pins: FAIL, 3 differences

and the slow model put in place of the fast one failed 650 figures at the fast corner, among them ``res_*`` hold slack 2.084 ns in the model against 0.311 ns in the flat block, which is the hold miss that a fast view with the slow clock-to-output would hide. The guards of ``make views`` were also seen to fail once. The abstract step refused a ``VSS`` pin with ``USE SIGNAL`` and a scan pin moved to TopMetal2, the scan description refused a netlist with one register-port flop moved onto the core clock tree, the constraints guard refused the source constraints, which source the sign-off installation, and the capacitance scaling refused a SPEF whose unit was not 1 PF.

Not checked: the abstract in a chip-level router, its antenna figures, the order of the flops in the scan description against a shift simulation (the scan-shift check uses only the lengths and inversions), and the shift mode and scan capture, which have no timing model. Capture has no constraints at all. The check was repeated on the views of the layout of commit ``980f773`` (run R09, the channels beside the inner macros), which is the layout that the release carries::

    lef_gds_pins: PASS, 225 pins with 320 shapes and 225 labels agree in name, layer and position
    views_compare: llr_valid: hold slack 0.577 ns flat, 0.547 ns model
    corner slow: FAIL, 1 differences over 0.02 ns
    corner fast: PASS, 219 budgeted ports within 0.02 ns

The same check on the views of the release layout (commit ``bbe8369``, run R13, after the bank clock ECO) gave the same verdicts::

    lef_gds_pins: PASS, 225 pins with 320 shapes and 225 labels agree in name, layer and position
    views_compare: llr_valid: hold slack 0.580 ns flat, 0.550 ns model
    corner slow: FAIL, 1 differences over 0.02 ns
    corner fast: PASS, 219 budgeted ports within 0.02 ns

On both layouts, at the slow corner 218 of the 219 budgeted ports lie within 0.014 ns of the flat block. The hold slack of ``llr_valid`` reads 0.030 ns lower in the model than in the flat block, which is outside the 0.02 ns that the check allows but on the safe side, since a chip timed with the model sees less hold slack there than the block has. The difference is listed and was not traced further. The worst figures of that run are, flat block first and model second: ``llr_*`` setup 0.390 and 0.392 ns and hold 0.426 and 0.425 ns at slow, ``llr_*`` hold 0.107 and 0.107 ns at fast, and ``res_*`` late clock to output 5.230 and 5.238 ns at slow.
