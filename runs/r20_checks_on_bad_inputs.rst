R20 three bench checks seen to fail on bad inputs
=================================================

Three checks of the bench had never been the first to fail on a planted fault, because every fault that breaks them fails an earlier check of the same run. Each was made to fail once by a bad input to the check itself, in a copy of the project whose bench was edited for this run only; nothing of these edits is committed. The copies were those of commit ``586db35``, the first without and the other two with the release 1.1 patches applied, and each run used the simulator.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input in the copy's bench
     - First failing check
   * - starvation check of the part ``start_on_beat`` of run ``alternate`` (the waiting job must start while the beat stream into its bank lasts)
     - the stream into slot 6 cut from 64 beats to one, so that it ends before the job can start
     - ``job tag 10 started at 20263, after the stream ended at 20222``
   * - bit-exact decodes of the part ``boundary_jobs`` of run ``descriptors``
     - the last word of each table that the part writes at a boundary inverted
     - ``job tag 59 (nr_pdcch_k96_e864): verdict 1 path 0 metric 398, expected 0 0 398``, the ``K = 96`` job whose table ends at word 511
   * - equality of ``cycles`` and ``stolen`` across the two passes of the part ``rejected_between``
     - the gap of every third beat of the stream into bank 0 kept at six edges in the second pass, where the first has seven
     - ``cycles and stolen 2986 1019, 1136 378 with rejected pushes, 2913 946, 1108 350 without``

A first try at the starvation check planted the fault ``start_waits_for_quiet_bank`` and ran only the part ``start_on_beat``. The scoreboard's start-edge check failed first (``stolen 0 (cycles 1935) fits no start edge``), and with that check left out the starvation check could not run, since it reads the start edge that the scoreboard's check derives. A first try at the equality changed a single beat gap, at beat 500, in the second pass; both jobs had by then finished, and the run passed. These tries are why the bad inputs above were chosen.

No planted fault makes these checks the first to fail, so the sign-off's fault check still does not show them.
