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
