R49 CI on a clean checkout of release 3.1's record
==================================================

``.ci/run`` ran on a clean clone of commit ``1e2a125`` with an empty build folder and an empty home folder and exited 0 after 274 s. The sign-off's lock, design, bench, coverage and mutant checks passed beside ``make ci-checks``: the model tests (161 passed), the unit benches (the polar bench with its -128 jobs, the Viterbi and top benches and the reset-order bench, 208 checks), the twelve runs of the locked bench, the lock-step comparison with release 2.1's RTL, and the flow through global placement with its checks, the equivalence proof of the placed netlist and the early sign-off::

    unit-cfg-reset: 208 passed, 0 failed
    bench: 12 passed, 0 failed
    lockstep: 12 passed, 0 failed
    PASS  mutants      2 of 2 items passed, 270 s
    SIGNOFF PARTIAL lahti_bcd (not signed off): 5 passed; not run: gatesim, size, ...

CI runs no layout past global placement, so the bank reset check, the clock tree and the own checks on the routed layout are left to ``make signoff`` (R48).
