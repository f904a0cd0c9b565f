R43 a strong first stage behind each engine gate
================================================

R42 left the head's layout at 2.739 ns of insertion delay, over the 2.7 ns cap, with the whole tree about 0.3 ns later than release 2.1's. The engine gates' own outputs took 0.30 ns at the slow corner to drive the first wires of their branches, the polar branch spanning most of the die. Commit ``f7f78c2`` puts a ``sg13g2_buf_16``, the tree's root buffer, behind each engine gate before the tree is built, and the tree builder builds each branch from it. The rest of the flow is that of R42, with each synchronizer's stages together.

On the sign-off's parasitics (``make clock-report``) the tree meets its caps again::

    clock clk: insertion delay 2.691 ns max, 2.529 ns mean (limit 2.7), skew 0.325 ns (limit 0.6)    slow
    clock clk: insertion delay 1.704 ns max, 1.605 ns mean (limit 2.7), skew 0.225 ns (limit 0.6)    typical
    clock clk: insertion delay 1.150 ns max, 1.064 ns mean (limit 2.7), skew 0.171 ns (limit 0.6)    fast

The mean fell by 0.05 ns. The latest sinks are still bank 1's engine capture registers, whose clock gates the bank clock ECO delays behind the bank's pin, and the maximum keeps only 9 ps of margin, less than release 3.0's first layout (21 ps). The buffer answers the gate's weak output but not the extra gate level on the engines' sinks, so the margin stays thin. Taking the engines' leaf gates off the engine gates' branches would remove that level, at some cost in idle power.

The whole sign-off ran on this layout with ``--record`` (``signoff run signoff/lahti_bcd.toml --record -j 12``) and passed every check, the 53 faults among them, and wrote the figures into ``runs/signoff.csv``::

    PASS  faults       53 of 53 items passed, 977 s
    figures: ... cell_area_um2=1.1095e+06 wire_length_um=4.7212e+06 power_mw=18.76 ... setup_slack_ns=0.47299 hold_slack_ns=0.072848
    SIGNOFF PASS lahti_bcd: 31 passed; not applicable: rebuilt, levels, record

The project's own checks (nine of nine), the placement checks (every synchronizer within 6 um), the footprint comparisons and the views check were run on it. The workload power is 18.760 mW and the idle power 1.926 mW. The views check gives the result of every release: the pins agree with the GDS, every budgeted port agrees within 0.02 ns at the fast corner, and at the slow corner all but ``llr_valid``, whose hold slack is 0.034 ns lower in the model.
