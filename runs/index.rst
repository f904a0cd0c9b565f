Runs
====

Each row is one run that decided something. Slack figures are at the slow corner with OCV and uncertainty unless a record says otherwise. Records of the runs are in this folder, each under its title.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - ``b222c2d``
     - synthesis, 64 and 32 ACS units
     - -0.84 (unmapped, 32 units)
     - -46.6
     - not timed
     - not routed
     - not run
     - 854,938 (32 units)
     - *R01 first synthesis and the ACS array size*
   * - R02
     - ``6954156``
     - routed, GDS and views
     - +0.21
     - 0.00
     - +0.10
     - 361 tracks at global route
     - 0 (router)
     - 854,331 after synthesis, 60.6% utilization after the tree
     - *R02 first layout on the frozen outline*
   * - R03
     - ``6954156``
     - routed, GDS and views
     - +0.32
     - 0.00
     - +0.10
     - 7 tracks before detailed routing
     - 0 (router)
     - 60.5% utilization after the tree
     - *R03 clearing the global-routing overflow*
   * - R04
     - ``531d9a3``
     - whole sign-off: SIGNOFF PASS, own clock check missed
     - +0.170
     - 0.00
     - +0.056
     - 7 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,098,055 placed
     - *R04 whole sign-off runs*
   * - R05
     - ``da1f8a3``
     - whole sign-off: SIGNOFF PASS, own checks pass
     - +0.116
     - 0.00
     - +0.058
     - 2 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,105,665 placed
     - *R05 macro clock pins and the passing sign-off*
   * - R06
     - ``da1f8a3``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +0.116
     - 0.00
     - +0.058
     - 2 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,105,665 placed
     - *R06 rebuild from a clean checkout*
   * - R07
     - ``5d78a65``
     - whole sign-off with planted faults: SIGNOFF PASS, own checks pass
     - +0.189
     - 0.00
     - +0.110
     - 9 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,116,596 placed
     - *R07 second design review and the passing sign-off*
   * - R08
     - ``90c4af2``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +0.189
     - 0.00
     - +0.110
     - 9 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,116,596 placed
     - *R08 rebuild of R07 from a clean checkout*
   * - R09
     - ``980f773``
     - routed, layout and timing checks of the sign-off
     - +0.165
     - 0.00
     - +0.062
     - 0 at every global route
     - 0 (DRC deck and router)
     - 1,093,388 finished
     - *R09 routing channels beside the inner macros*
   * - R10
     - ``7243785``, ``980f773``
     - drc check with the kit's extra rules
     - not timed
     - not timed
     - not timed
     - as R07 and R09
     - 0 of 862 rules
     - as R07 and R09
     - *R10 the kit's extra DRC rules*
   * - R11
     - ``7243785``, ``980f773``, ``bbe8369``
     - hand-off views checked against the flat block and the GDS
     - +0.186 (views, R07 layout)
     - 0.00
     - +0.116 (views, R07 layout)
     - as R07, R09 and R13
     - not run
     - as R07, R09 and R13
     - *R11 views check*
   * - R12
     - ``1b14a7f``
     - whole sign-off with ``--release`` and ``make signoff`` from a clean checkout: SIGNOFF PASS, own clock check missed (bank 1 gap 0.201 ns)
     - +0.165
     - 0.00
     - +0.062
     - 0 at every global route
     - 0 (DRC deck and router)
     - 1,093,388 finished
     - *R12 release runs on the R09 layout*
   * - R13
     - ``bbe8369``
     - bank clock ECO and the whole sign-off with ``--release``: SIGNOFF PASS, own checks pass
     - +0.243
     - 0.00
     - +0.063
     - 0 at every global route
     - 0 (DRC deck and router)
     - 1,093,650 finished
     - *R13 bank clock ECO and the release run*
   * - R14
     - ``bbe8369``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +0.243
     - 0.00
     - +0.063
     - 0 at every global route
     - 0 (DRC deck and router)
     - 1,093,650 finished
     - *R14 release rebuild from a clean checkout*
   * - R15
     - ``4d9cc63``
     - release 1.1 ECO derived and laid into the routed release; first whole sign-off of the ECO: ``frozen`` and ``record`` failed, all else passed
     - +0.243
     - 0.00
     - +0.063
     - incremental, none
     - 0 (DRC deck and router)
     - 1,094,305 finished, 75 cells added, 14 removed
     - *R15 functional ECO for rejected descriptors*
   * - R16
     - ``268df71``
     - whole sign-off of the ECO with ``--record``: SIGNOFF PASS
     - +0.243
     - 0.00
     - +0.063
     - incremental, none
     - 0 (DRC deck and router)
     - 1,094,305 finished
     - *R16 sign-off of the release 1.1 ECO*
   * - R17
     - ``4d9cc63``
     - release 1.1 views written and checked once: pins pass, fast model passes, slow model fails only ``llr_valid`` hold by 0.030 ns (safe side)
     - as R15
     - not run
     - as R15
     - not run
     - not run
     - as R15
     - *R17 views check of release 1.1*
   * - R18
     - ``586db35``
     - bench part ``push_meets_pop`` of release 1.1 and two faults against it: bench passes, each fault caught by the new part only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R18 bench part for a push at the leaving edge of the head*
   * - R19
     - ``5f8d237``
     - ``make signoff`` from a clean checkout: both releases rebuilt and signed off, SIGNOFF PASS for each, own checks and the ECO's equivalence proof pass
     - +0.243
     - 0.00
     - +0.063
     - 0 (release), incremental, none (ECO)
     - 0 (DRC deck and router)
     - 1,093,650 (release), 1,094,305 (ECO) finished
     - *R19 clean-checkout sign-off of both releases*
   * - R20
     - ``586db35``
     - three bench checks that no planted fault reaches first, each made to fail once by a bad input in a copy of the bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R20 three bench checks seen to fail on bad inputs*
   * - R21
     - ``5f8d237``
     - review draw of mutants (seed 2) on the release 1.1 RTL and bench: 93.3 % and 95 %, three survivors in release 1.0 logic, none in the new lines
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R21 review draw of mutants for release 1.1*
   * - R22
     - ``b764337``
     - release 2.0 layout: trial builds, routed layout, partial sign-off (frozen footprint and every timing and logic check it reached passed), port model, views check
     - +0.28 (flow estimate)
     - 0.00
     - +0.14 (flow estimate)
     - 0 at every global route
     - 0 (router)
     - 1,050,897 placed with 11,748 of spare cells, 58.8 % utilization
     - *R22 release 2.0 layout*
   * - R23
     - ``1571fec``
     - bench parts for the review draw's survivors: seed 2 draw 100 % and 95 %, one equivalent survivor; sign-off draw 96.7 % and 95 %
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R23 bench parts for the survivors of the review draw*
   * - R24
     - ``9ab0b3e``
     - whole sign-off run of release 2.0 with ``--record``: SIGNOFF PASS, 30 checks; own checks pass
     - +0.211
     - 0.00
     - +0.123
     - 0 at every global route
     - 0 (DRC deck and router)
     - 1,114,089 finished, 71,243 cells with 945 spare and tie cells
     - *R24 whole sign-off run of release 2.0*
   * - R25
     - ``8c30a1d``
     - ``make signoff`` from a clean checkout with the release bars: SIGNOFF PASS, 32 checks, lock and footprint compared; own checks pass
     - +0.205
     - 0.00
     - +0.068
     - 0 at every global route
     - 0 (DRC deck and router)
     - 1,106,113 finished, 69,909 cells with 945 spare and tie cells
     - *R25 clean-checkout release run of release 2.0*
   * - R26
     - ``85746ff``
     - CI on a clean checkout with an empty home: passed in 301 s (one earlier attempt failed on the spare cells' supply pins in the placed layout)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R26 CI on a clean checkout of release 2.0*
   * - R27
     - ``f1739f9``
     - release 2.1's metal-only ECO on release 2.0's finished layout, equivalence proof, sign-off checks of the layout
     - +0.203
     - 0.00
     - +0.068
     - incremental, none
     - 0 (DRC deck and router)
     - 1,106,113, no cell added, removed, moved or resized, 15 spares used
     - *R27 metal-only ECO of release 2.1*
   * - R28
     - ``f7baca2``
     - whole sign-off run of release 2.1 with ``--record``: SIGNOFF PASS, 31 checks
     - +0.203
     - 0.00
     - +0.068
     - not rerun
     - 0 (DRC deck and router)
     - 1,106,113
     - *R28 whole sign-off run of release 2.1*
   * - R29
     - ``ef4bc38``
     - the project's own checks, views, views check and footprint of release 2.1
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - *R29 own checks and views of release 2.1*
   * - R30
     - ``84d87b1``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for release 2.0 and for release 2.1 with the release bars, 32 checks each; own checks, equivalence and footprints pass on both layouts
     - +0.205 (2.0), +0.203 (2.1)
     - 0.00
     - +0.068
     - 0 at every global route; incremental, none
     - 0 (DRC deck and router)
     - 1,106,113, 69,909 cells in each release
     - *R30 clean-checkout release run of releases 2.0 and 2.1*
   * - R31
     - ``84d87b1``
     - CI on a clean checkout with an empty home, with release 2.1's patched copy: passed in 621 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R31 CI on a clean checkout of release 2.1*
   * - R32
     - ``a56fc87``
     - the kit's extra DRC rules on the GDS of release 2.1 (commit ``a56fc87``) and of release 2.0 (``d8941f4``): 862 rules, no marker in either
     - not run
     - not run
     - not run
     - not run
     - 0 (main and extra rules)
     - not run
     - *R32 the kit's extra DRC rules on releases 2.1 and 2.0*
   * - R33
     - ``a56fc87``
     - probe of the bench compiled with random start values: the reset checks fail where a reset synchronizer starts at 0
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R33 random start values and the bench's reset checks*
   * - R34
     - ``71a63b1`` with the new bench patch
     - four more bench parts of release 2.1 and the sign-off's bench checks of its configuration: all pass, faults 12 of 12
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - *R34 four more bench parts of release 2.1*
   * - R35
     - ``85939b4``
     - ``make signoff`` from a clean checkout with release 2.1's new bench parts: SIGNOFF PASS for releases 2.0 and 2.1, 32 checks each; own checks, equivalence and footprints pass; layouts equal to R30's
     - +0.205 (2.0), +0.203 (2.1)
     - 0.00
     - +0.068
     - 0 at every global route; incremental, none
     - 0 (DRC deck and router)
     - 1,106,113, 69,909 cells in each release
     - *R35 clean-checkout run with release 2.1's new bench parts*
   * - R36
     - ``f9164cc``
     - release 2.1 folded into the sources: RTL equal to release 2.1's patched copy file for file, locked bench passes (12 of 12 runs, sign-off lock, design and bench)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R36 release 2.1 folded into the sources*
   * - R37
     - ``84d87b1``
     - release 2.1's power by unit: 30.779 mW on the workload (sign-off's power check), 12.562 mW idle (``make idle-power``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R37 where release 2.1's power goes*
   * - R38
     - ``7157384``
     - release 3.0's first layout: tree 2.453 ns max, 0.227 ns skew through the new gates; 18.975 mW on the workload, 1.966 mW idle
     - +0.49 (flow estimate)
     - not run
     - +0.10 (flow estimate)
     - 0
     - 0 (router)
     - not run
     - *R38 release 3.0's first layout and its power*
   * - R39
     - ``04dfc5b``
     - first whole sign-off of release 3.0: layout checks pass; bench, coverage and mutants fail one run in the sign-off's simulator, where a closed engine gate kept the polar engine from its reset values
     - +0.49 (flow estimate)
     - passed
     - passed
     - 0
     - 0 (DRC deck and router)
     - not kept
     - *R39 first sign-off run of release 3.0*
   * - R40
     - ``0511dc7``
     - whole sign-off of release 3.0 with ``--record``: 30 checks pass, faults fail on eight stale patches, made again; own checks, footprints and views check pass; 18.785 mW, idle 1.907 mW
     - +0.391
     - 0.00
     - +0.074
     - 0
     - 0 (DRC deck and router)
     - 1,110,266, 69,969 cells
     - *R40 whole sign-off run of release 3.0*
   * - R41
     - ``4478343``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for release 3.0 with the release bars, 32 checks; own checks and footprints pass; layout equal to R40's; the kit's extra DRC rules pass on its GDS
     - +0.391
     - 0.00
     - +0.074
     - 0
     - 0 (main and extra rules)
     - 1,110,266, 69,969 cells
     - *R41 release 3.0 signed off from a clean checkout*
   * - R42
     - ``50a3d8b``, ``fda1a45``
     - CI after release 3.0 fails the unit bench's ID and the synchronizer distance (111 um); with both fixed CI passes in 328 s, but the head's layout then reaches 2.739 ns of insertion delay, so it is not released
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *R42 CI after release 3.0, and the head's placement of the synchronizers*
   * - R43
     - ``f7f78c2``
     - a buf_16 behind each engine gate: insertion 2.691 ns max, 0.325 ns skew; whole sign-off with ``--record`` passes, own checks, placement checks and footprints pass; 18.760 mW, idle 1.926 mW
     - +0.473
     - 0.00
     - +0.073
     - 0
     - 0 (DRC deck and router)
     - 1,109,500
     - *R43 a strong first stage behind each engine gate*
   * - R44
     - ``997bacc``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for release 3.0 with the release bars, 32 checks; own checks and footprints pass; layout equal to R43's
     - +0.473
     - 0.00
     - +0.073
     - 0
     - 0 (DRC deck and router)
     - 1,109,540, 70,018 cells
     - *R44 release 3.0 signed off again from a clean checkout*
   * - R45
     - ``f26870b``
     - RTL mends of a stored -128, the register port's take under both resets and the bank drivers' reset; each new test fails on release 3.0's RTL and passes; locked bench and lock-step pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 55,165 cells synthesized
     - *R45 three mends of release 3.0 at the RTL, with a test for each*
   * - R46
     - ``d24a0f6`` to ``ba79f2e``
     - clock tree against its 2.7 ns cap: 2.713 ns on release 3.0's flow; the kit's via resistances in the flow, 2.666 ns; after the RTL change 2.728 ns; ``sg13g2_buf_16`` in the tree, 2.488 ns
     - +0.29 (K)
     - 0.00
     - +0.08 (K)
     - 0
     - 0 (router)
     - 72,694 cells (K)
     - *R46 the first layouts of release 3.1 and the clock tree's insertion cap*
   * - R47
     - ``ba79f2e``
     - whole sign-off with ``--record`` passes, 31 checks, 56 faults; own checks (10), placement checks, footprints and views check pass; 19.45 mW, idle 2.05 mW
     - +0.295
     - 0.00
     - +0.085
     - 0
     - 0 (DRC deck and router)
     - 1,140,760, 72,694 cells
     - *R47 the whole sign-off of release 3.1's layout*
   * - R48
     - ``0aa4f76``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for release 3.1 with the release bars, 32 checks; own checks and footprints pass; layout equal to R47's; the kit's extra DRC rules pass on R47's GDS
     - +0.295
     - 0.00
     - +0.085
     - 0
     - 0 (DRC deck, extra rules and router)
     - 1,140,760, 72,694 cells
     - *R48 release 3.1 signed off from a clean checkout*
   * - R49
     - ``1e2a125``
     - CI (``.ci/run``) on a clean checkout passes in 274 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - placed only
     - *R49 CI on a clean checkout of release 3.1's record*
