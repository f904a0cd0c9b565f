R17 views check of release 1.1
==============================

The hand-off views of the release 1.1 layout (the ECO of R15) were written by ``make eco-views`` into ``build/eco/flow/views/`` and compared once with the layout and the flat block by ``make eco-views-check``, the same check as R11 made for release 1.0. The views are written by the same scripts as release 1.0's, from the ECO's finished database.

The abstract and the GDS agree::

    lef_gds_pins: PASS, 225 pins with 320 shapes and 225 labels agree in name, layer and position

The fast model agrees with the flat block within 0.02 ns at all 219 budgeted ports. The slow model agrees at every port but ``llr_valid``, whose hold slack reads 0.030 ns lower in the model than in the flat block, as in R11, so the check fails at the slow corner on that one port, on the safe side::

    corner slow: FAIL, 1 differences over 0.02 ns
    views_compare: llr_valid: hold slack 0.580 ns flat, 0.550 ns model
    corner fast: PASS, 219 budgeted ports within 0.02 ns

.. list-table:: Slow corner, worst figure of each group, flat block and model (ns)
   :header-rows: 1

   * - Ports
     - Setup slack
     - Clock to output, late
     - Hold slack
     - Clock to output, early
   * - ``llr_*`` (54)
     - 0.356, 0.357
     -
     - 0.430, 0.430
     -
   * - ``res_ready``
     - 1.462, 1.462
     -
     - 0.904, 0.903
     -
   * - ``res_*`` outputs (67)
     - 0.643, 0.635
     - 5.230, 5.237
     - 0.916, 0.916
     - 2.852, 2.852
   * - ``cfg_*`` inputs (46)
     - 7.598, 7.602
     -
     - 0.878, 0.869
     -
   * - ``cfg_*`` outputs (33)
     - 9.094, 9.089
     - 3.489, 3.494
     - 1.237, 1.241
     - 2.041, 2.045

The clock tree paths of the models differ from release 1.0's by at most 1 ps (``clk`` at the slow corner 1.802 ns early and 2.158 ns late, against 1.802 and 2.159 ns), so a chip balanced to release 1.0 needs no change. The resets have no port budget and are not judged. Nothing else was checked in this run.
