R29 own checks and views of release 2.1
=======================================

On the ECO layout of R27 and the parasitics of R28, commit ``ef4bc38`` with the patched copy's unknown-value bench (``make eco-views``, ``make eco-signoff-scripts``, ``make eco-views-check``, ``make footprint-lef``).

Writing the views first stopped at the scan description, which demanded every spare flop tied off with its ``Q`` open (``scan chains: spare flop spare_g20_sdfrbpq_1_0 is not tied off with its Q open``). The description and the shift check now take the gate list: a used spare flop must keep ``SCE`` and ``SCD`` on tie-low and is listed under ``flops_off_chains``. The first run of the own checks then failed the unknown-value check, whose bench expected release 2.0's ``ID`` (``XCHECK FAIL: ID reads 42434433``); the patched copy's bench now expects 0x42434433, and the check takes it. Both reruns passed::

    pass  scan-shift    8 chains shifted, lengths 6 x 1187 (clk), 1 x 1183 (clk), 1 x 83 (cfg_clk)
    pass  xcheck        rtl and routed netlist free of unknown controls over 768 edges each
    pass  clock-report  limits met at 3 corners, worst insertion 2.471 ns, worst skew 0.345 ns
    pass  utilization   utilization 51.93 % (target 52.0 +- 0.5): pass
    pass  reset-reach   cfg_rst_n reaches 72 endpoints, none on clk
    pass  spare-cells   35 groups, 945 cells with their ties, 70 flops on clock nets, 15 used (sdfrbpq_1 1,
                        a21oi_1 5, nand2_1 1, nor3_1 1, inv_1 7), 685 left (sdfrbpq_1 69, a21oi_1 65, o21ai_1 70,
                        a22oi_1 35, nand2_1 69, nor2_1 70, nand3_1 35, nor3_1 34, inv_1 63, xnor2_1 35, mux2_1 35,
                        buf_2 35, antennanp 70)
    pass  port-model    worst setup 0.816 ns, worst clock to output 1.010 ns (limits 1.0, 2.0)

The bank clock gaps at the slow corner are 0.059 ns (bank 0) and 0.090 ns (bank 1), against 0.059 and 0.088 ns in release 2.0. The scan chains are release 2.0's, and the flop of ``STATUS[24]`` is on none. No tie cell was left without a load.

The abstract equals release 2.0's, supply pins and obstructions included::

    footprint: pass, 225 pins (2 supply pins with 97 shapes), 320 pin shapes, 538 obstruction shapes as in
      build/flow/views/lahti_bcd.lef

The views check against the flat block gave the result of every release: the LEF's pins agree with the GDS, the fast model lies within 0.02 ns at all 219 budgeted ports, and the slow model does too but for ``llr_valid``'s hold slack::

    lef_gds_pins: PASS, 225 pins with 320 shapes and 225 labels agree in name, layer and position
    views_compare: llr_valid: hold slack 0.511 ns flat, 0.476 ns model
    corner slow: FAIL, 1 differences over 0.02 ns
    corner fast: PASS, 219 budgeted ports within 0.02 ns

The difference of 0.035 ns is on the safe side and is the listed weakness of earlier releases (R11, R17, R22, R25).

The supply-pin comparison of release 2.0's finished DEF with release 1.0's passed (``make footprint-supply``: 2 supply pins, 97 shapes on TopMetal1, the die 2388.96 x 1194.48 um). Both comparisons were made to fail on copies with one VDD rectangle moved by one database unit and with VSS removed, and the spare census on release 2.0's layout with the gate list (the change not applied there, 46 failures).
