R45 three mends of release 3.0 at the RTL, with a test for each
===============================================================

Release 3.0 had three faults at its ports. The polar processing elements and the leaf took the magnitude of an 8-bit LLR in 7 bits, so a stored -128 read as 0 in ``f``. The register port's front end took a held request while its toggles were still in reset when the handshake's copy of the core reset left before the toggles' copy, and acknowledged it with no access made. The registers that drive the LLR banks were cleared by the asynchronous core reset, each at its own time, next to a bank write that the macros, which have no reset, still take.

Commits ``db89ae1``, ``6cbf39d`` and ``f26870b`` mend them: 8-bit magnitudes and a saturated ``f`` (the reference model's ``f`` saturates too), a take and an acknowledge that also need the toggles' reset released, and a copy of the core reset (``rst_bank_n``) that is asserted at the first edge after ``rst_n`` falls and released with ``rst_core_n``, which resets the 273 bank drivers synchronously and drops the bank enables. Each test was run on release 3.0's RTL first, then on the mended RTL::

    release 3.0  case 51: metric 0000...006c, expected 0000...0080          (one -128 among +20s)
                 53 passed, 6 failed                                         make unit-polar
                 FAIL ... WRITE_SLOT CFG_FIRST CORE_FIRST: SLOT_CFG[0] reads 00000000
                 unit-cfg-reset: 169 passed, 30 failed                       make unit-cfg-reset
                 bank: FAIL, an asynchronous reset reaches 280 bank input pins, the worst path to each
                   through one of 4 registers                                make bank-reset, synthesized netlist
    release 3.1  59 passed, 0 failed (freeze 0 and 25)
                 unit-cfg-reset: 208 passed, 0 failed
                 bank: PASS, no asynchronous reset reaches the 280 bank input pins

The first bench run of the mended RTL failed ``test_mode`` (``beat in the first cycle after the core reset: register 900 reads xxxxxxxx``), and so did the lock-step run: in test mode the core reset reaches the registers straight from the pin, but the bank drivers' copy still waited two edges. The copy is now bypassed by ``scan_mode`` as well, and the twelve runs of the locked bench and of the lock-step comparison with release 2.1's RTL pass, the latter with no difference.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 3.0's RTL
     - Release 3.1's RTL
   * - polar unit bench, 59 jobs twice
     - 6 jobs fail
     - pass
   * - reset-order bench, 27 cases
     - 9 cases fail (the handshake's copy first)
     - pass
   * - bank reset check, 280 pins
     - 280 reached
     - none reached
   * - locked bench, lock-step, unit benches, model tests
     - pass
     - pass
   * - cells after synthesis
     - 55,261
     - 55,165

Each of the three planted faults of ``tests/faults/input_and_reset/`` was seen to fail its check in a copy of the project. Eight older fault patches no longer applied to the changed text and were made again with the same faults. The leaf's mend cannot be seen at any port, because the leaf takes only processing-element outputs. No simulation shows the bank enables' drop at the edge after the reset, and the order of the two reset paths that it needs is not timed.
