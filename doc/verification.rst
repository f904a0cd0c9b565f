Verification
============

The top-level testbench ``lahti_bcd_tb`` drives ``lahti_bcd`` through its ports only and checks every output against the *Interface* document. It runs with the RTL, the kit's SRAM models (with ``FUNCTIONAL`` defined) and the clock gate cell model, once for each line of ``tb/runs.txt``. The sign-off builds it once with Verilator (``--binary --timing``). ``make bench`` runs every line on the project's simulator, which compiles and runs each line in one call (``build/bench/``), and ``make bench-NAME`` runs the lines whose ``+test`` is ``NAME``. The testbench must pass on both. A run passes when its last line is ``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with the core cycle and ends the run.

Structure
---------

``clk`` runs at the period given by ``+period_ns`` (8.138 ns by default) and ``cfg_clk`` at 20 ns, with a phase offset of 3.3 ns so that the two drift against each other. Both resets start low and are released at a falling edge of their own clock, so that the pin always rises at least 1 ns away from a rising edge.

Both clocks are made by one process. Just before it raises a clock it samples the outputs of the block and the inputs that the checks read, and every check and driver acting at that edge uses only these samples. Inputs are decided at a rising edge and change at the next falling edge of their clock. The results therefore do not depend on the order in which the simulator runs the processes of one time step, which differs between the RTL, the flattened RTL and gate netlists, nor on a clock that reaches the flops a few delta cycles after the pin.

The testbench has one driver or monitor for each port and a scoreboard of expected packets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - case loader
     - reads ``tests/cases/index.txt`` and every ``<name>.case`` it lists (``+cases=DIR`` selects another directory). Without an index the known case names are used
   * - beat driver
     - one queue of beats in the order they were given, sent with at least four cycles between captures. Background streams keep beats flowing into slots that carry no job. Between beats ``llr_data``, ``llr_slot``, ``llr_start`` and ``llr_end`` carry random values
   * - register master
     - the four-phase handshake on ``cfg_clk``. One access at a time, a new request at the first edge after ``cfg_ack`` was seen low, and random values on ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from the edge at which ``cfg_ack`` is seen high
   * - job driver
     - writes the job table when the slot's table area does not already hold it, writes ``SLOT_CFG`` before every transmission and ``CONTROL.unlock`` before every one but the first, pushes the descriptor before the last transmission and then queues its beats
   * - result monitor
     - takes words when ``res_ready`` is high (always, held low, random or stopped after a chosen header) and compares them with the scoreboard
   * - front-end monitor
     - checks the register port handshake at every ``cfg_clk`` edge

Every job uses slot ``s`` and its own table area at bank word ``256 + 64 (s mod 4)`` of bank ``s / 4``. The testbench fills the tag, slot and type of each descriptor itself.

Checks
------

The following checks run at every edge in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Check
   * - ``res_valid``
     - low while the core domain is in reset (from 1 ns after ``rst_n`` falls to the third rising edge after it rises, the first in test mode), high only when a packet is due, never for a job whose data are incomplete or earlier than its unstalled cycle count after its slot became ready
   * - ``res_data``, ``res_first``, ``res_last``
     - unchanged and still offered until taken. ``res_first`` exactly on headers, ``res_last`` exactly on the last word of a packet
   * - header
     - tag, slot, type, verdict, path, metric and bits 31:29 as expected. An aborted job has verdict 2, path, metric, ``cycles`` and ``stolen`` 0 and ``res_last`` high
   * - payload
     - every word bit exact to the case
   * - ``cycles - stolen``
     - equal to the case's ``unstalled`` when ``res_ready`` was high from 16 cycles before the earliest possible start edge, at least ``unstalled`` otherwise
   * - ``stolen``
     - within the count predicted for the job's window (see below)
   * - header latency
     - the same number of edges from the completion edge to the first offer of the header for every job whose start edge is known and whose link was always ready
   * - ``cfg_ack``
     - rises only while ``cfg_req`` is high, once per request, never while ``rst_n`` is low, stays high while ``cfg_req`` is high and falls at the edge after ``cfg_req`` was seen low. Low during a configuration reset (from 1 ns after the pin falls to the third edge after it rises, the first in test mode) and from the third ``cfg_clk`` edge of a core reset
   * - ``cfg_rdata``
     - 0 while ``cfg_ack`` is low and after a write, stable while ``cfg_ack`` is high, and the expected value wherever a read is checked
   * - ``scan_out``
     - never unknown. Its value is not checked, because after scan insertion each bit shows the last flop of its chain

Every run ends by reading ``STATUS`` (0 in bits 24:0 once the queue is idle), ``DISCARDS`` (the number of beats that the testbench expects to be discarded, for a locked slot or in a transmission whose start was discarded) and ``ID`` (0x42434433).

Start edge and steal window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench records the edge at which each beat is captured and, for each register access to the bank window, the core cycle at which ``cfg_req`` rose and the one at which ``cfg_ack`` was seen high. From these it derives the start edge ``S`` of a job by the rule of the interface: the first edge after the completion edge of the job before it (``S`` plus ``cycles`` of that job), after the ready edge of its slot (the capture of its ``llr_end`` beat plus three) and after its descriptor push, at which no beat into its bank was captured at either of the two edges before. A job whose descriptor is pushed before its last ``llr_end`` therefore starts exactly four edges after that beat when the queue is idle. Where the push or an abort is not tied to one edge, every start edge within its access is tried.

The completion edge is ``E = S + cycles``. The window is the edges after ``S`` up to and including ``E``. A beat captured at edge ``c`` into the job's bank is counted at ``c + 1`` and at ``c + 3`` where these lie in the window, so a beat captured at ``S`` or later counts two, a beat captured two edges before ``E`` counts one, and beats captured before ``S - 2`` count nothing. A register access to that bank counts one when its whole span lies in the window and may count one when it overlaps the window's boundary. A discarded beat counts nothing, since it takes no bank edge. The header's ``stolen`` must lie in the resulting range for some start edge, and in the steal and alternate runs the start edge and the count must be exact.

Decode figure
~~~~~~~~~~~~~

The workload run prints ``FIGURE nr_decode_cycles N``. ``N`` is the largest value, over the NR jobs with ``stolen`` 0 and a known start edge, of the edges from the start edge to the first edge at which ``res_valid`` is sampled high with the job's header. This equals ``cycles`` plus the edges from the completion edge until the header is offered. The run ends with the NR case of largest ``K`` decoded alone, so the figure always covers ``K = 96`` without stolen cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - every case at least once (at least 24 jobs, ``+jobs=N``), up to four jobs in flight on slots 0, 1, 2, 4, 5 and 6 while background beats stream into slots 3 and 7, then the largest NR case alone. Prints the decoder's busy cycles and the decode figure
     - bit-exact decoding, the cycle counts, power activity
   * - ``steal``
     - four jobs (the largest NR case, the largest LTE case twice and an NR PDCCH case), each queued before its data on an idle queue. Right behind the job's ``llr_end`` a burst of beats every fourth cycle goes into two other slots of its bank, starting at the start edge (32 beats for the NR node-512 stage, 64 for the LTE reorder pass). Register reads of the same bank and of the other bank and ``STATUS`` reads are made during the decode. For the two NR jobs a second burst of 48 beats spans the completion edge. The LTE jobs have none, so that a start one edge off changes their count. ``stolen`` must be exact
     - R1, R2
   * - ``alternate``
     - eight jobs alternating between banks 0 and 1 and run back to back, with background beats into both banks. Every job's start edge and ``stolen`` must be exact
     - R4
   * - ``core_reset``
     - a core reset during an NR decode while beats stream, with an even number of accesses before it and a ``SLOT_CFG`` write raised 2 ns before, which must take effect after the reset. Beats sent during the reset must leave their slot word unchanged and uncounted, and a beat captured at the third edge after the release must be written. After the reset ``STATUS``, ``DISCARDS`` and ``SLOT_CFG`` read 0 and the NR job decodes again from the table written before the reset. A second reset, after an odd number of accesses, falls between a header and its payload with ``res_ready`` low, with a read raised at the first ``cfg_clk`` edge after the release. The next packet must start with a header. A third reset, with no beats flowing, is released with a beat that carries ``llr_start`` captured at the second edge after the release, one edge before the core domain acts. It must leave its slot word unchanged and uncounted. Four further core resets follow at both request-toggle parities, two right after a ``DESC_HI`` write and two with a ``DESC_HI`` write pending, with the request lines held at that write. A job slot that gets no data keeps the pushed jobs waiting, so ``STATUS[3:0]`` counts the pushes the core carried out. It must read 0 after a reset that followed a completed push and 1 after a reset across a pending push
     - R5, R10, M6, M9
   * - ``cfg_reset``
     - four configuration resets while an NR job decodes: two during a ``SLOT_CFG`` write that the master holds across the reset (even and odd parity), two idle ones followed by a request sampled at the third edge after the release (even and odd parity). Every write must read back, the other registers and the queue are unchanged, the NR job and a job queued before a further reset complete bit exact. Then a reset sweep: a write is raised and a configuration reset falls 0 to 19 ``clk`` cycles after ``cfg_req`` rises, one write per step, with both parities. The master gives the write up and offers other address and data lines (``SLOT_CFG[0]``, ``DESC_LO``, word 0 of a bank) with ``cfg_req`` low. The target must read either its old value or exactly the new one, never at step 0, and every watched register and bank word must be unchanged. The sweep is made once for ``SLOT_CFG[3]`` and once for a bank-window half, and ends early once a write was acknowledged before its reset. At least one write must land
     - R5, M2
   * - ``backpressure``
     - six jobs with ``res_ready`` low for 9,000 cycles. No word may be taken and the offered word must stay unchanged. Then ``res_ready`` is random (30 % high) until every packet is taken, and two more jobs run with the link ready. Finally, with ``res_ready`` low, three LTE jobs of two words each fill the output buffer and the packet register. A job queued before its data is then aborted. After ``res_ready`` rises the aborted header must follow the three packets, the slot must be neither ready nor locked, and the job's data sent afterwards must lock the slot and start no job. A last part holds one job on the result link while beats every fourth cycle into its bank freeze it and beats into its locked slot are discarded, until its header must show ``cycles`` and ``stolen`` of 65535 and ``DISCARDS`` must read 65535
     - R3, M5
   * - ``queue``
     - register map (``ID``, read-only writes, unlisted addresses, ``CONTROL`` reads 0, ``SLOT_CFG``, ``DESC_LO``, bank-window halves), eight descriptors with no data filling the queue, a ninth dropped with ``STATUS[6]``, ``clear_overflow`` and eight aborts, an abort on an empty queue, an aborted head job whose transmission stopped halfway, five beats into a locked slot counted in ``DISCARDS`` and a job queued after its data, three NR jobs on three tables of bank 1 (PBCH and two PDCCH configurations) queued before their data with an abort while the first runs, and two jobs sharing one table. A third part places a queued head's start one edge after and then exactly on the edge at which a held abort of that head can act (the start must win the tie), and rewrites another case's table while a job that names it waits in the queue (the job must decode bit exact with the new table)
     - R3, R6
   * - ``random``
     - ten random cases on random slots with random beat spacing (4 to 7 cycles), random background streams, ``res_ready`` random for some jobs and random register reads. Run with ``+seed=1`` and ``+seed=2``
     - all of the above at low intensity
   * - ``test_mode``
     - ``scan_mode`` high and ``scan_en`` low throughout. See *Test mode* below
     - M3
   * - ``lte_memory``
     - three LTE cases with different slot configurations (the longest first) on slots 5, 2 and 7. Before each job every slot word that the job does not define is filled with a fence pattern, as are words 0, 31, 32 and 63 of the other three slots in the bank and bank words 256, 383 and 511. After the job all 64 slot words are read. The received part of the circular buffer and the trellis copy must equal the case's ``slot`` record, lanes 3 and 7 of the copy and the unused half of its last word for odd ``K`` excepted, and every fence must be unchanged
     - M4

Assertions in the RTL
~~~~~~~~~~~~~~~~~~~~~

Three rules that the ports cannot show are assertions in the RTL, and a failed one ends the simulation with a fatal message, so it fails whatever run it fires in. ``bcd_llr_port`` asserts that no beat or register access takes a bank edge at which the running job's request to that bank is live and not frozen. ``bcd_cfg_port`` asserts that the held request does not change while the core end has not taken its toggle, and that ``creq_write``, ``creq_addr`` and ``creq_wdata`` do not change while ``creq_valid`` stays high. Each was seen to fire on a bad input: the first on the planted fault ``freeze_wrong_bank`` (``alternate``), the second on ``held_request_reset`` (``cfg_reset``) and the third on a mutant that moves ``creq_wdata`` during an access (``cfg_reset``).

A reset that lands on the core end's load edge cannot be shown in a zero-delay simulation. ``make reset-reach``, one of the project's sign-off scripts, traces the synthesized netlist instead: it fails when any timing path from ``cfg_rst_n``, through logic or the clear arc of a register, ends at a register on ``clk``.

Planted faults
~~~~~~~~~~~~~~

``signoff/lahti_bcd.toml`` plants 36 faults, each a patch in ``tests/faults/``. Seventeen belong to the descriptor check (see *Rejected descriptors*) and twelve to the lap overrun flag (see *Release 2.1*). The other seven are the four of the second design review and three of the queue and the start rule. The sign-off run applies each to a copy of the project and expects the named check to fail: ``accept_mid_transmission``, ``untagged_abort`` and ``freeze_wrong_bank`` the bench, ``held_request_reset`` the ``reset-reach`` script after a new synthesis, ``held_abort_untagged`` and ``held_abort_after_start`` the ``queue`` run, and ``start_waits_for_quiet_bank`` the ``alternate`` run. The two held-abort faults let an abort that waits for the packet register remove a head it does not name, or a head that has started since. Each fails a ``STATUS`` read of the ``late_abort`` part, made while the link holds back every header behind the packets that filled it. ``start_waits_for_quiet_bank`` lets a job start only after four edges without a beat into its bank. It fails the exact start edge of job 2 in the first part of ``alternate``, which starts at a completion while beats stream into its bank every fourth cycle, and six other runs.

Six runs have a second part for a case of the second design review (S1 to S6 in *Design review*). It starts once the block is idle with every job done, ``STATUS``, ``DISCARDS`` and ``ID`` are checked and ``DISCARDS`` is cleared, and it ends with a log line naming the part.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Second part
     - Covers
   * - ``steal``
     - beats every fourth cycle into the running NR job's bank for the whole job, the first one 0, 1, 2 and 3 edges after the start edge, on both banks. Each job is bit exact with exact ``cycles`` and ``stolen``, and the run fails if a phase is missing
     - S2
   * - ``alternate``
     - beats every fourth cycle into bank 1 while a bank-0 job runs and a ready bank-1 job waits behind it, at four offsets of the stream. The bank-1 job must start while the stream lasts, be bit exact and have exact ``stolen``, and at least one start must fall on a capture edge
     - S6
   * - ``core_reset``
     - a transmission begun while its slot's job runs, the job completing halfway through it, one begun while the slot is ready behind another job and unlocked by ``CONTROL`` after three beats, and one cut by a core reset. Each must be discarded and counted to its ``llr_end``, leave its slot not ready, and a whole transmission afterwards must decode bit exact
     - S1
   * - ``cfg_reset``
     - a write into a slot-0 word of bank 0's window while beats stream into bank 0, with ``cfg_rst_n`` falling at 48 times from before the write is taken to after it is acknowledged. A reset before the take edge must leave the old value and one after it the new value (either within 1 ns of the edge), and all 128 slot-0 halves are read back after each cut
     - S3
   * - ``queue``
     - an abort written with the tag of a job that has just completed leaves the job behind it alone. An abort of a head waiting for data removes it, aborts with an unused tag or the tag of the second job do nothing, and an abort held up by a full result link acts only on its own head and is dropped if that head starts first
     - S5
   * - ``lte_memory``
     - ``lte_pdcch_k43_e576`` and then ``lte_pdcch_k43_e72`` (``keep`` 0, ``fill_end`` 72) on one slot. The second decode must equal its case, and the trellis copy must hold 0 for every buffer position from 72 up
     - S4

Every run has a watchdog of simulated time (4,000 µs for ``backpressure``, whose last part runs about 393,000 cycles, 2,000 µs for ``workload`` and ``cfg_reset``, 1,000 µs for ``steal``, 600 µs for ``alternate``, ``core_reset``, ``queue`` and ``lte_memory``, and 300 µs for ``random`` and ``test_mode``, ``+timeout_us=N``) that fails the run.

Test mode
~~~~~~~~~

The ``test_mode`` run holds ``scan_mode`` high from time zero, so both reset synchronizers are bypassed and each domain acts at the first rising edge after its reset pin rises. The reset checks of the other runs then use the first edge in place of the third. Because no synchronizer follows a reset pin in this mode, the testbench releases ``rst_n`` at least 1 ns away from every ``cfg_clk`` edge and ``cfg_rst_n`` at least 1 ns away from every ``clk`` edge.

The run checks the following.

* The access time is measured over eight accesses with both domains running, as the ``cfg_clk`` edges from the first edge that samples ``cfg_req`` high to the edge that sees ``cfg_ack`` high. It may vary by one edge with the phase of the two clocks, so the shortest time ``T`` is kept and the spread must not exceed one edge.
* Three configuration resets are released at the same falling edge of ``cfg_clk`` at which a ``SLOT_CFG`` write is raised. The write must be acknowledged at most ``T + 1`` edges after the first edge following the release, and must read back. Without the bypass it would be taken two edges later.
* Two core resets, at both request-toggle parities, with a beat into slot 6 sent during the reset, a ``SLOT_CFG[5]`` write raised during the reset and a beat into slot 2 captured at the first ``clk`` edge after the release. The write must be acknowledged at most ``T + 1`` edges after the first ``cfg_clk`` edge following the release. The beat of the first cycle must be written (bank 0 word 128), the beat during the reset must leave bank 1 word 128 unchanged, and ``STATUS`` and ``SLOT_CFG[0]`` must read 0.
* An LTE and an NR job decode bit exact.

Mutation check
~~~~~~~~~~~~~~

The mutation check of the sign-off flow alters the RTL and expects some run to fail. The checks below answer mutants that once passed every run. They are named by their effect at the ports, which is what the checks observe.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Name
     - Surviving behaviour
     - Checked by
   * - M1
     - the list decoder's path pointers, partial sums, path-3 leaf arithmetic or schedule go wrong only when the chosen path descends from paths other than 0
     - the ``nr_list`` cases, run in ``workload`` and drawn in ``random``
   * - M2
     - after a configuration reset the core end carries out an access in flight with the front end's address and data (the RTL before the second review)
     - the reset sweep of ``cfg_reset``
   * - M3
     - the reset synchronizers are not bypassed in test mode
     - ``test_mode``
   * - M4
     - the Viterbi decoder writes the bank outside its reorder pass
     - ``lte_memory``
   * - M5
     - an abort is lost or misplaced while the result path is full
     - the last part of ``backpressure``
   * - M6
     - the core's request edge detector is not cleared by a core reset, so an access is replayed
     - the last part of ``core_reset``
   * - M7
     - path 3 leaves its decided bit out of partial sum 84 of the node of size 128, which shows only when the winning path took bit 1 at a position that feeds that sum while it was path 3
     - ``nr_list_pdcch_k96_e432_path3``, run in ``workload`` and drawn in ``random``
   * - M8
     - path 3 loses bit 5 of its right-leaf sum, which shows only at a frozen odd leaf that follows an information bit
     - ``nr_hwpath_pairs_k56_e864``, whose mask moves every information bit at an odd position with a frozen even neighbour onto that neighbour, run in ``workload`` and drawn in ``random``
   * - M9
     - after a core reset that follows earlier clocking, the core domain acts one edge early, because the first stage of its reset synchronizer keeps its value through the reset
     - the beat at the second edge after the third reset of ``core_reset``
   * - M10
     - each mask word of the job table is taken two leaves late, so leaves 1 and 2 of a 64-leaf block read the mask word of the block below
     - ``nr_hwpath_block_start_k56_e864``, whose mask moves the two lowest information bits of a block onto its leaves 1 and 2 where the block below carries none, run in ``workload`` and drawn in ``random``

In sign-off run R07 (``runs/``) the benches caught 27 of 30 mutants over all modules, with one more proved equivalent and replaced, and 19 of 20 in control logic, above the bars of 85% and 70%. The two survivors in ``bcd_cfg_port`` of the earlier runs (the core end's capture condition stuck at 1 and the request detector without its reset) are caught since the held request and the toggles were moved onto the core reset.

The case ``nr_list_pdcch_k96_e432_path3`` was added for M7, the first of R07's four survivors. With that mutant the case decodes to verdict fail, path 0 and metric 368 instead of pass, path 3 and metric 375, and ``workload`` fails. The sign-off run of the design, bench, coverage and mutant checks on the sources with this case (``--only design,bench,coverage,mutants``) caught 28 of 30 mutants over all modules, with one more proved equivalent, and 19 of 20 in control logic. The case adds 1,573 cycles to ``workload``. The third survivor of R07, M8, changes the LLR of a right leaf by 32 without changing its hard decision. At an information position it changes only path 3's candidate against the hard decision, which never survives the sort, so it can show only at a frozen odd leaf that follows an information bit. No mask of the generator or of the 3GPP chain has such a leaf at N = 512, so the hardware-path case ``nr_hwpath_pairs_k56_e864`` moves each information bit at an odd position whose even neighbour is frozen onto that neighbour. With M8 the case decodes to verdict fail, path 0 and metric 354 in a copy of the reference model with the same change, instead of pass, path 3 and metric 367. The release runs R13 and R14 (``runs/``) caught 29 of 30 mutants over all modules with both cases, one more proved equivalent, and 19 of 20 in control logic. The other two survive every run, because no valid input tells them apart at the ports. So does a survivor of the review draw below, listed with them:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Place
     - Mutation
     - Reason
   * - ``bcd_polar_ctrl``, ``n_lvl``
     - the condition ``lvl >= 2`` of the schedule stuck at 1 where it sets the next level
     - At an information leaf and at the last leaf the level register takes ``lvl - 1``, which is 0, in place of keeping 1. Every other leaf, and the sort after an information leaf other than the last, set it from the next leaf's position (1 to 9) as before. The level and its copies in the step pipeline therefore differ only during the sort of an information position and from the last leaf until the next job starts. The sequencer reads the level only while it walks the tree, in which it is never below 1. The execute stage compares the copies only with 2 to 9: the level strobe of a PE step (2 to 9), the path memory read select (5 to 8), the own-memory copy (6 to 9) and the direct write of level 9. Levels 0 and 1 give the same result in each, so no input, valid or not, shows the mutant at a port. The proof of the mutation check does not finish within its time limit.
   * - ``bcd_viterbi``, ``reorder_write``
     - writes enabled outside the reorder state
     - After reset the buffer length ``3K`` reads 0, and after every reorder pass the word counter stands one word past the last buffer word. The write position is then ``8 ceil(3K / 8)``, never below ``3K``, and the write condition stays false in every other state. Only for ``3K`` from 249 to 255 (``K`` = 83 to 85) does the 5-bit word counter wrap to 0. LTE jobs take ``K`` from 24 to 64, so the mutant is equivalent for every valid descriptor.
   * - ``bcd_polar_ctrl``, ``ps_en`` of path 0
     - ``decide_frozen`` stuck at 1 in ``decide_frozen && ps_clear[s]`` (review draw, R21)
     - Path 0 then loads level ``s`` of its partial sums at every unfrozen edge at which bits ``s:0`` of the leaf count ``ux`` are all 0, and not only at a frozen decision. Outside a sort the decided bit is 0, so the level is loaded with zeros. At a sort the enable is the same as without the mutant. At those edges level ``s`` holds the sums of a finished block, which nothing reads: a g step at level ``s + 1`` reads level ``s`` only when bit ``s`` of ``ux`` is 1, a right leaf reads level 0 only when bit 0 is 1, an f step ignores the sums, and a sort takes a parent's level ``s`` only while bits ``s:0`` are not all 0. The next decision, frozen or not, loads the whole level before any such read, as it does without the mutant. The mutant is equivalent for every input, and the proof of the mutation check does not finish within its time limit.

A review draw of mutants with another seed (``--seed 2``, R21) left three survivors in logic that both releases share: M9, M10 and the path-state enable in the table above. M9 shows after every core reset but the first at power-up, since the first stage of the synchronizer is then already high. The third edge after ``rst_n`` rises is the first at which the core domain acts (*Interface*, section *Clocks and resets*), so a beat captured at the second edge must be dropped. ``core_reset`` sends one there with ``llr_start``, which a core domain that acts early writes into the slot word. M10 shows only at leaves 1 and 2 of a block whose mask bits there differ from those of the block below. The interface asks only that the mask have exactly ``K`` bits set and that the table lie in its range, and it sets no rule on which kernel positions carry them, so such a table is legal. No mask of the generator or of the 3GPP chain has an information bit at those leaves, so the hardware-path case ``nr_hwpath_block_start_k56_e864`` moves the two lowest information bits of each block whose block below carries none onto its leaves 1 and 2. At ``K = 56`` these are kernel positions 193, 194, 321 and 322. Moving a bit down inside its block keeps the entries in the order of the set bits. The case decodes to pass, path 0 and metric 137. With M10 it decodes to fail, path 0 and metric 251, both in the bench and in a copy of the reference model that reads those leaves from the mask word below. The case adds 7,896 cycles to ``workload``. With both checks the draw (``signoff run signoff/lahti_bcd.toml --only mutants --seed 2``) caught 30 of 30 mutants over all modules, with one more proved equivalent and two set aside by rule, and 19 of 20 in control logic. M9 failed ``core_reset``, and M10 failed ``random`` with ``+seed=1``, which drew the case, and fails ``workload`` as well. The one survivor is the path-state enable.

Checks not done
---------------

* The scan chains are not exercised. ``scan_en`` and ``scan_in`` are held low, and ``scan_mode`` is high only in the ``test_mode`` run.
* The order of a register-port write and a beat to the same bank word is not checked, because the interface leaves it free.
* The synchronizer latencies are not checked beyond the third-edge rule (the first-edge rule in test mode), and the access time of the register port is checked only against itself in the ``test_mode`` run. Only the core reset is checked on both sides of its third edge. After a configuration reset the bench checks that a request sampled at the third edge is taken, and from release 2.1 on that a request seen only at the first or second edge and dropped before the third is never taken (``cfg_reset_second_edge``). A held request is not checked to wait for the third edge, since the access time it would show is not fixed by the interface.
* A table rewritten under a running job is not checked, because the interface leaves the order of the writes and the job's reads free.
* Each of ``cycles``, ``stolen`` and ``DISCARDS`` is read once after it has passed 65535, not at the edge at which it stops.
* ``STATUS`` is checked exactly only at points where the queue is quiet. In the random run only its consistency is checked.
* The latency from the completion edge to the header is only compared between jobs, since the interface does not give it.
* The starvation check of the start-on-beat part of ``alternate`` (the job must start while the beat stream lasts) is never the first to fail on a planted fault. A fault that holds a start back through a beat stream already changes the start edge of job 2 in the run's first part, as ``start_waits_for_quiet_bank`` shows, and the check reads the start edge that the scoreboard's start-edge check derives. It was seen to fail once on a bad input, a beat stream too short to last until the start, in a copy of the bench (R20).
* A configuration reset that lands on the core end's load edge is checked only on the netlist's structure (``make reset-reach``), not in simulation.

Rejected descriptors
--------------------

Release 1.1 added the check of descriptor fields (*Interface*, section *Rejected descriptors*) as patches on a copy of the project. From release 2.0 the bench, the model and the runs below are part of ``tb/``, ``model/`` and ``tests/``, and the RTL holds the change. They follow the interface's section *Rejected descriptors* and its rows for release 1.1 in *Where requests meet*, which hold for release 2.0 as well.

The model gains ``descriptor_rejected``, the interface's rule for each type, with tests at every boundary: ``K`` of 0, 31, 32, 96, 97 and 127 for NR and 23, 24, 64 and 65 for LTE, ``table`` of 0, 255, 256 and 511, tables ending at 511 and 512 for ``K`` of 32, 33, 95 and 96, the table end for every ``K`` from 32 to 96, and every committed case at the table area where the bench places it.

The bench gains a twelfth run, ``descriptors``, of six parts.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Checks
   * - ``descriptors``
     - 58 descriptors, each field alone on both sides of its bounds, for both NR and both LTE types, with ``K`` of 0 and 127, ``table`` of 0 and 511, tags and syndromes at their extremes and every slot. A rejected push must leave the queue count and the staged ``DESC_LO`` unchanged, update ``DESC_HI`` and set ``STATUS[7]``. An accepted one must raise the count by one and is then aborted by its tag, with the header checked. ``DESC_LO`` staged out of range and then in range is accepted by the next ``DESC_HI`` write, and the reverse is rejected
   * - ``boundary_jobs``
     - cases queued before their data with tables ending at word 511 (``K`` of 96 as types 0 and 1, 32, and an odd ``K``), a table at word 256, and LTE jobs whose ``table`` field is 511 and 0. Each must decode bit exact
   * - ``rejected_between``
     - the same two bank-0 jobs and the same beat stream, run once plainly and once with rejected pushes between the two descriptors and while the jobs wait and run. ``cycles`` and ``stolen`` of both jobs must be equal in both passes, and each must also meet its start-edge and stolen-edge checks
   * - ``rejected_sticky``
     - ``STATUS[7]`` stays set across a valid push, another rejected push, every ``CONTROL`` field but bit 2 and a real abort, and clears only with bit 2. ``STATUS`` is read after every ``DESC_LO`` write, which must not set the bit. With eight jobs queued a valid push reads ``STATUS[7:0]`` as 0x68 and a rejected one as 0xE8, each clear leaves the other bit set, and the head and tail of that queue then decode bit exact
   * - ``rejected_reset``
     - the bit survives a configuration reset and clears on a core reset. A ``DESC_HI`` write as the first access after a core reset is rejected, and ``DESC_LO`` then reads 0. After a configuration reset ``DESC_LO`` is kept, so an out-of-range one is rejected and an in-range one is queued and decodes
   * - ``push_meets_pop``
     - a push with eight jobs queued at and around the edge at which the head leaves the queue (E3 and E4 in *Design review*). Three jobs fill the result link and the packet register, and the head then waits for the packet register, decoded in one sweep and with an abort waiting in the other. The ``DESC_HI`` request is taken by the register port's front end at a ``cfg_clk`` edge clear of ``clk`` edges, and the packet register is freed at ten offsets, one edge apart, around it, once with a valid and once with a rejected push at each offset. At every offset the rejected push must set ``STATUS[6]`` exactly when the valid push is dropped, and ``STATUS[7]`` always; each sweep must pass once from queued to dropped. Before each trial with an abort, a valid and a rejected push into the full queue set both sticky bits, and the ``CONTROL`` write that carries the abort and both clear bits must be acknowledged, and read back with both bits clear and eight jobs queued, while the abort still waits

Two runs change. In ``core_reset`` the ``DESC_HI`` write that is pending across a reset is carried out against the cleared ``DESC_LO``, a ``K = 0`` descriptor, so ``STATUS[7:0]`` must read 0x80 where release 1.0 counted one job. ``random`` pushes random out-of-range descriptors in turn with its jobs, clears ``STATUS[7]`` at random points and checks the bit in its consistency reads. No other run sends a descriptor outside the ranges, which the model's test of the committed cases shows. With the simulator the twelve runs took 31 s, ``descriptors`` 2.3 s of it (``make eco-bench`` in release 1.1's copy, R15); with the part ``push_meets_pop`` the run takes 3.7 s (R18).

The interface does not fix the edge at which the core carries out a push relative to the register port's pins, so the bench cannot name the trial whose push falls on the leaving edge, only that the sweep passes across it one edge at a time. A temporary probe of the scheduler's push and pop, added to a copy of the bench and not committed, showed that the trials at free offset -1 of both sweeps carry out the push on the leaving edge, and that each of them, valid and rejected, reads ``STATUS[6]`` set: the push saw the queue as it stood before the edge (R18).

Seventeen faults in ``tests/faults/descriptors/``, each a patch of the RTL, are planted by the sign-off configuration. Each is caught by the ``descriptors`` run on the project's simulator (``make bench-descriptors``), which prints the line that the configuration expects. In release 1.1 they were patches of the patched copy, named with an ``eco_`` prefix. Five of them (``clear_overflow_clears_rejected``, ``clear_rejected_ignored``, ``clear_waits_for_abort``, ``rejected_no_reset`` and ``reset_in_range``) were made again on the scheduler that holds release 2.1's change, with the same change and new context lines.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - First failing check
   * - ``nr_k_above_range``
     - an NR descriptor with ``K = 97`` is queued
   * - ``lte_k_24_rejected``
     - an LTE descriptor with ``K = 24`` is rejected
   * - ``table_below_256``
     - an NR table at word 255 is queued
   * - ``table_end_512``
     - a table ending at word 512 (``K = 32``, table 489) is queued
   * - ``table_end_floor``
     - ``ceil(K / 2)`` taken as ``K / 2``, so ``K = 33`` at table 488 is queued
   * - ``rejected_push_queued``
     - a rejected push also enters the queue
   * - ``desc_hi_kept``
     - a rejected push leaves the staged ``DESC_HI`` unchanged
   * - ``clear_rejected_ignored``
     - ``CONTROL[2]`` does not clear ``STATUS[7]``
   * - ``clear_overflow_clears_rejected``
     - ``CONTROL.clear_overflow`` clears ``STATUS[7]`` too
   * - ``clear_rejected_clears_overflow``
     - ``CONTROL[2]`` clears ``STATUS[6]`` too
   * - ``full_queue_not_rejected``
     - a rejected push into a full queue sets only ``STATUS[6]``
   * - ``full_queue_sets_rejected``
     - a valid push into a full queue sets ``STATUS[7]``
   * - ``rejected_no_reset``
     - a core reset leaves ``STATUS[7]`` set
   * - ``reset_in_range``
     - the range flag resets to 1, so a push from the cleared ``DESC_LO`` is queued
   * - ``rejected_push_steals``
     - a rejected push is counted in the running job's ``stolen``, so ``cycles - stolen`` of the first job in ``rejected_between`` reads 1,951 against the model's 1,967
   * - ``rejected_sees_pop``
     - a rejected push sees the queue after the edge's completion, so at free offset -1 of the completion sweep the valid push is dropped and the rejected one leaves ``STATUS[6]`` clear
   * - ``clear_waits_for_abort``
     - ``CONTROL[2]`` does not act in a write whose abort waits for the packet register, so ``STATUS[7:0]`` reads 0xA8 where 0x28 is due

In release 1.1 the mutation check of the ECO's sign-off drew its mutants from the patched RTL with the same seed as release 1.0's and caught 29 of 30 over all modules, one more proved equivalent, and 19 of 20 in control logic (R15, R16, and R19 with the part ``push_meets_pop``). The survivors are those of release 1.0. The ``reorder_write`` mutant showed only for LTE descriptors with ``K`` of 83 to 85, which release 1.1 rejects, so in release 1.1 no input at all reaches it. None of the mutants lies in the new lines of the scheduler, so the mutation check says nothing about the new logic beyond the planted faults above. A review draw with another seed (R21) put none there either; it caught 28 of 30 over all modules and 19 of 20 in control, and its three survivors lie in logic that release 1.0 shares (the core reset synchronizer's first stage, the polar control's mask load and its frozen-decision path-state enable). M9 and M10 under *Mutation check* answer the first two, and the third is equivalent.

The sign-off's simulator gives ``$realtime`` only to the whole ns inside an expression, which showed when the first form of ``push_meets_pop`` planned a trial one cycle late there (R19). The bench therefore reads the clock generator's own time in ps (``clock_ps``) wherever it places a reset clear of clock edges or sorts a configuration reset in ``cfg_reset_access`` by its distance from the take edge, as ``push_meets_pop`` does, and both simulators place and sort them exactly. The release 1.0 bench reads ``$realtime`` in those five places, so in the sign-off's runs of that bench they can be off by up to 1 ns.

Not checked for rejected descriptors: that the ``CONTROL`` write which carries an abort is acknowledged at its write edge, beyond its acknowledge arriving while the abort still waits. The bit-exact decodes of ``boundary_jobs`` and the equality across the two passes of ``rejected_between`` are never the first check to fail on a planted fault, because each fault that breaks them fails an earlier check of the run. Each was seen to fail once on a bad input in a copy of the bench: tables with their last word inverted, and a beat stream whose gaps differ between the two passes (R20). That a configuration reset keeps ``STATUS[7]`` and the staged ``DESC_LO`` cannot be broken by a fault in the scheduler, which that reset does not reach.

Release 2.1
-----------

Release 2.1 adds ``STATUS[24]``, ``CONTROL[3]`` and the metal revision in ``ID`` (*Interface*, section *Beats*). Its bench, model, cases and faults are in ``tb/``, ``model/``, ``tests/`` and ``tests/faults/lap_overrun/``, and ``tb/`` is locked as release 2.1's bench, with the four parts of R34. In the release commit they were patches that ``make eco-source`` applied, with the RTL patch, to a copy of the project, which is where R28, R30, R34 and R35 ran them. That copy equals today's sources file for file, and the locked bench passes its twelve runs on the sources as well (R36).

The model takes positions modulo 512: a beat at 504 whose lap does not end there takes the position to 0, keeps the first-lap flag and sets the sticky flag, where release 2.0's model stopped with an index error. ``register_id`` gives ``ID`` for each metal revision. The case generator writes ``tests/cases/lap_overrun.laps``, eight laps (NR 256 + 300, 504 + 16, 496 + 17, 0 + 512 and 256 + 256 with ``keep``, LTE 504 + 512 with ``keep`` in two transmissions, 504 + 8, and 496 + 12 with ``keep``), each with the slot's starting words, its beats, ``STATUS[24]`` after every beat and the 64 words the model expects. It is a generated file, committed with its generator. The model's new tests cover a lap past 511 in its first lap, a lap that never ends before the next start, laps that end at 512, the limits 496 + 17, 496 + 12, 504 + 9, 504 + 8, 256 + 300 and 8 + 504, discarded beats and ``ID``. Fourteen of them fail on release 2.0's model, and six on a model that also sets the bit when a lap ends at 512.

Four parts are added to the run ``descriptors``, ahead of its own six, because the sign-off allows at most twelve runs and the new parts, like that run's, check a firmware error that the block reports in ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Checks
   * - ``lap_overrun``
     - each lap of the file on its slot, with fences in words 0, 1, 31, 32, 62 and 63 of the other slots and in the first and last words of the table areas. ``STATUS[24]`` is read after every beat and must equal the model's, and the 64 slot words read through the bank window must equal the model's, with every fence unchanged. Between the two LTE transmissions the bit must stay set through ``CONTROL`` writes of every other field and writes of ``DISCARDS``, ``DESC_LO``, ``SLOT_CFG``, ``ID`` and ``STATUS``, and clear with bit 3 only. Beats at position 504 that are discarded (into a locked slot, and after an unlock without ``llr_start``) must leave the bit and the word alone, and the same beat accepted must set it. ``ID`` must read 0x42434433
   * - ``lap_overrun_traffic``
     - six NR and LTE jobs on both banks with exact start-edge and ``stolen`` checks, beside streams into slots 3 and 7 whose laps run from 256 past 511. Every decode must be bit exact, and the bit set during the jobs and after them until it is cleared
   * - ``lap_overrun_reset``
     - with the bit set and an NR job decoding, a configuration reset and a ``STATUS`` read taken at the first accepting edge (the bit must still be set and the job decode), then a core reset with an LTE job running and a ``STATUS`` read raised as the reset ends (it must read 0), after which the bit must set again
   * - ``lap_overrun_meets_clear``
     - a ``CONTROL`` write with ``clear_lap_overrun`` and the unlock of slot 5, whose request is taken at a ``cfg_clk`` edge clear of ``clk`` edges, swept over twelve beat offsets. A start beat into locked slot 5, four edges after the overrun beat, is accepted only when it is captured after the write's edge, which names that edge from the ports. The first trial that keeps the bit must be the one whose read edge is the write's edge. ``STATUS`` reads at the meeting offsets -2 to +1 then show that a read carried out at the set edge returns the old value

``cfg_reset`` gains the part ``cfg_reset_second_edge``: a request seen at the first or second ``cfg_clk`` edge after the configuration reset pin rises, and dropped before the third, must never be acknowledged and must leave ``SLOT_CFG[5]`` unchanged, while one held from the first edge is taken. It closes the open case of release 2.0's bench, which checked only that a request at the third edge is taken. Every part's idle ``STATUS`` check now includes bit 24, and every run's ``ID`` read expects 0x42434433.

Four more parts aim at cases that the first bench of release 2.1 left out (R34). They sit in existing runs, since the sign-off allows at most twelve.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Checks
   * - ``lap_overrun_decode`` (``descriptors``)
     - two punctured NR cases (``nr_pdcch_k64_al4_e432`` on slot 1, ``nr_list_pdcch_k32_al2_e216_path3`` on slot 6), each sent with its lap length raised to 512, so that its beat at 504 runs on to position 0 and further beats fill the punctured positions up to the lap start. The NR decode does not read ``lap_length`` and reads punctured positions as 0, so each case's own result must hold, bit exact with the exact start edge and ``stolen``. ``STATUS[24]`` must be set after the last beat and after the decode, each position from 0 up must be in its own slot word, 48 fence words in the bank's other slots must be unchanged, and ``CONTROL[3]`` must then clear the bit
   * - ``lap_overrun_abort`` (``descriptors``)
     - with the result link and the packet register full, two jobs queued before their data and the bit set, one ``CONTROL`` write carries the abort of the head, ``clear_lap_overrun`` and the head's tag. The write must be acknowledged while the abort waits, with ``STATUS`` reading 0x2. A beat at 504 while the abort waits sets the bit again, which must outlast the abort (0x01000001), the aborted header must follow the three packets, and the slot must be freed and the next job decode as in release 2.0
   * - ``lap_overrun_core_reset`` (``core_reset``)
     - in two passes, slot 5 is left at position 504 with the bit set. During a core reset one beat would continue slot 5 at 504 and a start beat would put slot 6 there, and after the release a beat continuing slot 5 is captured at the third edge (first pass) or the second (second pass). ``STATUS`` must read 0 after the reset, words 0, 1, 31, 32, 62 and 63 of slots 5 and 6 must be unchanged, ``DISCARDS`` must count the beat at the third edge and no other, and the bit must set again once the slot is configured anew
   * - ``lap_clear_cut`` (``cfg_reset``)
     - with the bit set, a ``CONTROL[3]`` write cut by a configuration reset 0, 1, 2 and more ``clk`` cycles after ``cfg_req`` rises, until a write is acknowledged (two trials fell before the take edge, ten between it and the acknowledge, one after it). A clear cut before its take edge must leave the bit set, one cut after it must clear the bit, no other ``STATUS`` bit may change, and the clear repeated after the reset must clear the bit. A reset within 1 ns of the take edge would leave the bit either way and is not checked; no trial fell there

Each new check was made to fail once, on the unchanged run where no earlier part fails first and otherwise on a copy of the bench that runs the new part alone: by the planted faults ``lap_overrun_kept_by_core_reset``, ``lap_overrun_cleared_by_cfg_reset`` and ``lap_clear_ignored``, and by changes in a copy of the RTL that lose a clear while the configuration domain is in reset, block a clear while an abort waits, clear the bit when the abort acts or at a job's completion, return an overrunning lap to ``lap_start``, end the first lap at the overrun, never set the bit, keep a slot's accepting flag through a core reset, arm the bit only after a clear, or keep the first stage of the core reset synchronizer (M9). The fence check failed on a copy of the bench that overwrites a fence word. The four parts add about 181 µs of simulated time to ``descriptors``, 29 µs to ``core_reset`` and 14 µs to ``cfg_reset``, each inside its watchdog.

On release 2.1's RTL the twelve runs pass on the simulator, ``descriptors`` in 4.1 s, ``core_reset`` in 1.2 s and ``cfg_reset`` in 1.8 s (R34). On release 2.0's RTL release 2.1's bench fails every run at its first ``ID`` read, and the lap overrun parts alone fail at the first beat at position 504 of the NR lap 256 + 300. The laps file was made to fail the run once with a changed expected word and once truncated, and a fence once by overwriting it in a copy of the bench.

Twelve faults in ``tests/faults/lap_overrun/``, each a patch of the RTL, are planted by the sign-off configuration and caught by one run of the bench on the project's simulator (``make bench-descriptors`` for the first ten, whose first failing check lies in the lap overrun parts, and ``make bench-cfg_reset`` for the last two). In release 2.1's commit they lay in ``tests/faults/eco/`` as patches of the patched copy's RTL, and release 2.1's own sign-off configuration caught all twelve (R28, R30, R34, R35). The patches did not change when they moved.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Fault
     - Run
     - First failing check
   * - ``lap_overrun_at_496``
     - ``descriptors``
     - the bit sets at the beat at 496 of the NR lap 256 + 300
   * - ``lap_overrun_late``
     - ``descriptors``
     - the first trial that keeps the bit across the clear is one offset early
   * - ``lap_overrun_at_lap_end``
     - ``descriptors``
     - the bit sets at the end of the NR lap 0 + 512
   * - ``lap_overrun_on_discard``
     - ``descriptors``
     - a discarded beat at 504 of a locked slot sets the bit
   * - ``lap_clear_ignored``
     - ``descriptors``
     - ``CONTROL.clear_lap_overrun`` leaves the bit set
   * - ``lap_clear_wins``
     - ``descriptors``
     - the trial whose read edge is the clear's edge loses the bit
   * - ``lap_overrun_read_through``
     - ``descriptors``
     - a read at the set edge returns 1
   * - ``lap_overrun_kept_by_core_reset``
     - ``descriptors``
     - the read raised as a core reset ends returns the bit set
   * - ``lap_overrun_cleared_by_cfg_reset``
     - ``descriptors``
     - the first read after a configuration reset returns the bit clear
   * - ``id_metal_revision_0``
     - ``descriptors``
     - ``ID`` reads 0x42434431
   * - ``cfg_reset_release_early``
     - ``cfg_reset``
     - ``u_cfg_reset`` released one edge early after either reset: a request seen only at the second edge is acknowledged. Release 2.0's ``core_reset`` run also fails on it, since that synchronizer carries the core reset too
   * - ``cfg_pin_reset_release_early``
     - ``cfg_reset``
     - the same after a configuration reset alone. Release 2.0's bench passes it (12 of 12), and only the new second-edge part fails

Not aimed at by any part: the return of every position to 0 at a core reset (no port shows it, since an accepted transmission starts with ``llr_start``), an LTE decode on a slot whose lap overruns (an LTE job reads ``lap_length`` as 3K, so it needs a case made for it), and a start beat taken just after a core reset, which meets ``SLOT_CFG`` = 0, whose outcome the interface leaves undefined. The second-edge part drops the request before the third edge, so a held request taken at the second edge instead of the third is seen only through the dropped request being taken. The clear sweep rests on two rules that the interface implies without stating them: a beat captured at the unlock's edge still sees its slot locked, and a read is carried out at the same offset as a write. ``lap_clear_cut`` takes a request's take edge to be the first ``cfg_clk`` edge that samples ``cfg_req`` high, which the interface states only for the first access after a reset, as ``cfg_reset_access`` does.

Release 3.0
-----------

Release 3.0 keeps release 2.1's function at every port, cycle for cycle, and adds the clock gates and the bank input hold values of the power plan (*Lahti-BCD specification*, section *Power*). The testbench in ``tb/`` is release 2.1's and is not changed for it. Three checks of the project's own stand beside it.

The lock-step run (``make lockstep``, part of ``make ci``) builds a wrapper named ``lahti_bcd`` that holds two renamed copies of the design, release 2.1's RTL from commit ``f9164cc`` and the current RTL, drives both from its inputs and drives its outputs from the current copy. It compares every output of the two copies at both edges of ``clk`` and of ``cfg_clk`` through each of the twelve runs of the locked testbench, which runs unchanged against the wrapper. A run passes when the testbench passes and the wrapper reports no difference. On release 3.0's RTL every run passed with no difference over 3.4 million compared edges. A copy whose polar gate opened one edge late failed eleven runs and a copy whose counter gate did failed all twelve, each with a ``LOCKSTEP FAIL`` line half a cycle ahead of the testbench's own failure. The wrapper samples each output just before each edge, so a glitch between edges is not compared, and it compares ports only.

Each of the fourteen new clock gates has a planted fault in ``tests/faults/power/`` that opens it one edge late, and three more keep the bank's idle byte mask or data through a register-port or engine write. The sign-off configuration plants each and expects the named run of the locked testbench to fail. Each was seen to fail its run and that run to pass without it. Closing the engine gates one edge early was also caught by ten and eleven runs and is not planted. Closing the counter gate one edge early would not be seen at the ports, because the header takes ``cycles`` and ``stolen`` before the completion edge and the next start resets them, so it is not planted either.

``make idle-power`` runs one LTE job on the routed netlist, checks its header and payload, waits 400 cycles and weighs 2,500 idle cycles with both clocks running at the typical corner, and fails above half of release 2.1's figure by the same script. ``make metal-revision`` finds the metal revision's tie cells in the finished netlist with their nets and the three gates that read them. Each was seen to fail on a bad input: the idle script on a missing or truncated parasitics file, a wrong payload word, a dump without activity and the wrong scope (R37), and the revision check on a netlist without the high tie cell and on one whose low net has no reader.

Coverage falls from 99.0 % to 97.0 % of branches (R40). Behind a new gate each register keeps its own load condition in front of ``D``, and the gate passes an edge only where that condition or the core reset holds, so the condition's false arm is never reached at an edge. Ten such arms, one for each gated group whose register holds an ``if``, are now unreached, and so is the idle Viterbi engine's wait for ``job_start``, which its gate no longer clocks. Lines stay at 100 %. The mutation check caught 29 of 30 mutants over all modules and 19 of 20 in control logic, with the two survivors of every release (``n_lvl`` and ``reorder_write``), and none of its mutants lies in a new enable, so the new enables are covered by the planted faults and the lock-step run alone.

Release 3.1
-----------

Release 3.1 mends three faults of release 3.0 and keeps its function at every port otherwise: the polar decoder took a stored lane of -128 as 0, the register port's front end could acknowledge a held access that never reached the core when its two copies of the core reset were released an edge apart, and a core reset next to a bank write could write a wrong bank word. The locked testbench is unchanged and passes. Each mend has a test of its own outside it, and each test was seen to fail on release 3.0's RTL and to pass on release 3.1's.

* The polar unit bench (``make unit-polar``) adds eight jobs whose slot words hold -128 lanes, checked bit for bit against the reference model: one -128 among lanes of +20 (metric 128 in the model, 108 in release 3.0), its twin at -127 (metric 127 in both), and six seeded random jobs with 20 to 90 % of their lanes at -128, each with pairs of -128 that meet in the first ``f``. On release 3.0's processing element six of the eight failed, and the one whose metric sits at 4095 either way passed. The leaf's magnitudes take only processing-element outputs, which never hold -128, so their mend cannot be seen at any port.
* The register port's reset-order bench (``make unit-cfg-reset``) runs the whole block's RTL and holds a write of ``SLOT_CFG[0]``, a read of ``ID`` and a read of a bank-window word across a core reset of four ``cfg_clk`` cycles. It releases the two front-end synchronizers on one edge or an edge apart in either order, by forcing one first stage low for one more edge, and the core synchronizer before, between or after them, 27 cases in all. Each access must be carried out exactly once, before its acknowledge, with the master's address and data, and the register must read back its new value. On release 3.0's front end the nine cases that release the configuration copy first failed: the write was acknowledged and not done, and both reads returned 0.
* ``make bank-reset`` checks the netlist, in the manner of ``make reset-reach``: every timing path from ``rst_n`` and ``cfg_rst_n``, through logic and the clear arcs of registers, that ends at an enable, write enable, address, data or mask pin of either LLR bank fails it. It also fails when it finds no path from ``rst_n`` through a clear arc at all, or when a bank or a pin group is missing. On release 3.0's synthesized netlist it reached all 280 pins, and on release 3.1's none.

The sign-off configuration plants one fault for each in ``tests/faults/input_and_reset/``, 56 faults in all: the processing element's 7-bit magnitudes, the take without the link reset, and the freeze register back on the asynchronous reset. No simulation checks the bank enables' drop at the edge after a reset is asserted, because a zero-delay simulation has no reset skew, and no timing check holds the order of the two reset paths that it relies on (*Lahti-BCD specification*, section *Reset of one domain*).

The lock-step run against release 2.1's RTL stays in ``make ci``. The two releases now differ where a stored lane is -128 and the polar decoder reads it, which no run of the locked testbench writes, and the run finds no difference.
