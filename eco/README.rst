Earlier ECOs
============

These folders keep the scripts, gate list, patches and sign-off configurations of the two changes that were made on a routed database, as they stood at their release commits. Release 3.1 is a new layout and needs none of them, and neither the build nor CI reads this folder.

.. list-table::
   :header-rows: 1

   * - Folder
     - Change
     - Runs at
   * - ``release_1_1``
     - release 1.1's functional ECO on release 1.0's routed database (RTL, testbench and model patches, the layout script and its sign-off configuration)
     - commit ``5f8d237`` (``make eco-gds``)
   * - ``release_2_1``
     - release 2.1's metal-only change on release 2.0's spare cells (patches, gate list, layout script and its sign-off configuration)
     - commit ``84d87b1`` (``make eco-gds``, or ``make release-2.1`` from the head)

Each file runs only from the place it had in its own commit, where its paths point.
