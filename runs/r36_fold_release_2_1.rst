R36 release 2.1 folded into the sources
=======================================

Release 2.1 kept its RTL, model and bench changes as patches that its commit applied to a copy of the project. They are now applied to the sources themselves, the first step of release 3.0, and the testbench in ``tb/`` becomes release 2.1's bench with the four parts of R34. The folded files were compared with the patched copy of each commit (the patches applied to a plain archive of the commit, then ``diff -r``):

.. list-table::
   :header-rows: 1

   * - Folder
     - against ``84d87b1`` patched
     - against ``f12526f`` patched
   * - ``rtl/``
     - equal, every file
     - equal, every file
   * - ``model/``, ``tests/cases/``, ``tests/test_model.py``, ``tests/xcheck/``
     - equal
     - equal
   * - ``tb/``
     - differs by the four bench parts of R34
     - equal

The locked bench passes on the folded RTL. ``make bench`` passed its twelve runs on the simulator (``descriptors`` 5.3 s, ``workload`` 5.4 s), ``make model-test`` passed 152 tests, and the sign-off's lock, design and bench checks passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 217 s
    figures: bench_nr_decode_cycles=1969

Release 2.1's twelve faults now live in ``tests/faults/lap_overrun/`` and are planted on the sources. Five of release 1.1's descriptor faults no longer applied, because their context lines in the scheduler had moved, and were written again with the same change on the folded text. Three faults were planted by hand in a copy (``lap_clear_ignored``, ``rejected_no_reset`` and ``clear_rejected_ignored``) and each failed ``make bench-descriptors``, which passed without them. The whole fault check of the sign-off was not run.

The ECO configuration, the patches, the metal-only stage and its gate list left the head. Release 2.1 and release 2.0 are built from their commits by ``make release-2.1`` and ``make release-2.0``, and release 2.1's finished layout and abstract are the start of the footprint checks. No layout of the head was built in this run.
