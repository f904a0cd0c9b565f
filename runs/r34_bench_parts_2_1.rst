R34 four more bench parts of release 2.1
========================================

Release 2.1's first bench left out four cases (*Verification*, section *Release 2.1*): an NR decode on a slot whose lap overruns, a beat at position 504 during a core reset, a ``CONTROL[3]`` write cut by a configuration reset, and ``CONTROL[3]`` in the write of an abort that waits for the packet register. Four parts now aim at them, written from the interface into ``eco/bench.patch``: ``lap_overrun_decode`` and ``lap_overrun_abort`` in ``descriptors``, ``lap_overrun_core_reset`` in ``core_reset`` and ``lap_clear_cut`` in ``cfg_reset``. No run was added, and the RTL and model patches are unchanged.

All four pass on release 2.1's RTL, so they found no fault. ``make eco-bench`` passes its twelve runs (``descriptors`` 4.1 s, ``core_reset`` 1.2 s, ``cfg_reset`` 1.8 s on the simulator), and the bench compiled by Verilator passes the three runs that changed. Each new check was made to fail once by a bad input, listed in *Verification*. ``lap_overrun_decode`` rests on a model run made outside the bench and not committed: the model's ingest, taking positions modulo 512 from random starting words and with random data in the extra beats, gave each case's committed result.

The bench checks of the 2.1 configuration, on commit ``71a63b1`` with the new patch (``signoff run signoff/lahti_bcd_2_1.toml --only design,bench,gatesim,coverage,mutants,faults -j 12``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  mutants      2 of 2 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 509 s
    PASS  faults       12 of 12 items passed, 61 s
    SIGNOFF PARTIAL lahti_bcd-2_1 (not signed off): 6 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - R28, R30 (bench of ``84d87b1``)
     - R34
   * - lines, branches
     - 100 %, 99.0 %
     - 100 %, 99.0 % (511 of 516)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same survivors (``n_lvl``, ``reorder_write``)
   * - planted faults of the change
     - 12 of 12
     - 12 of 12
   * - NR decode cycles at K = 96
     - 1,969
     - 1,969

Left out still: an LTE decode on a slot whose lap overruns, since an LTE job reads ``lap_length`` as 3K and needs a case made for it, and a start beat taken just after a core reset, which meets ``SLOT_CFG`` = 0, whose outcome the interface leaves undefined. The partial run did not judge the layout, which the bench does not change.
