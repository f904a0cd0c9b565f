R04 whole sign-off runs
=======================

Two whole runs of ``signoff run signoff/lahti_bcd.toml`` were made on the routed layout, both with the RTL frozen at ``6954156``.

First run (layout of R02)
-------------------------

The first run ended in SIGNOFF FAIL with 24 checks passed. DRC and LVS passed on the merged GDS, and timing passed at every corner in both modes (setup +0.070 ns, hold +0.071 ns). It failed:

* ``gatesim``: every bench run failed on the routed netlist with ``BENCH FAIL: scan_out is 80``. The bench expected ``scan_out`` low, which holds in the RTL, but after scan insertion each bit shows the last flop of its chain. The bench now only requires it to be known, and the interface says so.
* ``power`` and ``ir``: both take their activity from the workload run on the routed netlist, which failed for the same reason.
* ``crossings``: 89 crossings had no entry. The configuration now lists the request and acknowledge toggles as synchronizers, both reset pins as reset crossings in ``func`` mode, and the held request and read data as qualified by those toggles.
* ``mutants``: 25 of 30 caught over all modules (83.3% against 85%). The bench gained low-SNR list-decoding cases, a configuration-reset sweep, a test-mode run, a check of the Viterbi trellis copy, an abort under back-pressure and exact request counting across core resets.
* ``record``: ``runs/signoff.csv`` did not exist yet.

Second run (layout of R03)
--------------------------

With those changes the second run, made with ``--record``, ended in SIGNOFF PASS::

    PASS  crossings    6 of 6 items passed, 147 s
    PASS  slack        39 of 39 items passed, 668 s
    PASS  gatesim      22 of 22 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  lvs          12 of 12 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1736 s
    SIGNOFF PASS lahti_bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.170 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.056 ns (func, fast)
   * - NR decode at ``K = 96``
     - 1,969 cycles to the header
   * - power on the workload
     - 29.9 mW
   * - static IR drop
     - 0.038% (0.45 mV)
   * - coverage
     - 100% of lines, 98.8% of branches
   * - mutants
     - 86.7% of 30, 90% of 20 in control logic
   * - router violations, DRC markers
     - 0, 0
   * - cell area, placed cells
     - 1,098,055 um2, 69,709

The DRC ran without the kit's extra rules (``[decks] extra_rules = false``, allowed over 10,000 cells) and without density rules, and the SRAM macros are black boxes to DRC and LVS. Six mutants still survive, and the verification document lists them (*Verification*, section *Mutation check*).

The project's own checks (``make signoff-scripts``) were then run on the same layout and its extracted parasitics. Scan shift through all eight chains, the unknown-value check and the 52% starting utilization (51.79%) passed. The clock check failed at the slow corner::

    clock clk: insertion delay 2.683 ns max, 2.362 ns mean (limit 2.7), skew 0.706 ns (limit 0.6)
    bank u_llr_bank1.u_macro: clock pin at 2.343 ns, 128 capture flops, worst gap 0.341 ns at u_llr_port1.engine_capture\[21\]$_DFF_PP0_ (limit 0.2)

The earliest sink is the survivor memory's clock pin (1.977 ns, and the path memories' pins at 2.08 to 2.22 ns), against 2.234 ns for the earliest register. The latest is a capture flop of bank 1 behind the engine's clock gate. The tree met all three limits on the placement estimates at the clock-tree stage (2.243 ns, 0.485 ns and 0.082 ns), and the extracted wires at maximum RC moved the gated branch by about 0.48 ns and the bank pin by 0.22 ns. The miss stands in ``signoff/pending``, so the macro is not signed off.
