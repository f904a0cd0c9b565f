R23 bench parts for the survivors of the review draw
====================================================

The review draw of mutants R21 (``--seed 2``) left three survivors in logic that every release shares. Two bench checks were written for them from the interface and the specification, and the third was analysed (*Verification*, section *Mutation check*). The same commit makes the bench's five time reads exact in the sign-off's simulator. The work tree of these runs became commit ``1571fec``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Answer
   * - 17 (M9)
     - ``u_core_reset.stage1`` never reset, so after a reset that follows earlier clocking the core acts one edge early
     - ``core_reset`` gains a third reset whose beat with ``llr_start`` is captured at the second edge after ``rst_n`` rises. It must be dropped. With the mutant it is written: "beat at the second edge after a core reset: register 900 reads fc07ecee, expected 89abcdef"
   * - 32 (M10)
     - bit 1 of ``u`` inverted in ``e_mask_load``, so each mask word of the job table is loaded two leaves late
     - the generated case ``nr_hwpath_block_start_k56_e864`` carries information bits on leaves 1 and 2 of two 64-leaf blocks (kernel positions 193, 194, 321, 322), a legal table. It decodes to pass, path 0, metric 137, and with the mutant to fail, path 0, metric 251. It adds 7,896 cycles to ``workload``
   * - 107
     - ``decide_frozen`` stuck at 1 in path 0's ``ps_en``
     - equivalent: the extra loads write zeros into partial-sum levels that hold a finished block, which nothing reads before the next decision rewrites them. Not proved by the mutation check within its time limit

Each kill was first tried on the single mutant on the project's simulator. Then both draws were run on the new bench, four jobs each:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
     - Time
   * - ``--seed 2`` before (R21)
     - 93.3 % (28 of 30)
     - 95 % (19 of 20)
     - 17, 32, 107
     - 2,040 s
   * - ``--seed 2`` now (``--out build/signoff/debt_mutants``)
     - 100 % (30 of 30, one more proved equivalent, two set aside by rule)
     - 95 % (19 of 20)
     - 107
     - 2,075 s
   * - sign-off draw now (``--out build/signoff/debt_mutants_default``)
     - 96.7 % (29 of 30, one more proved equivalent)
     - 95 % (19 of 20)
     - 27 (``n_lvl``), 97 (``reorder_write``)
     - 1,997 s

::

    PASS  mutants      2 of 2 items passed, 2075 s
        note: survivor 107 (control): rtl/bcd_polar_ctrl.sv:669: u_polar.u_ctrl.decide_frozen stuck at 1 in 'decide_frozen && ps_clear[s]', in the logic of u_polar.g_path[0].u_path.ps_en

The ``n_lvl`` survivor of the sign-off draw is answered by an argument in *Verification*: the level register differs only while nothing reads it, and every comparison of its copies treats 0 and 1 alike.

The bench read ``$realtime`` in five places (the register access, both reset pulses, and the take and reset times of ``cfg_reset_access``), which the sign-off's simulator gives only to the whole nanosecond in an expression. They now read the clock generator's time in ps, ``clock_ps``. The sign-off's bench check on this bench (``--only bench -j 4``) passed all twelve runs, with ``nr_decode_cycles`` 1969, and the cut counts of ``cfg_reset_access`` are unchanged (2, 0, 15, 1). ``make bench`` passes 12 of 12 and ``make model-test`` 139.

Not done: the sign-off's fault check was not run on this bench here (each bench fault was planted again in a copy on the project's simulator and is still caught by its run); it runs in R24. A configuration reset's second edge is still not checked, so a lost-reset mutant in ``u_cfg_reset`` or ``u_link_reset`` could survive another draw.
