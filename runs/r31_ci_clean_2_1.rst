R31 CI on a clean checkout of release 2.1
=========================================

``.ci/run`` was run in a fresh clone of commit ``84d87b1`` with an empty build folder and an empty home folder, as CI runs it, beside the locked limits folder. It installed the Python packages that the model imports and ran ``make ci``, which passed in 621 s, against the aim of 20 minutes. For the first ten minutes the layout build of R30 ran beside it on eight threads, so the time is an upper figure for an idle machine.

``make ci`` first builds the patched copy (``make eco-source``). Release 2.0's part::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  mutants      2 of 2 items passed, 290 s

beside the model tests (139 passed), the unit benches (51, 51, 21, 21 and 243 checks passed), the twelve bench runs on the project's simulator (12 passed), and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off of the placed layout (lock, constrained, exceptions and sdc passed; placement not applicable before routing). Release 2.1's part, on the patched copy::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 325 s

beside the patched copy's model tests (152 passed) and its twelve bench runs (12 passed). Each part takes about as long as its mutant check, so the two parts take about five minutes each, against 301 s for release 2.0 alone in R26.

A second run, on a clean checkout of commit ``cd22cbd`` after the run records and the extra-rules targets, passed in 678 s, with one deck process of R32 beside it; its mutant checks took 328 s and 344 s. A third, on a clean checkout of commit ``85939b4`` with the bench parts of R34, passed in 756 s with the layout build of R35 beside it; its mutant checks took 356 s and 392 s.
