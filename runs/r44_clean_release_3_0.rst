R44 release 3.0 signed off again from a clean checkout
======================================================

``make signoff`` ran on a clean clone of commit ``997bacc``, beside the locked limits, with an empty build folder and an empty home folder, and exited 0 after 1,793 s. It built release 3.0's layout and views with the synchronizers placed together and a buffer behind each engine gate, built release 2.1's finished layout from its commit, ran the whole sign-off with the release bars, the project's own checks and both footprint comparisons. The routed DEF equals that of R43 byte for byte::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=1.1095e+06 wire_length_um=4.7212e+06 power_mw=18.76 period_ns=8.138 setup_slack_ns=0.47299 hold_slack_ns=0.072848
    SIGNOFF PASS lahti_bcd: 32 passed; not applicable: rebuilt, levels

    pass  clock-report  limits met at 3 corners, worst insertion 2.691 ns, worst skew 0.325 ns
    pass  metal-revision both tie cells and their nets, 3 readers
    pass  idle-power    1.9261 mW idle at the typical corner, 0 pins without activity over 2500 clk cycles (limit 6.281 mW)
    signoff-scripts: 9 passed, 0 failed
    footprint: pass, 2 supply pins (VDD, VSS) with 97 shapes on TopMetal1, die (0 0) (2388.96 1194.48) um as in build/release_2_1/src/build/eco/flow/final.def
    footprint: pass, 225 pins (2 supply pins with 97 shapes), 320 pin shapes, 538 obstruction shapes as in build/release_2_1/src/build/eco/flow/views/lahti_bcd.lef

Release 3.0 is commit ``997bacc``. It supersedes the first sign-off of release 3.0 at commit ``4478343`` (R41), whose layout held the stages of ``u_req_sync`` 111 um apart (R42). The placement of this layout was checked by ``make check`` in R42 and CI (every synchronizer within 6 um), since only the tree stage changed after it. The kit's extra DRC rules were not run on this layout's GDS, and the clock tree keeps 9 ps of margin under its insertion cap.
