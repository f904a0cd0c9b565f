R26 CI on a clean checkout of release 2.0
=========================================

``.ci/run`` was run in a fresh clone of commit ``85746ff`` with an empty build folder and an empty home folder, as CI runs it. It installed the Python packages that the case generator imports and ran ``make ci``, which passed in 301 s::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 287 s
    exit 0 after 301 s

Beside the sign-off's checks ran the model tests, the unit benches, the twelve bench runs on the project's simulator, synthesis, the flow through placement with the placement checks (pins against the table, the register port fence, the synchronizer stages, the scan chains and the spare flops), the equivalence proof of the placed netlist and the early sign-off of the placed layout. The lock comparison was not applicable in the clone, which has no locked limits folder beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Longest part
   * - R19 era, release 1.0 and 1.1 checks
     - ``e280364``
     - 1,266 s
     - the sign-off's bench build, about 18 minutes of one compiler process
   * - R26, release 2.0
     - ``85746ff``
     - 301 s
     - the sign-off's mutant check, 287 s

A second run, on commit ``922868b`` after the release documents and the placement check's change, passed in 279 s.

The run before the first, on commit ``57d27cf``, failed in the placement check: the spare cells' 1,890 supply pins were not on their nets in the placed layout, because the placement stage did not run the global supply connection after inserting them. Commit ``85746ff`` adds it. The whole sign-off run R24 had passed on the earlier layout, since the routing stage connects every supply pin before the sign-off reads the layout.
