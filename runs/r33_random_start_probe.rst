R33 random start values and the bench's reset checks
====================================================

A probe of the listed weakness that every bench run stops at 2 ns when the bench is compiled with random start values. It ran on commit ``a56fc87`` on release 2.0's bench and RTL, and on release 2.1's patched copy (``make eco-source``).

The bench's file list (``make bench-files``) was compiled with Verilator 5.046 outside the project, with ``--binary --timing --x-initial unique --x-assign unique``, and the ``workload`` run was started with ``+period_ns=8.138 +verilator+rand+reset+2`` and ``+verilator+seed+N`` for N from 1 to 6. A second build added a probe module, bound into the bench and not kept in the project, that printed the last stage of the core and configuration reset synchronizers (``u_core_reset.stage2``, ``u_cfg_reset.stage2``), the synchronized resets, the result unit's ``fill`` count (``res_valid`` is ``fill != 0``) and ``cfg_ack`` at 0.5 ns and 2.0 ns. ``rst_n`` and ``cfg_rst_n`` fall at 1 ns. Release 2.0's bench::

    seed 1  core stage2 0 at 0.5 ns, fill 1 at 2.0 ns   BENCH FAIL res_valid not low 1 ns after rst_n fell (2.000 ns)
    seed 2  core stage2 0, fill 0                        BENCH PASS
    seed 3  core stage2 0, fill 3 at 2.0 ns              BENCH FAIL res_valid not low 1 ns after rst_n fell
    seed 4  cfg stage2 0 at 0.5 ns                       BENCH FAIL cfg_ack or cfg_rdata not low 1 ns after cfg_rst_n fell
    seed 5  core stage2 1 at 0.5 ns, 0 at 2.0 ns, fill 0 BENCH PASS
    seed 6  cfg stage2 0 at 0.5 ns                       BENCH FAIL cfg_ack or cfg_rdata not low 1 ns after cfg_rst_n fell

Release 2.1's patched bench and RTL, built and run the same way, gave the same start values and the same result for each of the six seeds.

Where a synchronizer's last stage starts at 0, the synchronized reset is low from time zero and never falls. The RTL's registers clear on ``negedge rst_n``, so the simulator does not run them until the next clock edge, and they keep their random start values past the bench's check 1 ns after the pin falls. Where the last stage starts at 1 (seed 5), the reset falls at 1 ns and clears them. The scan flop that the layout uses (``sdfrbpq``) is cleared by the level of ``RESET_B``, so in the cell the same start would be cleared while the synchronized reset is low; that is reasoned from the cell's function, and no gate-level run with random start values was made. With the simulator's default start values, as in the sign-off's bench check, every run passes (R25, R28).

The probe changed nothing in the project. Of the six seeds, two failed the core check and two the configuration check, so a bench run with random start values reaches its cases only for seeds that start each synchronizer's last stage at 1 or the registers behind it at their reset values.
