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
