R37 where release 2.1's power goes
==================================

Release 2.1's layout was built from its commit (``make release-2.1``), and its workload power was measured by the sign-off's power check alone (``signoff run signoff/lahti_bcd_2_1.toml --only power`` in that checkout), which also wrote the typical corner's parasitics. It gave 30.779 mW, the figure of R28 and R35::

    PASS  power        4 of 4 items passed, 662 s
    figures: power_mw=30.779
    internal 23.401, switching 7.363, leakage 0.015 mW
    clock 7.025, sequential 13.975, combinational 4.045, macro 5.733 mW

The idle power was measured by the project's own script, ``make idle-power``, on the same routed netlist and parasitics. Its testbench (``tests/power/idle_power_tb.sv``) resets the block, runs one LTE PDCCH job (``lte_pdcch_k43_e72``, slot 1) to its last result word and checks the header and payload, then waits 400 cycles and dumps 2,500 cycles of ``clk`` with both clocks running and no beat, job or register access. The power engine weighs the dump with the typical corner's Liberty and parasitics, the SDC's port drivers and loads and no clock definition, so that every pin's activity comes from the simulation. Release 2.1 draws 12.562 mW idle, and an NR job in place of the LTE one gave 12.571 mW. ``scripts/power_units.py`` sorts each instance into its unit and each clock buffer into the branch whose sinks it drives (the trunk where they span several units).

.. list-table:: Power by unit (mW, typical corner)
   :header-rows: 1

   * - Unit
     - Workload
     - Idle
   * - polar engine, registers and logic
     - 7.516
     - 1.475
   * - Viterbi engine
     - 1.052
     - 0.453
   * - LLR banks' ports
     - 1.263
     - 0.027
   * - ingest
     - 1.088
     - 0.377
   * - scheduler
     - 4.093
     - 2.182
   * - result unit
     - 2.047
     - 1.230
   * - register port, ``cfg_clk`` side and core side
     - 0.189, 0.388
     - 0.089, 0.219
   * - SRAM ``u_llr_bank0``, ``u_llr_bank1``
     - 3.998, 0.128
     - 0.000, 0.000
   * - SRAMs ``u_path_mem0`` to ``u_path_mem3``, ``u_survivor``
     - 4 x 0.393, 0.033
     - 0.000
   * - clock tree, trunk of ``clk``
     - 2.641
     - 2.641
   * - clock tree, polar, Viterbi, banks, ingest, scheduler, result branches
     - 1.544, 0.194, 0.223, 0.212, 1.050, 0.735
     - 1.065, 0.169, 0.071, 0.212, 1.050, 0.735
   * - clock tree, register port and ``cfg_clk`` trunk
     - 0.137
     - 0.137
   * - clock gates (87)
     - 0.208
     - 0.159
   * - spare cells and their clock branch
     - 0.359, 0.081
     - 0.178, 0.081
   * - reset and ``scan_en`` trees, tie cells, fillers
     - 0.025
     - 0.012
   * - total
     - 30.779
     - 12.562

Of the 8,458 flops, 2,358 sit on a free-running clock and draw 10.94 mW in the workload and 6.05 mW idle, while the 6,036 behind clock gates draw 2.68 mW and 0.004 mW. The clock tree draws 6.2 mW in both.

.. list-table:: The ten largest consumers in the workload, and why they toggle
   :header-rows: 1
   :widths: 30 10 60

   * - Consumer
     - mW
     - Cause
   * - SRAM ``u_llr_bank0``
     - 3.998
     - the workload's beats go to bank 0, and each is a read and a write (69 and 80 pJ). The bank port also drives the byte mask to all ones for a beat and to the idle engine's zeros otherwise, and the data to the beat's sum and then to zeros, so 128 inputs of about 0.16 pJ a transition toggle twice a beat whether or not the macro is enabled
   * - clock tree, trunk
     - 2.641
     - 252 buffers from the root to the branches, running every cycle, because every gate sits at the leaves
   * - scheduler queue
     - 2.035
     - 424 flops of the eight job entries on the free clock, their enable a multiplexer in front of D
   * - scheduler slot words
     - 1.287
     - 256 flops of ``SLOT_CFG`` on the free clock, written a few times a run
   * - result buffer
     - 1.117
     - 264 flops of the four output words on the free clock
   * - clock tree, polar branch above its gates
     - 1.064
     - 166 buffers between the trunk and the polar engine's 74 leaf gates and its ungated flops, running while the Viterbi engine decodes and while the bank is idle
   * - clock tree, scheduler branch
     - 1.050
     - the leaf buffers of the scheduler's free-running flops
   * - result packet register
     - 0.872
     - 192 flops on the free clock, loaded once a job
   * - clock tree, result branch
     - 0.735
     - the leaf buffers of the result unit's flops
   * - bank 0's input wiring
     - 0.628
     - the bank port's multiplexers and the nets into the macro, switching with the byte mask and data above

The idle power is nearly all clock: 6.16 mW in the tree and 6.05 mW in the free-running flops, whose clock pins draw about 2.6 uW each at every edge whatever their data. The SRAMs draw only leakage idle, since their Liberty gives no clock energy while ``A_MEN`` is low. The 70 spare flops are on the clock tree and draw 0.26 mW with their branch.

Each check of the script was made to fail once: a missing and a truncated parasitics file, a wrong payload word in a copy of the case, a dump without activity, the wrong scope, an unreadable DEF, and a power table short of cells. The workload figure comes from the sign-off's own run, which the project does not repeat, and the units table sums its ``power/instances.tsv`` to the same 30.779 mW. Glitch power is left out of both figures, since the simulations carry no cell delays.
