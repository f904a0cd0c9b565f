R21 review draw of mutants for release 1.1
==========================================

No mutant of the sign-off's draw lies in the scheduler lines that release 1.1 adds, so a second draw was made for a review: ``signoff run signoff/lahti_bcd_eco.toml --only mutants --seed 2 -j 4`` on the patched RTL and bench of commit ``5f8d237``. It is no sign-off run, and its figures replace none of the sign-off's::

    PASS  mutants      2 of 2 items passed, 2040 s
    mutants_percent 93.3 (28 of 30 caught, one more proved equivalent, two set aside by rule and redrawn)
    control_mutants_percent 95.0 (19 of 20)

Again no mutant fell in the new lines of the scheduler; the five mutants of ``bcd_sched.sv`` in the draw lie in release 1.0's logic and were caught. Three mutants survived every bench run, all in logic that release 1.0 has as well:

* 17 (all): ``u_core_reset.stage1`` is never reset. The core reset's synchronizer then releases the core one edge early after a reset that follows earlier clocking. The bench does not check the first edge at which the core domain acts after a core reset closely enough to see it.
* 32 (all): bit 1 of ``u`` inverted in ``e_mask_load = u[5:0] == 6'd0`` of the polar control, so each mask word of the job table is loaded two leaves late. The committed cases freeze the first two leaves of every 64-leaf block, so the late load changes no decision; a job table with an information bit at one of those leaves would show it. Whether any legal table has one was not worked out.
* 107 (control): ``decide_frozen`` stuck at 1 in the path-state enable ``ps_en`` of path 0. Not analysed in this run.

These survivors want better tests, which this run did not add: each would change the bench of release 1.0 as well, and neither release's bench was changed for them. They are listed under *Known weaknesses* in the README.
