R46 the first layouts of release 3.1 and the clock tree's insertion cap
======================================================================

The flow of release 3.0, run unchanged on the mended RTL (commit ``f26870b``), routed without a violation, but on the sign-off's parasitics (``signoff run --only parasitics``, then ``make clock-report``) the tree missed its cap::

    clock clk: insertion delay 2.713 ns max, 2.574 ns mean (limit 2.7), skew 0.271 ns (limit 0.6)    slow

The flow's own extraction had read 2.528 ns for the same layout. The latest sinks were bank 1's engine capture registers at 2.713 ns, behind the delay buffer that the bank clock ECO had put on their gate, and the Viterbi engine's partial metrics at 2.711 ns. The first 1,868 sinks outside the engines reached 2.691 ns. A trace of the clock paths showed the engines' sinks behind the engine gate, a root buffer that the tree builder adds on the gate's output and the strong buffer of R43 in series, and the other sinks padded by the builder to match them.

Four runs changed one thing each, judged on the sign-off's parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion max (ns)
     - Latest group
   * - base
     - release 3.0's flow
     - 2.713
     - bank 1 engine capture, Viterbi
   * - A
     - ``sg13g2_buf_4`` for the sink clusters, bank clock aim 0.12 ns
     - 2.736
     - Viterbi
   * - B
     - wider rule on every clock level above the registers, bank clock aim 0.12 ns
     - 2.718
     - free sinks of the ingest and bank ports (engines 2.64)
   * - C
     - B with the clock wires estimated 11 % slower at the tree stage
     - 2.828
     - ingest
   * - D
     - B with each engine gate moved to its leaf gates' centre and its buffer kept beside it
     - 2.868
     - survivor memory clock pin, polar

Two earlier trials at the tree stage alone, keeping the net between an engine gate and its buffer from the builder (2.90 ns at the stage's estimate against 2.47) and leaving ``sg13g2_buf_2`` out of the tree (2.49 against 2.47), were no better. None of these reached the cause, which a comparison of the two extractions on one layout found. Read back into the flow with sign-off's resistance per via, the flow's extraction gave 2.777 ns where it had given 2.619 ns, and both timing engines gave the same figure on one parasitics file. The platform's RC script sets each via to a tenth of the resistance per cut that the kit's technology LEF gives, which sign-off extracts with. Every stage from placement on now puts the kit's values back (commit ``d24a0f6``), so the tree builder balances on wires that sign-off times alike. With B's two changes kept, run E met the caps::

    clock clk: insertion delay 2.666 ns max, 2.554 ns mean (limit 2.7), skew 0.221 ns (limit 0.6)    slow
    bank u_llr_bank0.u_macro: clock pin at 2.507 ns, 64 capture flops, worst gap 0.119 ns (limit 0.2)
    bank u_llr_bank1.u_macro: clock pin at 2.471 ns, 64 capture flops, worst gap 0.094 ns (limit 0.2)
    clock clk: insertion delay 1.719 ns max, 1.614 ns mean (limit 2.7), skew 0.201 ns (limit 0.6)    typical
    clock clk: insertion delay 1.168 ns max, 1.064 ns mean (limit 2.7), skew 0.169 ns (limit 0.6)    fast

The flow's extraction now read 2.561 ns against sign-off's 2.666 ns.

The first whole sign-off of that layout then failed its crossing check on two structures of the mends (commit ``fa3b6dd`` changes both, see R47), and the layout of the changed RTL missed the cap again, by a little::

    clock clk: insertion delay 2.728 ns max (Viterbi crc_sum), 2.716 ns at the core reset synchronizer, slow

The netlist had 56,827 cells against 55,165, and the latest sinks sat behind chains of buffers that drive one load each, which the tree builder adds to pad a branch to the depth of the engines' branches. Four more runs on that RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion max (ns)
   * - F
     - the flow of run E
     - 2.728
   * - G
     - after routing, the two clock buffers before each register later than 2.56 ns in the flow step up a size, three rounds
     - 2.646 in the flow, against 2.617 before it
   * - H
     - after routing, the padding buffer before each such register is taken out
     - 2.660 in the flow, skew 0.443 ns
   * - I
     - clusters of 16 sinks within 90 um in place of 8 within 60 um
     - 2.807
   * - J
     - no buffer behind the engine gates
     - 2.778
   * - K
     - ``sg13g2_buf_16`` allowed on every level of the tree
     - 2.488

G and H were judged on the flow's extraction and dropped: a stronger buffer loads the one before it and delays its other branches, and a padding buffer that is taken out leaves a long wire to the buffer before it. The traces had shown each upper level of the tree, which drives long wires across the die, taking about 0.29 ns with ``sg13g2_buf_8`` at its head, the strongest buffer below the root that the tree builder was given. Run K gives it ``sg13g2_buf_16`` as well (commit ``ba79f2e``), and the whole tree comes about 0.24 ns earlier::

    clock clk: insertion delay 2.488 ns max, 2.383 ns mean (limit 2.7), skew 0.201 ns (limit 0.6)    slow
    bank u_llr_bank0.u_macro: clock pin at 2.436 ns, 64 capture flops, worst gap 0.036 ns (limit 0.2)
    bank u_llr_bank1.u_macro: clock pin at 2.454 ns, 64 capture flops, worst gap 0.052 ns (limit 0.2)
    clock clk: insertion delay 1.619 ns max, 1.526 ns mean (limit 2.7), skew 0.157 ns (limit 0.6)    typical
    clock clk: insertion delay 1.108 ns max, 1.024 ns mean (limit 2.7), skew 0.137 ns (limit 0.6)    fast

The margin under the cap is 212 ps. The via values, the wider rule and the bank clock aim of run E stay in.

The first scan shift check on run E's layout failed four chains with unknown values, because it pulsed the resets with the clocks stopped and the bank drivers reset only at an edge. With one clk pulse in capture during the reset (commit ``7d9ae10``) all eight chains shift bit exact. Runs A to J were judged on the clock tree alone, and their other checks were not run.
