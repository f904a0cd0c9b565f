Runs
====

Each row is one run that decided something. Slack figures are at the slow corner with OCV and uncertainty unless a record says otherwise. Records of the runs are in this folder.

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
     - ``r01_first_synthesis.rst``
   * - R02
     - ``6954156``
     - routed, GDS and views
     - +0.21
     - 0.00
     - +0.10
     - 361 tracks at global route
     - 0 (router)
     - 854,331 after synthesis, 60.6% utilization after the tree
     - ``r02_first_layout.rst``
   * - R03
     - ``6954156``
     - routed, GDS and views
     - +0.32
     - 0.00
     - +0.10
     - 7 tracks before detailed routing
     - 0 (router)
     - 60.5% utilization after the tree
     - ``r03_routing_overflow.rst``
   * - R04
     - ``531d9a3``
     - whole sign-off: SIGNOFF PASS, own clock check missed
     - +0.170
     - 0.00
     - +0.056
     - 7 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,098,055 placed
     - ``r04_first_signoff.rst``
   * - R05
     - ``da1f8a3``
     - whole sign-off: SIGNOFF PASS, own checks pass
     - +0.116
     - 0.00
     - +0.058
     - 2 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,105,665 placed
     - ``r05_macro_clock_pins.rst``
   * - R06
     - ``da1f8a3``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +0.116
     - 0.00
     - +0.058
     - 2 tracks before detailed routing
     - 0 (DRC deck and router)
     - 1,105,665 placed
     - ``r06_clean_rebuild.rst``
