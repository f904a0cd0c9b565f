R35 clean-checkout run with release 2.1's new bench parts
=========================================================

``make signoff`` was run as in R30, in a fresh clone of commit ``85939b4``, which adds the four bench parts of R34 to release 2.1's bench patch, the extra-rules targets and documents. It ended with exit status 0 after 4,443 s, with CI (R31) beside it for its first twelve minutes::

    SIGNOFF PASS lahti_bcd: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS lahti_bcd-2_1: 32 passed; not applicable: rebuilt, levels
    signoff-scripts: 7 passed, 0 failed          (release 2.0)
    signoff-scripts: 7 passed, 0 failed          (release 2.1)
    footprint: pass, 2 supply pins (VDD, VSS) with 97 shapes on TopMetal1, die (0 0) (2388.96 1194.48) um
    footprint: pass, 225 pins (2 supply pins with 97 shapes), 320 pin shapes, 538 obstruction shapes

The routed ECO netlist was again proved equal to the patched RTL. In release 2.1's run the bench, gate-level, coverage and mutant checks ran the new parts (bench 16 of 16, gatesim 24 of 24, faults 12 of 12, record 16 of 16), and every figure of the reports equals R30's: setup slack +0.205 and +0.203 ns, hold slack +0.068 ns, power 30.776 and 30.779 mW, wire 4,817,384 and 4,820,966 um, mutants 96.7 % and 95 % for both.

The finished DEFs have R30's content hashes (``b51a86586f62401e`` for release 2.0, ``3e4a64d143de02dd`` for release 2.1). The GDS files differ from R30's only in the times written into the library and cell headers: a record-by-record comparison found 475 differing records in each, all of them library or cell begin records, and the same number of records.
