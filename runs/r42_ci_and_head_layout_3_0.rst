R42 CI after release 3.0, and the head's placement of the synchronizers
=======================================================================

CI (``.ci/run``, ``make ci``) ran on a clean clone of commit ``50a3d8b``, two documentation commits after release 3.0, with an empty home folder, and failed twice in the project's own checks, neither of which the release run R41 runs.

* ``make unit-top`` read ``ID`` as 0x42434433 where its expectation, written for release 2.0, was 0x42434431 (two checks). The fold of release 2.1 (R36) had changed the design and the locked testbench but not this unit bench, and no CI run was made between the fold and this one. Commit ``3bb502b`` expects release 2.1's value, and the bench passes its 243 checks.
* ``make check`` found the two stages of ``u_cfg_port.u_req_sync`` 111 um apart on the placed layout, over the 100 um that the specification allows (section *Register port at its pins*)::

      FAIL: synchronizer u_cfg_port.u_req_sync: stages 111 um apart, over 100 um

  Release 3.0's layout is the same placement, so release 3.0 misses this rule. The extra 11 um cost about 0.01 ns of the settling time of an 8.138 ns period. The placer pulls the first stage towards the register port's fence, where its toggle comes from, and the second towards the core end that reads it.

Commit ``fda1a45`` puts each synchronizer's first stage on its second stage's place after global placement and lets the legalizer place it, and ``make check`` then finds every pair within 6 um. The change moves the rest of the placement a little, and the clock tree built on it no longer meets its cap. On the sign-off's parasitics (``signoff run --only parasitics``, then ``make clock-report``)::

    clock clk: insertion delay 2.739 ns max, 2.579 ns mean (limit 2.7), skew 0.280 ns (limit 0.6)

A second form, which moved the first stages only after the whole placement was legal and legalized them alone, gave 2.852 ns. The head's layout is therefore not released, and release 3.0 stays at commit ``4478343``, whose tree met 2.679 ns.

The latest sinks are not the engines' but the engine capture and hold registers of bank 1's port (2.739 ns), whose clock gates the bank clock ECO delays until they follow the bank's clock pin, and the pin is itself delayed to its latest capture flop. The whole tree runs about 0.3 ns later than release 2.1's (2.579 against 2.277 ns on average), because the engine gates add a level to three quarters of the sinks and the tree builder brings the rest up to them, so the bank balancing starts from a later point and release 3.0's 21 ps of margin was luck of its placement. Two changes answer the cause rather than the placement: the engines' leaf gates can take the free clock with the engine's enable in their own, so that no sink sits behind two gates, or each engine gate can drive a stronger first stage of its branch (its own output needs 0.30 ns to reach its first buffers at the slow corner). Neither was tried in this run.

CI on a clean clone of ``fda1a45`` with an empty home folder then passed in 328 s: the model's 152 tests, the unit benches (unit-top 243 of 243), the bench's 12 runs, the lock-step run (12 runs, no difference), the placement checks with every synchronizer within 6 um, the equivalence proof of the placed netlist, the early sign-off, and the sign-off's lock, design, bench, coverage and mutant checks (mutants in 324 s). No other run was beside it.
