Lahti-BCD specification
=======================

Lahti-BCD is the broadcast channel decoder bank of the network-listen chip. It combines demodulated LLRs for up to eight neighbour cells in two LLR banks, decodes one job at a time on either a CRC-aided list-of-four polar decoder (NR PBCH and the PDCCH that schedules SIB1) or a 64-state tail-biting Viterbi decoder (LTE PBCH and PDCCH), and returns each job's bits on a 64-bit valid/ready link. It is one flat hard macro on IHP SG13G2 with a 122.88 MHz core clock (8.138 ns) and a 50 MHz configuration clock. What is seen at the ports and registers is specified in the interface document (*Interface*). This document gives the block's structure, its internal interfaces, clocking, floorplan and the derivation of its main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - ingest combiner
     - ``bcd_ingest``
     - input register, slot state, rate dematching and sub-block deinterleaving by address, eight saturating adders, read-modify-write sequencer, the freeze register
   * - LLR bank port
     - ``bcd_llr_port`` (x2)
     - arbiter between ingest, register port and decoder, a read-data register shared by the combiner and the register port, and the decoder's capture and hold registers
   * - polar engine
     - ``bcd_polar``
     - ``bcd_polar_ctrl``, four ``bcd_polar_path`` (each with four ``bcd_polar_pe``), ``bcd_list_sort`` and ``bcd_path_ptr``
   * - Viterbi engine
     - ``bcd_viterbi``
     - reorder pass, branch metrics, ``ACS_UNITS`` instances of ``bcd_acs``, survivor writes, traceback, CRC-16
   * - job scheduler
     - ``bcd_sched``
     - register file, eight-entry job queue, slot ready and lock flags, job start, cycle and steal counters, header assembly
   * - result unit
     - ``bcd_result``
     - packet register and a four-word output buffer
   * - register port
     - ``bcd_cfg_port``
     - four-phase front end on ``cfg_clk`` and a toggle handshake into the core domain
   * - wrappers
     - ``bcd_sram_512x64``, ``bcd_sram_256x64``, ``bcd_sram_64x64``, ``bcd_clock_gate``, ``bcd_sync``, ``bcd_reset_sync``
     - every SRAM, clock gate and synchronizer is instantiated through these

The top level ``lahti_bcd`` instantiates every unit and all seven SRAM wrappers, so that the macros keep the instance names ``u_llr_bank0``, ``u_llr_bank1``, ``u_path_mem0`` to ``u_path_mem3`` and ``u_survivor`` at the top of the hierarchy.

Internal interfaces
-------------------

All internal signals are on ``clk`` except the front end of ``bcd_cfg_port``. Every core register is reset by the synchronized core reset ``rst_core_n``, the core end of the register-port crossing included, except the registers that drive the LLR banks, which take its copy ``rst_bank_n`` at a clock edge (see *Reset of one domain*).

Freeze
~~~~~~

``freeze`` is one registered signal that is high in the cycle before an edge at which the running job must not change state. It is produced in ``bcd_ingest`` from the beat pipeline, the register port's planned bank access and the scheduler's next job state, and it is distributed to every register, clock-gate enable and SRAM enable of both engines and to the scheduler's job counters. ``freeze`` is high before edge ``e`` when a job owns the decoder after edge ``e - 1`` and its bank is used at ``e`` by a beat's read (beat captured at ``e - 1``), by a beat's write (beat captured at ``e - 3``) or by a register-port access. Its driver is a flip-flop, or an OR of such flip-flops, and the placer is free to put it where its timing allows (section *Unit placement*).

Engine start and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler presents the head job's fields (``job_type``, ``job_slot``, ``job_k``, ``job_table``, ``job_syndrome`` and the slot's ``lap_start``, ``lap_length`` and ``fill_end``) from registers, and raises ``job_start`` for one cycle before the start edge. The engine selected by ``job_type[1]`` loads them at that edge. When it has finished, the engine holds ``eng_done`` high with ``eng_verdict``, ``eng_path``, ``eng_metric`` and ``eng_payload`` (128 bits) stable. The scheduler hands the packet to the result unit at the first unfrozen edge at which ``eng_done`` is high and the result unit's packet register is empty, and raises ``job_clear`` for that edge, at which the engine returns to idle.

Bank requests
~~~~~~~~~~~~~

An engine drives ``eng_rd``, ``eng_wr``, ``eng_addr`` (9-bit bank word), ``eng_wdata`` and ``eng_bm`` (64-bit write mask) from registers. The idle engine drives zeros and the two engines' requests are ORed. The bank port of the running job's bank carries the request at the next unfrozen edge. Read data reach the engine as ``eng_rdata``, to be sampled at the third unfrozen edge after the edge at which the request was set, exactly as in an unstalled pipeline of request register, SRAM and capture register. Because a steal replaces the macro's output, the bank port keeps the engine's capture register (loaded at the edge after each engine read, whatever the freeze) and a hold register (loaded from the capture register at a frozen edge that follows an unfrozen one). ``eng_rdata`` is the hold register when the previous edge was frozen and the capture register otherwise.

The engines' own SRAMs (path memories and survivor memory) are frozen with the rest of the engine, and their outputs hold across a frozen edge because no read is issued at it.

Register access in the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bcd_cfg_port`` presents a request in the core domain as ``creq_valid`` (level), ``creq_write``, ``creq_addr`` and ``creq_wdata``, held until ``creq_done`` returns for one cycle with ``creq_rdata``. Addresses below 0x800 are served by the scheduler in one cycle. Bank-window addresses are served by the bank port of bank ``creq_addr[10]``, which takes an edge that no beat uses, and is not the edge between a beat's read and write. Read data return through the capture register that the register port shares with the combiner (see *Ingest combiner and bank ports*).

Beat pipeline
~~~~~~~~~~~~~

A beat captured at edge ``c`` reads its bank word at ``c + 1``, lands the word in the combiner's capture register at ``c + 2``, and writes the saturated sum at ``c + 3`` with the read enable low, so the macro output keeps the last word read. The pipeline carries the beat's bank. A slot's ``llr_end`` beat sets its ready and lock flags at ``c + 3``.

Micro-architecture
------------------

Ingest combiner and bank ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bcd_ingest`` computes the next slot word of each slot from its registered position ahead of the pins, through the sub-block pattern for an NR slot, so the path from the ``llr_*`` pins to the input register is a select by ``llr_slot``. The input register loads on each beat, discarded ones too, which keeps the lock lookup out of its enable. This is safe because beats come at least four cycles apart and only the registered read, capture and write strobes carry the decision to accept. A beat is accepted when its slot is not locked and it carries ``llr_start`` or the slot's ``accepting`` flag is set. The eight ``accepting`` flags load at each beat edge from the pins, so the decision is made at the capture edge for the whole transmission, and a transmission that lost its first beat to a lock or a core reset is dropped to its ``llr_end`` (the section *Ready, lock and discards* of the interface document). The slot position advances at the read edge. The combiner sign-extends the eight lanes, adds them to the captured word and saturates each sum to -127..+127, or passes the lane through in a first lap without ``keep``.

Each ``bcd_llr_port`` drives its macro from registered requests in a fixed priority: a beat's read or write, then a register-port access planned by ``bcd_ingest`` one edge ahead (``cfg_go``), then the running engine's request when the job is in this bank and the edge is not frozen. A register-port write drives both halves of the data bus with the word and selects the half with the bit mask. Read data are kept in three registers.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Register
     - Loaded
     - Read by
   * - ``capture``
     - at the edge after a beat's read or a register-port read
     - the combiner's adders, the register port's read data
   * - ``engine_capture``
     - at the edge after each engine read, whatever the freeze
     - ``eng_rdata`` when the previous edge was not frozen
   * - ``engine_hold``
     - from ``engine_capture`` at a frozen edge that follows an unfrozen one
     - ``eng_rdata`` when the previous edge was frozen

The combiner and the register port share ``capture``. Their reads never fall on the same edge, because a register-port access is never planned at a beat's read edge or at the edge after it, and each value is used before the other requester can load the register again. The register port samples its word at the same edge at which a later beat's read may reload the register, so it always takes the old value.

Polar engine
~~~~~~~~~~~~

The polar engine has four paths of four processing elements (``bcd_polar_pe``, min-sum ``f`` and ``g``, both saturating, on 8-bit LLRs). A stored lane may hold -128, which only the bank window can write, so the processing elements and the leaf take magnitudes in 8 bits and ``f`` of two -128s gives +127. The channel LLRs of node size 512 are read from the job's LLR bank. Each path keeps the LLRs of node sizes 256 down to 32 in its own 64x64 path memory and node sizes 16 down to 2 in 240 bits of flops. A path memory word holds four operand pairs (``L[i]`` in bytes 0 to 3, ``L[i + m]`` in bytes 4 to 7), so one read feeds the four processing elements.

.. list-table::
   :header-rows: 1

   * - Node size
     - Path memory words
   * - 256
     - 0 to 31
   * - 128
     - 32 to 47
   * - 64
     - 48 to 55
   * - 32
     - 56 to 59

``bcd_polar_ctrl`` walks the tree and issues one operation at each unfrozen edge into a pipeline of three stages: issue, capture and execute. All four path memories are read at one address in lock step. In the node-512 stage the slot words are read in pairs (``w``, then ``w + 32``) and the processing elements follow two edges behind, writing node 256 as half words straight from the execute stage. In the path-memory stages an operation is two reads, each giving one ``f`` or ``g`` of four pairs, and the write of the word that the previous operation produced. Node size 16 takes two operations and node sizes 8 and 4 one each. A leaf (node size 2) takes one edge and an information leaf adds one sort edge. The schedule does not depend on the data or on which positions are frozen, only on ``K``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - Edges
     - Composition
   * - node 512, bank to path memory
     - 138
     - two visits, each of 64 reads and 5 edges of pipeline
   * - nodes 256, 128 and 64, path memory in and out
     - 560
     - 188, 188 and 184 (two reads an operation, and in a third edge the write of the word that the previous operation produced)
   * - node 32, path memory in, flops out
     - 144
     - 32 visits of four reads, and the last write of each node-64 visit
   * - nodes 16, 8 and 4, flops
     - 512
     - 128, 128 and 256
   * - leaves
     - 512
     - one a position, with the metric update of a frozen position
   * - sorts
     - ``K``
     - one for each information position
   * - choice and pipeline drain
     - 4
     - the choice issued, then three edges to ``eng_done``
   * - total
     - 1870 + ``K``
     - from the start edge to the edge that sets ``eng_done``

The completion edge is at the earliest one edge later, so an NR job takes ``1871 + K`` unstalled cycles. At ``K = 96`` this is 1,967 cycles, 233 under the specification's limit of 2,200. The testbench's workload run prints 1,969 (``make bench-workload``), which adds the two edges from the completion edge to the offer of the header.

The cycle budget set before the RTL was about 2,116 cycles at ``K = 96``. It held 124 cycles for read-pipeline bubbles at 62 node starts and about 40 cycles for job start, choice and result, and the built schedule has neither. The sequencer issues the first read of the next node at the edge after a leaf or sort, and the request, the SRAM access and the capture of that read overlap the execution of the leaf and the sort. The partial sums that a ``g`` operation needs are updated by the sort one edge before the operation executes. Table words are prefetched in idle bank cycles, each decided bit is written at its original index, and the choice takes one edge. The node-512 and node-32 stages cost 10 and 16 cycles more than budgeted, for the pipeline fill of each node-512 visit and the last write of each node-64 visit, and the stages of node sizes 256 to 64 cost 16 fewer.

Sort and copy
^^^^^^^^^^^^^

At an information leaf the execute stage forms the leaf LLR of each path from its node-2 flops and partial sum, the eight candidate metrics (saturating at 4095) and the 28 pairwise comparisons of ``bcd_list_sort``, and registers the candidates and comparisons. At the sort edge each candidate's rank is the number of candidates that beat it (ties to the lower index), and the candidates of rank 0 to 3 become paths 0 to 3. The rank's parent (``sel``) and bit (``decision``) steer the copy at that same edge. Every path loads its small-node LLRs, partial sums with the new bit folded in, decided bits, syndrome and path pointers from its parent through a four-way multiplexer, and takes the candidate's metric. At a frozen leaf each path takes candidate ``2p`` at the leaf edge and there is no sort edge.

The loop from a partial-sum flop through the leaf ``f`` or ``g``, the metric addition and the 28 comparators to the comparison registers was the worst path of the unmapped timing in run R01 (-0.77 ns), and it is the one to watch at placement.

Path pointers
^^^^^^^^^^^^^

``bcd_path_ptr`` holds, for each path and each of the node sizes 32, 64, 128 and 256, the index of the path memory that holds that path's LLRs. When the engine writes a node size, the pointer of each path for that size returns to the path itself, because the four paths write their own memories in lock step. At a sort each path takes its parent's pointers. At the execute stage each path takes the capture register of the memory that its pointer names, which the sort has already updated. A path copy therefore moves eight pointer bits a path and no memory word.

Channel loader and table prefetch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The channel loader and the table prefetch share the engine's bank request. As a slot word arrives, the loader sets punctured lanes (position below ``lap_start``) to 0 and shortened lanes (position at or above ``fill_end``) to +127, and pairs it with its partner word. In the bank cycles that the loader leaves free, the prefetch reads the next mask word, one ahead of the word in use, which is swapped in at each leaf with ``u mod 64 = 0``, or the next entry word, keeping at most two entry words in hand. Each sort consumes one entry. Its 8-bit index selects the decided bit that the path sets, and its 24-bit column is XORed into the path's syndrome, so the decided bits are already in transmitted order when the decode ends. At the choice edge path 0 takes the chosen path's decided bits and metric, and the payload is read from path 0.

Viterbi engine
~~~~~~~~~~~~~~

``bcd_viterbi`` runs a job in three phases: reorder, trellis and traceback.

The reorder pass reads each word of the circular buffer and writes its eight LLRs one at a time, with a byte mask, into the trellis-order copy at slot words 32 to 63. A buffer word takes nine request slots (lanes 0 to 4, the read of the next word, lanes 5 to 7), and the next word is captured at the edge of the last write that still needs the current one. The interleaver address is counted by stream, column and row, with the column pattern taken as the bit reversal of the column index with its lowest bit inverted and the ``32R - K`` dummy positions skipped. Positions at or above ``fill_end`` are written as 0.

``ACS_UNITS`` instances of ``bcd_acs`` serve the 64 states. With 32 units, unit ``u`` serves state ``u`` in the first cycle of a step and ``u + 32`` in the second, so a trellis step takes two cycles. Both halves have the same predecessors, and all three generators tap ``c(t)``, so the branch metrics of the second half are those of the first with the hard decisions inverted. The first half's new metrics wait in a partial register until the second half has read the old ones. A step passes through six stages: request, bank, capture, LLR, branch metrics and add-compare-select. The eight branch metrics are registered and broadcast to every unit, and each unit takes the sign of the modulo difference straight from its four operands, so the compare does not wait for the two sums. Each step's 64 decisions are written to survivor memory word ``t`` in two halves under the bit mask.

After the ``3K`` steps the engine runs six more steps with zero branch metrics. Each of them keeps for each state the smaller of its two predecessors, ties to the even one, so after six steps state 0 holds the smallest final metric and its decisions lead back to the best final state, the lowest one among ties. The traceback therefore starts at state 0 after step ``3K + 5`` and needs no search. It reads one survivor word an edge, ``2K + 6`` words down to step ``K``. The bits of steps ``2K - 1`` down to ``K`` are ``c(K - 1)`` down to ``c(0)``, in reverse order. They are shifted into the payload register, and the CRC is accumulated in the same order with a running power of ``x``. A bit ``c(q)`` that is 1 adds ``x^(K-1-q) mod g(x)``, so the final sum is the remainder of the whole received word, which equals the CRC of the payload XOR the received parity, and is compared with ``syndrome[15:0]``.

An LTE job takes ``9 ceil(3K/8) + (3K + 6) 64 / ACS_UNITS + 2K + 17`` engine edges to ``eng_done``, where the 17 edges are the fill and drain of the three phases, and one more edge to the completion edge. At ``K = 64`` with 32 units this is 758 unstalled cycles.

``ACS_UNITS`` was set to 32 at the first synthesis (run R01). The rule fixed before the RTL takes the value whose cell count, with about 1,300 hold cells added, comes nearest the 30,000-cell estimate, and 32 units give about 56,400 cells against about 60,000 at 64 units.

Scheduler and result unit
~~~~~~~~~~~~~~~~~~~~~~~~~

``bcd_sched`` keeps the queue as eight entries, the head entry ``head``, which is also the running job, and ``queue[1]`` to ``queue[7]`` behind it. ``job_start`` is raised before edge ``e`` when the queue is not empty, no job owns the decoder, the head's slot is ready and no accepted beat into the head's bank was captured at ``e - 1`` or ``e - 2``. ``job_clear`` is raised for the completion edge, the first edge at which the job owns the decoder, ``eng_done`` is high, ``freeze`` is low and the result unit's packet register is empty. The head slot's ``lap_start``, ``lap_length`` and ``fill_end`` are copied from its ``SLOT_CFG`` at each edge after which no job owns the decoder, taking a write to that register at the same edge, so they stay fixed while the job runs. ``cycles`` is set to 1 at the start edge and counts every later edge while the job runs, and ``stolen`` counts the frozen ones. The header is assembled from the head entry and the engine outputs and loaded into the packet register at the completion edge. A ``CONTROL`` write with ``abort`` set records ``abort_tag``, and the abort acts at the first edge at which the head's tag equals it, the head has not started and is not starting, and the packet register is empty. It waits while the packet register is busy and is dropped as soon as the head starts or its tag differs.

``bcd_result`` moves one word an edge from its three-word packet register into the four-word output buffer while the buffer has room, and ``res_*`` are driven from the buffer's oldest entry. The header is offered two edges after the completion edge when the buffer is empty.

Register port
~~~~~~~~~~~~~

A request at the front end toggles ``req_toggle``. The held registers ``held_write``, ``held_addr`` and ``held_wdata`` follow ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at every ``cfg_clk`` edge at which ``cfg_req`` is high and no access is outstanding (the synchronized acknowledge equals ``req_toggle``), which includes the edge at which a request is taken. They are reset only by the core reset, and their enable does not depend on the take, so they stay stable from the toggle until the core has taken them, whatever either reset does, and a reset that lands on the take edge can only decide whether the toggle moves. The core end sees the toggle through ``u_req_sync``. When it is idle and the synchronized toggle differs from ``req_seen``, it loads ``creq_*`` from the held registers and records the toggle in ``req_seen``. At ``creq_done`` it drops ``creq_valid``, keeps ``creq_rdata`` in ``rdata_hold`` and copies ``req_seen`` into ``ack_toggle``. The front end raises ``cfg_ack`` when the acknowledge, synchronized by ``u_ack_sync``, equals its own toggle, and drives ``cfg_rdata`` from ``rdata_hold``, or 0 after a write.

The two toggles and both synchronizers are reset only by the core reset, each in its own clock domain through a ``bcd_reset_sync``. The configuration reset clears only ``waiting``, ``cfg_ack`` and ``cfg_rdata``. It therefore never changes a signal that the core end samples, and no asynchronous reset meets the core end's load of ``creq_*``. An access whose toggle was sent before a configuration reset is carried out, and its acknowledge returns to a front end that is no longer waiting and ignores it. The next request toggles again, so it waits for its own acknowledge.

A zero-delay simulation cannot show a reset that lands on the core's load edge, so the rule is checked on the netlist instead. ``make reset-reach`` traces every timing path from ``cfg_rst_n``, through logic and through the clear arcs of registers, and fails when one ends at a register on ``clk``. On the netlist of the RTL before this rule it found 85 such registers, among them every bit of ``creq_addr``, ``creq_wdata`` and ``creq_write``.

Sizes
-----

The cell counts of the first synthesis (run R01, slow corner, before scan insertion) are the following.

.. list-table::
   :header-rows: 1

   * - ``ACS_UNITS``
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 64
     - 58,748
     - 55,087
     - 8,021
     - 878,123
   * - 32
     - 55,067
     - 51,232
     - 8,375
     - 854,938

The estimate made before the RTL was about 30,000 cells with about 6,500 flops and 750,000 um2 of cell area. The count is about twice the estimate. The polar engine alone is about 36,300 cells, of which about 10,000 are the four-way copy multiplexers on about 870 bits of flops a path (511 partial sums, 240 bits of small-node LLRs, 96 decided bits and a 24-bit syndrome) that the list decoder needs. The design was neither padded nor cut to meet the estimate. The sign-off configuration sets 60,000 cells, and its size check allows 1.5 times that, 90,000 synthesized cells. The design has about 8,400 flops, of which 8,370 become scan flops.

Floorplan
---------

Outline
~~~~~~~

The outline is 2:1 and is derived from the first synthesis. The core area is the standard-cell area after synthesis plus the macros' area, divided by the starting utilization of 52 %.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Quantity
     - Value
     - Origin
   * - standard-cell area, 32 units
     - 854,938 um2
     - run R01
   * - macro area (two 512x64, one 256x64, four 64x64)
     - 595,342 um2
     - kit LEF sizes
   * - core area, (854,938 + 595,342) / 0.52
     - 2,789,000 um2, about 2.79 mm2
     - derived
   * - core inset
     - 7.56 um (two rows)
     - chosen
   * - die
     - 2388.96 x 1194.48 um
     - derived, frozen in ``flow/settings.tcl``
   * - die area
     - 2,853,565 um2
     - derived
   * - core
     - 2373.60 x 1179.36 um, 312 rows
     - derived

``scripts/die_size.py`` (``make die-size``) solves ``(2h - 2 x 7.56)(h - 2 x 7.56) = 2,789,000 um2`` for the die height ``h`` (1192.24 um), rounds the core height up to 312 rows of 3.78 um (1179.36 um) and doubles the die height for the width. The core's left edge snaps to the 0.48 um site grid at 7.68 um. The instances of the synthesized netlist fill 51.8 % of the core (``make floorplan``), 56 % once the flops are swapped to scan flops, and 58.3 % after placement (``make check``). The netlist of a later synthesis (55,123 cells, 854,331 um2, ``make synth``) gives the same die.

Macros
~~~~~~

The SRAMs have all their signal pins on one long edge, on Metal2, the south edge at R0. No macro is rotated. The macros stand in two columns against the core's west and east edges, so that the middle column and the bands between the macros hold the logic.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 22 10 18

   * - Instance
     - Macro
     - Size (um)
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - ``u_llr_bank0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 7.68, 995.58 (north-west corner)
     - R0
     - south, into the ingest band
   * - ``u_survivor``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 47.68, 676.80
     - R0
     - south, into the Viterbi band
   * - ``u_llr_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 7.68, 7.56 (south-west corner)
     - MX
     - north, into the Viterbi band
   * - ``u_path_mem0``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1596.80, 1122.56 (north-east corner)
     - R0
     - south, into its channel
   * - ``u_path_mem1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1556.80, 978.20
     - R0
     - south, into the east band
   * - ``u_path_mem2``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1556.80, 151.92
     - MX
     - north, into the east band
   * - ``u_path_mem3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1596.80, 7.56 (south-east corner)
     - MX
     - north, into its channel

The macro instances are ``u_macro`` inside each wrapper. The corners follow from the outline and three chosen distances: a halo of 20 um around each macro, channels of 80 um between path memories 0 and 1 and between 2 and 3, which hold the registers of the outer memories, and a gap of 200 um between the survivor memory and bank 0 for the ingest band. The survivor memory sits 40 um east of the core edge, and path memories 1 and 2 sit 40 um west of it, so that wires can pass between these inner macros and the die edge. A placement blockage covers each of these three channels, because cells in them take the tracks that the wires along the edge need (runs R03 and R09 in ``runs/``). The bands that follow are derived.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Extent
   * - ingest band
     - west column, 200 um between the survivor memory and bank 0, with the ``llr_*`` pins
   * - Viterbi band
     - west column, 477.90 um between bank 1 and the survivor memory
   * - middle column
     - 804.64 um between the macro columns (764.64 um outside the halos), for the polar core
   * - east band
     - 761.92 um between path memories 2 and 1, for the polar core and the result unit

Unit placement
~~~~~~~~~~~~~~

The front end of the register port is fenced beside its pins (section *Register port at its pins*), and the spare cells are put on a grid (section *Spare cells*). No other unit is fenced and no other cell is placed by a script, so the timing-driven placer decides where each unit lies. The picture below shows the layout of release 2.0 (run R22) (``make doc/layout.png``). A register belongs to the unit named by the first part of its instance name. The other logic cells lose their hierarchy in synthesis, so each is counted with the unit of the registers that it feeds, or with that of the registers feeding it where it feeds none. Clock tree, repair and tie cells are grey, and each spare-cell group is marked by an orange square at its centre.

.. figure:: layout.png
   :width: 100%

   Routed layout of release 2.0 (run R22) with the standard cells coloured by unit, at 3 um a pixel

The polar engine fills the middle column and the east band. The Viterbi engine fills the Viterbi band, and the ingest combiner and bank port 0 lie in the ingest band, while bank port 1 spreads from the pins of bank 1 up to the ingest band. The scheduler lies on the west side of the middle column, from the ingest band to the north edge, with the core end of the register port beside it. The result unit lies in the north of the east band and in the channel between path memories 0 and 1, above the ``res_*`` pins. The front end of the register port fills its fence at the east edge, level with the ``cfg_*`` pins, so the register port's 164 registers lie in two groups about 1,400 um apart.

The freeze flop (``u_ingest.freeze``) is not beside the ``llr_*`` pins. It sits where the ingest band opens into the middle column, at x 707.3 um and y 825.9 um, which is 775 um (Manhattan) from the nearest ``llr_*`` pin. The registers of the two bank ports that delay it by one edge (``frozen_before``) sit about 600 um from the pins.

The table gives the registers of each unit in the layout of release 2.0 (run R22) (``make unit-placement``). Coordinates are from the die's south-west corner. The middle 90 % runs from the 5th to the 95th percentile of the register centres along each axis, so that a few outlying registers do not widen it. Within the spans given under *Pins and routing*, the ``llr_*`` pins sit at y 893.76 to 955.92 um on the west edge, and on the east edge the ``res_*`` pins sit at y 803.88 to 912.24 um and the ``cfg_*`` pins at y 529.20 to 596.40 um.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 18 18 18

   * - Instance
     - Unit
     - Registers
     - Centroid x, y (um)
     - Middle 90 %, x (um)
     - Middle 90 %, y (um)
   * - ``u_polar``
     - polar engine
     - 4,816
     - 1548, 549
     - 921 to 2313
     - 85 to 1072
   * - ``u_viterbi``
     - Viterbi engine
     - 1,568
     - 404, 531
     - 34 to 1055
     - 251 to 909
   * - ``u_ingest``
     - ingest combiner
     - 143
     - 474, 569
     - 27 to 739
     - 248 to 947
   * - ``u_llr_port0``
     - bank port 0
     - 197
     - 403, 956
     - 81 to 727
     - 932 to 970
   * - ``u_llr_port1``
     - bank port 1
     - 197
     - 404, 682
     - 78 to 730
     - 229 to 898
   * - ``u_sched``
     - scheduler
     - 834
     - 853, 836
     - 626 to 1037
     - 429 to 1166
   * - ``u_result``
     - result unit
     - 468
     - 1664, 979
     - 1274 to 1984
     - 868 to 1132
   * - ``u_cfg_port``
     - register port
     - 164
     - 1593, 628
     - 733 to 2366
     - 531 to 826

The placement density of the placed layout is even over the logic area and falls in the macro halos. Each spare-cell group shows as a bin of about 80 % at its grid point, and the register port's fence at the east edge as a patch of about 40 %.

.. figure:: placement_density.png
   :width: 100%

   Placement density of the placed layout of release 2.0 (run R22) in bins of 25 um, with the macros counted as full (``make doc/placement_density.png``)

Register port at its pins
~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the register port's cells lay beside the scheduler, about 1,340 um west of the ``cfg_*`` pins, and the slow timing model of their views gave ``cfg_req`` a setup time of 3.40 ns and ``cfg_ack`` a clock-to-output time of 2.98 ns. Release 2.0 must give at most 1.0 ns of setup at every ``cfg_*`` input and at most 2.0 ns of clock-to-output at every ``cfg_*`` output in the slow model of its views, and still meet the 8 ns budgets in the flat block.

The floorplan fences the ``cfg_clk`` front end of ``bcd_cfg_port`` at the east core edge, centred on the ``cfg_*`` pins, in an exclusive region of 120.0 x 151.2 um (x 2261.3 to 2381.3 um, y 487.6 to 638.8 um). Its members are found by tracing the linked netlist: every register on ``cfg_clk`` (86, namely ``req_toggle``, ``held_write``, ``held_addr``, ``held_wdata``, ``waiting``, ``cfg_ack``, ``cfg_rdata``, both stages of ``u_ack_sync`` and of the two reset synchronizers on ``cfg_clk``, ``u_link_reset`` and ``u_cfg_reset``), and the gates of their data and reset cones back to register outputs and ports, without any gate that also drives a load outside the front end. That gives 285 cells of 5,949 um2 before the scan swap, 7,853 um2 after it, 43 % of the fence. The scan swap keeps each rebuilt flop in the fence, and the placement stage adds the 79 buffers of the ``cfg_*`` data pins to it once they are inserted. Clock-tree and repair buffers are not members and stay just outside.

The core end (``u_req_sync``, ``req_seen``, ``ack_toggle``, ``creq_*`` and ``rdata_hold``) is not fenced and stays beside the scheduler, which it serves. The crossing wires therefore become the long ones, about 1,400 um: ``req_toggle`` to the first stage of ``u_req_sync``, ``held_*`` to the ``D`` pins of ``creq_*``, ``ack_toggle`` to the first stage of ``u_ack_sync`` and ``rdata_hold`` to the next-state logic of ``cfg_rdata``.

*How far the crossings may run.* ``held_*`` and ``req_toggle`` change at the same ``cfg_clk`` edge. The core end loads ``creq_*`` at the ``clk`` edge after the second stage of ``u_req_sync`` shows the new toggle, which is at least two ``clk`` periods after the first edge that can capture it, so the held data may arrive up to ``2 x 8.138 - 0.3 - 0.6 = 15.4 ns`` after the toggle (setup and skew taken off). In the other direction ``rdata_hold`` and ``ack_toggle`` change at the same ``clk`` edge and ``cfg_rdata`` is loaded two ``cfg_clk`` periods (40 ns) after the first capture. The constraint of release 1.0, a maximum delay of one ``clk`` period without clock latency in each direction with no hold check (section *Exceptions*), is therefore stricter than either direction needs, by about 7.2 ns in the request direction. At the slow corner a buffered Metal3 to Metal5 wire takes about 0.7 ns per mm, so after clock-to-output (0.4 ns), setup (0.3 ns), uncertainty (0.25 ns) and the 5 % derate the bound allows about ``(8.138 - 0.95) / 1.05 / 0.7 = 9.8 mm``, more than the die's half perimeter (3.58 mm). Any placement in the die meets it, and at the fast corner and in shift mode (40 ns) the margin is larger. On the layout of release 2.0 the crossings take at most 0.74 ns at the slow corner and have at least 7.06 ns of slack (run R24). The two stages of each synchronizer must lie within 100 um of each other, which costs at most 0.07 ns of the settling time of a period, and ``make check`` measures them.

*Port figures.* With the cells at the pins, a ``cfg_*`` input passes its pin buffer, at most about 240 um of wire and the enable tree of the 45 held registers before the flop, against a ``cfg_clk`` insertion delay of about 0.5 ns, and an output passes the flop and its pin buffer after that insertion delay. The 8 ns budgets leave such paths over 11 ns of slack, so repair would not size them. The placement, clock-tree and routing stages therefore time the ``cfg_*`` data inputs with an input delay of ``20 - 0.25 - 1.0 = 18.75 ns`` and the outputs with an output delay of ``20 - 0.25 - 2.0 = 17.75 ns``, both from the clock source, which hold the model's figures to their targets (``tighten_register_port`` in ``flow/settings.tcl``). The SDC, the sign-off and the views keep the 8 ns budgets of section *Port budgets*. ``make port-model`` reads the slow Liberty model of the views, whose clock latency is propagated and which carries no uncertainty. It judges setup at the sharpest clock edge over data transitions up to 0.174 ns and clock-to-output at the sharpest clock edge and the 20 fF load of the specification, at every ``cfg_*`` port but ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Figure, slow model of the views
     - Release 1.1 (R17)
     - Release 2.0 (R25)
     - Target
   * - worst setup (``cfg_req``)
     - 3.48 ns (3.40 at the table's first entry)
     - 0.82 ns (0.72)
     - at most 1.0 ns
   * - worst setup of the other inputs
     - 1.65 ns (``cfg_addr[5]``)
     - 0.49 ns (``cfg_addr[6]``)
     - at most 1.0 ns
   * - worst clock-to-output
     - 3.07 ns (``cfg_ack``, 2.98 at the first entry)
     - 1.01 ns (``cfg_rdata[7]``, 0.93)
     - at most 2.0 ns

The insertion delay of ``cfg_clk`` falls with the move, so the minimum arcs of the ``cfg_*`` ports change as well, and the top level must be timed again with the views of release 2.0 (*Integration notes*).

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells so that a functional fix after tapeout can be made in the metal layers alone. They are put into groups in the placement stage, after global placement and scan stitching and before the clock tree. Each group holds the cells below, its antenna diodes and its tie cells. The mix follows the 75 cells of the release 1.1 ECO, which were mostly ``a21oi``, ``o21ai``, ``a22oi``, two-input gates, inverters, exclusive-ORs, buffers and two scan flops.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 2
     - ``CLK`` on the clock, ``RESET_B`` tied high, ``D``, ``SCD`` and ``SCE`` tied low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - tied low
   * - ``sg13g2_a22oi_1``, ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``
     - 1 each
     - tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - tied low
   * - ``sg13g2_antennanp`` (antenna diode for the new wires of a fix)
     - 2
     - open
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1
     - drive at most eight inputs each, the Liberty fanout limit

Outputs are left open. The flops of every group take ``clk``, and those of the group in the register port's fence take ``cfg_clk``, so that a fix there gets no crossing of its own. They are connected before the tree is built, so the tree reaches them, and a metal-only change never touches the tree. They lie on no scan chain. A group is 27 cells and about 336 um2.

The groups lie on two grids. The base grid has a pitch of 300 um over the core, starting 150 um inside its corner, and a point is used where rows surround it within 15 um and no placement blockage or fence covers it, which leaves 17 points. A second grid of 150 um pitch covers the scheduler, the register port's core end and the result unit, whose boxes are the middle 90 % of their registers after global placement, found by name, and adds a point wherever no other point lies within 75 um. One more group lies in the fence. Each group's cells are put at its point and legalized by the detailed placer.

.. list-table::
   :header-rows: 1

   * - Item (run R22)
     - Value
   * - groups: base grid, scheduler, register port core end, result unit, fence
     - 35: 17, 10, 1, 6, 1
   * - cells with their ties
     - 945, of them 70 flops
   * - area
     - 11,748 um2, 1.1 % of the 1,050,897 um2 of placed standard cells
   * - starting utilization (synthesized netlist, no spares)
     - 51.93 %
   * - placed utilization, cells and macros over the core
     - 58.8 %

In release 3.0 the same rule gives 32 groups with 864 cells (10,741 um2) and 64 flops, because the scheduler's and the register port's core-end registers span other boxes and the finer grid finds 8 points over them (run R40). The gates and tie cells are kept from placement on, and the flops from the clock tree on, so that no repair removes or resizes them. The fill stage fills around them, and the bank clock ECO leaves them alone. ``make spare-cells`` checks on the finished layout that every spare cell of the placed layout is still there, each group whole, every input but the clock on a tie cell of its own group and every output open. The placement check recognizes a spare flop by its tie-offs and open ``Q``, and fails on any other scan flop that is on no chain. Timing analysis propagates the tie cells' constants, so a spare flop is no unconstrained endpoint, and the sign-off's equivalence, structure and constraint checks pass with the spares in place (run R22).

A metal-only fix takes the nearest group, disconnects the inputs it needs from their tie cells and wires them and the cell's output to the changed nets on Metal1 to Metal5, and clears the keep attribute of the cells it takes. A spare flop already has its clock. Its ``RESET_B`` can be moved to a reset net and its ``SCE`` to ``scan_en`` to join a chain. A long new wire can take one of the group's antenna diodes. No metal-only fix has been tried on the 2.0 layout.

Pins and routing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 12 18 32

   * - Pins
     - Edge
     - Layer
     - Span (um from the die's south-west corner)
   * - ``clk``, ``rst_n``, ``llr_*``
     - west
     - Metal3
     - y 815.58 to 975.58, facing the ingest band
   * - ``res_*``
     - east
     - Metal3
     - y 597.24 to 958.20, upper half of the east band
   * - ``cfg_clk``, ``cfg_rst_n`` and the other ``cfg_*``
     - east
     - Metal3
     - y 236.28 to 597.24, lower half of the east band
   * - ``scan_*``
     - south
     - Metal2
     - x 812.16 to 1576.80, between the macro columns, ``scan_in[i]`` beside ``scan_out[i]`` in chain order

Release 2.0 places every signal pin from ``flow/pins.tcl``, which ``scripts/pin_table.py`` writes from the routed layout of release 1.0, because the pin placer put the east pins elsewhere once the netlist had changed. The spans above are those of release 1.0, and ``make check`` compares every pin with the table. Pins keep a distance of at least two tracks. Signals route on Metal1 to Metal5 and the clock tree on Metal3 to Metal5. TopMetal1 carries the power grid and TopMetal2 is left to the chip.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Shapes
     - Purpose
   * - Metal1
     - 0.44 um rails along every row
     - standard-cell supply
   * - Metal5
     - 2.0 um horizontal straps at a 15.0 um pitch over each SRAM (1 um halo)
     - cross the SRAMs' vertical Metal4 supply pins and carry them up to TopMetal1
   * - TopMetal1
     - 2.2 um vertical straps at a 50.4 um pitch for each net, VDD and VSS 25.2 um apart
     - the block's supply pins, connected down to the Metal1 rails and the Metal5 straps
   * - TopMetal2
     - none
     - left to the chip

The nets are ``VDD`` and ``VSS``, and the SRAM pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join them. The static IR drop must stay within 3 % on each rail. Decap cells are not placed, because they break the Metal1 spacing rule. The strap widths and pitches are chosen and have not yet been checked against the IR-drop limit.

Clocking and timing
-------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.138 ns
     - core, 4 x 30.72 MHz, functional mode
   * - ``cfg_clk``
     - 20 ns
     - register-port front end, asynchronous to ``clk``, functional mode
   * - both
     - 40 ns
     - scan shift mode (``scan_mode`` and ``scan_en`` high)

Both modes use 0.25 ns setup and 0.05 ns hold uncertainty on all clocks and a 5 % derate (0.95 early, 1.05 late) on cells and nets. Functional mode holds ``scan_mode`` and ``scan_en`` low. The constraints are ``constraints/lahti_bcd_func.sdc`` and ``constraints/lahti_bcd_shift.sdc``.

Clock gates are ``sg13g2_slgcp_1`` behind ``bcd_clock_gate`` (87 in the synthesized netlist), with the test enable on ``scan_en``. The engines gate their large register groups with enables that include ``!freeze``. Each reset is released through ``bcd_reset_sync``, which ``scan_mode`` bypasses. The request toggle and the acknowledge toggle of the register port cross through two-stage ``bcd_sync`` synchronizers. The core reset also reaches the register port's front end through two ``bcd_reset_sync`` instances on ``cfg_clk``: ``u_cfg_reset`` takes the AND of both reset pins and ``u_link_reset`` the core pin alone. Address and data cross as held data qualified by the synchronized toggle.

Clock tree
~~~~~~~~~~

The insertion delay on ``clk`` is capped at 2.7 ns and its skew at 0.6 ns, registers and macro clock pins alike, because the demodulator and the mailbox balance their clocks to the same latency. The tree is built from ``sg13g2_buf_16`` at the root and ``sg13g2_buf_2`` to ``sg13g2_buf_8`` below it, with clusters of at most eight sinks within 60 um and a skew target of 0.4 ns. The tree builder balances the seven SRAM clock pins apart from the registers and leaves them early, so the clock-tree stage then delays each macro clock pin with ``sg13g2_buf_1`` cells until the latest of the flops that capture its data is within 0.08 ns. Without that step the survivor memory's pin arrived 0.26 ns before the earliest register after routing and the skew reached 0.706 ns (run R04). The estimates of that stage can miss a routed clock wire that runs round a macro, and in the layout of run R09 the wire to bank 1's pin did so and arrived 0.201 ns after its capture flops. A scripted stage after routing (``flow/eco.tcl``, ``make eco``) therefore measures each bank again on extracted wires. Where a bank's pin comes after all of its capture flops by 0.08 ns or more, it puts one ``sg13g2_buf_1`` in front of the clock pin of each clock gate of those flops, legalizes only the new cells, reroutes the changed nets, extracts again and repeats, at most four times. It then repairs hold at both corners on the routed wires (run R13). ``scripts/clock_report.tcl`` checks both caps and the bank skew below on the extracted routed layout (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, max and mean (ns)
     - Skew (ns)
     - Bank 0 and bank 1 gap (ns)
   * - slow 1.08 V, 125 C
     - 2.342, 2.080
     - 0.359
     - 0.107, 0.081
   * - typical 1.2 V, 25 C
     - 1.524, 1.332
     - 0.262
     - 0.079, 0.082
   * - fast 1.32 V, -40 C
     - 1.047, 0.898
     - 0.212
     - 0.051, 0.085

The figures are from the release layout of commit ``bbe8369`` (run R13 in ``runs/``), with the 1.05 late derate on the clock network. The skew grew from 0.230 ns in R07 because the ECO delays the capture flops of both bank ports.

Port budgets
~~~~~~~~~~~~

External delays count from the mean clock arrival at the block's registers. The minimum is 0 ns everywhere. Inputs are driven by ``sg13g2_buf_2`` and outputs load 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 45 15 20 20

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``llr_valid``, ``llr_data``, ``llr_slot``, ``llr_start``, ``llr_end``
     - ``clk``
     - 3.3
     -
   * - ``res_ready``
     - ``clk``
     - 4.1
     -
   * - ``res_valid``, ``res_first``, ``res_last``, ``res_data``
     - ``clk``
     -
     - 4.1
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 8.0
     -
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     -
     - 8.0
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``
     - ``clk``
     - 3.3
     -
   * - ``scan_in[7]``
     - ``cfg_clk``
     - 3.3
     -
   * - ``scan_out[6:0]``
     - ``clk``
     -
     - 4.1
   * - ``scan_out[7]``
     - ``cfg_clk``
     -
     - 4.1

Margins
~~~~~~~

The one-cycle budgets below are taken at the slow corner (1.08 V, 125 C) with the late derate on the data path, the setup uncertainty and a capture-flop setup of 0.3 ns.

*512x64 read.* The banks' clock-to-data time is 6.4 to 6.7 ns, so ``8.138 - 1.05 x 6.7 - 0.25 - 0.3 = 0.55 ns`` remain for wire and skew. Each bank output therefore goes straight into a capture register, and each bank's clock pin and its 128 capture flops are held within 0.2 ns of each other. The clock-tree stage delays each bank clock pin with ``sg13g2_buf_1`` cells until its latest capture flop is within 0.08 ns, and the routed layout of run R07 gives worst gaps of 0.044 ns (bank 0) and 0.085 ns (bank 1) at the slow corner.

*64x64 and 256x64 read.* The clock-to-data time is 5.15 to 5.46 ns, which leaves ``8.138 - 1.05 x 5.46 - 0.25 - 0.3 = 1.9 ns``. These outputs also go straight into capture registers.

*Freeze.* The freeze flop's cone starts at the ``llr_*`` pins, so ``8.138 - 3.3 - 0.25 - 0.3 = 4.29 ns`` remain before the derate and the flop's place in the skew window. The derate takes about 0.2 ns, and the flop may be clocked up to half the 0.6 ns skew before the mean arrival that the input delay counts from, which leaves about 3.8 ns from the pins to the freeze flop. Its output then has a full cycle to the enables of both engines. No placement constraint holds the flop beside the pins. The placer puts it where the ingest band opens into the middle column, 937 um from the nearest ``llr_*`` pin (section *Unit placement*), and its paths meet the clock at sign-off.

*SRAM hold.* The SRAM inputs need 0.34 to 1.05 ns of hold, while a flop's clock-to-output is 0.13 to 0.35 ns, so most driven SRAM inputs need delay cells at both corners. About 1,300 were estimated. In the first run through routing, hold repair inserted 562 buffers at the clock-tree stage and 102 before detailed routing, over all endpoints.

Exceptions
~~~~~~~~~~

The register-port crossing is bounded by a maximum delay of one ``clk`` period (8.138 ns) in each direction, without clock latency and with no hold check. The request and acknowledge toggles pass through two-flop synchronizers, and the address, data and read data that they qualify are held until the handshake moves on, so these only need to settle within one core period, before the synchronized toggle is used. The paths from ``rst_n`` and ``cfg_rst_n`` carry the same bound and no hold check, because both resets assert asynchronously and are released only through two-flop synchronizers. The test controls are held by case analysis, low in functional mode and high in shift mode. The shift mode keeps the other exceptions, since no chain mixes the two clocks and the tester holds both resets still while it shifts.

Each mode has the eight exceptions below and no multicycle path, clock group or disabled arc. The endpoints are counted on the routed layout by ``make exception-endpoints``. A path exception covers the endpoints of the paths it matches, and case analysis the endpoints that the held port would reach if it were free.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 30 32

   * - Exception
     - func
     - shift
     - Endpoints covered
     - Shown by
   * - ``set_case_analysis`` on ``scan_mode`` (0 in func, 1 in shift)
     - 8,389
     - 8,389
     - reset pins of the 8,387 flops behind the three reset bypass multiplexers, and the ``D`` pins of ``req_toggle`` and ``waiting`` through the take logic
     - the chip holds ``scan_mode`` low in operation (*Integration notes*, section *Scan*). The testbench holds it low in every run but ``test_mode``, the sign-off's equivalence proof of the routed netlist holds it low, and ``make scan-shift`` shifts all eight chains with it high
   * - ``set_case_analysis`` on ``scan_en`` (0 in func, 1 in shift)
     - 8,475
     - 8,475
     - scan enables of the 8,388 scan flops on the chains and test enables of the 87 clock gates (the spare flops' scan enables are tied low and are not covered)
     - the chip holds ``scan_en`` low in operation. The testbench holds it low in every run, the sign-off's equivalence proof of the routed netlist holds it low, and ``make scan-shift`` shifts with it high
   * - ``set_max_delay 8.138 -ignore_clock_latency`` from ``rst_n`` and ``cfg_rst_n``
     - 9
     - 8,395
     - func: reset pins of the six synchronizer flops and the bypass inputs of the three reset multiplexers. shift: reset pins of all 8,393 flops and the ``D`` pins of ``req_toggle`` and ``waiting``
     - in func, the sign-off's crossing check of the reset scheme, the testbench runs ``core_reset`` and ``cfg_reset``, and ``make reset-reach``, which shows that ``cfg_rst_n`` reaches no register on ``clk``. In shift, the tester holds both resets still while it shifts
   * - ``set_false_path -hold`` from ``rst_n`` and ``cfg_rst_n``
     - 9
     - 8,395
     - as the maximum delay above
     - as the maximum delay above
   * - ``set_max_delay 8.138 -ignore_clock_latency`` from ``cfg_clk`` to ``clk``
     - 46
     - 46
     - ``D`` pins of ``creq_write``, ``creq_addr`` and ``creq_wdata``, and of the first stage of ``u_req_sync``
     - the sign-off's crossing check, which judges the request toggle as a synchronizer and ``held_write``, ``held_addr`` and ``held_wdata`` as data qualified by it. The assertion in ``bcd_cfg_port`` that the held request does not change while the core end has not taken its toggle, and the testbench's register accesses with their read-back values, including the ``cfg_reset`` sweep
   * - ``set_max_delay 8.138 -ignore_clock_latency`` from ``clk`` to ``cfg_clk``
     - 33
     - 33
     - ``D`` pins of ``cfg_rdata`` and of the first stage of ``u_ack_sync``
     - the sign-off's crossing check, which judges the acknowledge toggle as a synchronizer and ``rdata_hold`` as data qualified by it, and the testbench's check of every ``cfg_rdata`` value it reads
   * - ``set_false_path -hold`` from ``cfg_clk`` to ``clk``
     - 46
     - 46
     - as the maximum delay from ``cfg_clk`` to ``clk``
     - as that maximum delay
   * - ``set_false_path -hold`` from ``clk`` to ``cfg_clk``
     - 33
     - 33
     - as the maximum delay from ``clk`` to ``cfg_clk``
     - as that maximum delay

The sign-off sums the endpoints covered by every path exception over both modes into its figure ``excepted_endpoints``, and the endpoints timed in each mode into ``timed_endpoints``. On the routed layout of release 2.0 these are 17,124 and 52,669 (26,336 in func and 26,333 in shift), counted in run R22. The two reset exceptions of the shift mode account for 16,790 of the 17,124, because ``scan_mode`` bypasses the synchronizers there and both reset pins reach the reset pin of every flop. Case analysis is not part of the figure.

Power
-----

Release 2.1 draws 30.78 mW on the workload and 12.56 mW idle at the typical corner (run R37). Release 3.0, and release 3.1 after it, must draw at most 26.0 mW on the workload, the sign-off's figure, and at most half of release 2.1's idle figure, 6.28 mW, by the project's own measurement (``make idle-power``: both clocks running after a finished job, with no beat, job or register access). It keeps release 2.1's function at every port, cycle for cycle, and its footprint.

In release 2.1 the clock runs where nothing loads. 2,358 flops sit on the free-running clock and draw 10.9 mW on the workload and 6.1 mW idle, because a flop's clock pin draws about 2.6 uW at 122.88 MHz whatever its data. Their enables are multiplexers in front of ``D``. The 87 clock gates sit at the leaves of the engines and the bank ports, so the trunk (2.64 mW) and each branch above them run every cycle. Bank 0 draws 4.0 mW on the workload, of which about 1.8 mW is its byte-mask and data inputs, which the bank port moves twice a beat whether or not the macro is enabled. The SRAMs draw no clock energy while ``A_MEN`` is low, so their enables are left as they are.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

Each group below is clocked through one ``bcd_clock_gate`` whose enable, high before edge ``e``, is the OR of the load conditions of every register in the group at ``e``, and of the synchronized core reset. The reset term keeps the clock running while the registers are held in reset, as it ran on the free clock (see *Engine gates*). The registers keep their own load conditions in front of ``D``, so the gate only drops edges at which no register of the group would change, and the function does not depend on the gate opening any earlier. Each gate is a leaf gate, placed by the placer near its registers like the gates of release 2.1, and its enable comes from flops of the same unit or, for ``u_beat_gate``, from ``llr_valid``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 42

   * - Gate
     - Registers
     - Flops
     - Enable before edge ``e``
   * - ``u_sched.u_queue_gate``
     - the eight queue entries
     - 424
     - ``push | pop``
   * - ``u_sched.u_slot_gate``
     - ``SLOT_CFG`` words
     - 256
     - ``write_slot``
   * - ``u_sched.u_desc_gate``
     - ``DESC_LO``, its range flag, ``DESC_HI``
     - 54
     - ``write_desc_lo | write_desc_hi``
   * - ``u_sched.u_discards_gate``
     - ``DISCARDS``
     - 16
     - ``write_discards | discard``
   * - ``u_sched.u_counter_gate``
     - ``cycles``, ``stolen``
     - 32
     - ``start_now | running``
   * - ``u_sched.u_head_gate``
     - the head slot's ``lap_start``, ``lap_length``, ``fill_end``
     - 30
     - ``~own_next``
   * - ``u_sched.u_abort_gate``
     - ``abort_tag``
     - 8
     - ``abort_write``
   * - ``u_result.u_packet_gate``
     - packet register and its length in words
     - 194
     - ``packet_load``
   * - ``u_result.u_buffer_gate``
     - the four output words
     - 264
     - ``move``
   * - ``u_ingest.u_beat_gate``
     - input register and ``accepting``
     - 76
     - ``llr_valid``
   * - ``u_ingest.u_position_gate``
     - slot positions and first-lap flags
     - 56
     - ``beat_read[0] | beat_read[1]``
   * - ``u_cfg_port.u_request_gate``
     - core copy of the request and ``rdata_hold``
     - 78
     - ``accept | creq_done``

The signals are those of the RTL. ``push`` is a ``DESC_HI`` write that enters the queue and ``pop`` the head leaving it, at its completion edge or by an abort. ``packet_load`` equals ``pop``, and ``move`` is a word passed from the packet register to the output buffer. ``own_next`` is high before an edge after which a job owns the decoder (``start_now``, which is ``job_start``, or a running job that does not complete at that edge), and ``running`` is ``own_next`` registered. The packet register's length in words loads only with the packet, and the word index and the empty flag, which move with every word, stay on the free clock. The output buffer's entries are written at ``move`` and never shift, because its read and write pointers, on the free clock, do the addressing.

The head slot's fields load at every edge after which no job owns the decoder, so their gate opens at each such edge and saves power only while a job runs. A narrower enable would have to follow every write of ``SLOT_CFG`` and ``DESC_LO`` and every change of the head one edge ahead, for about 0.1 mW idle. The few flops left on the free clock in these units are state, pointers, flags and counters of one to four bits (about 60 in all), whose gates would cost about what they save.

Engine gates
~~~~~~~~~~~~

Each engine's whole clock branch, its leaf gates, ungated flops and its SRAMs' clock pins included, hangs from one ``bcd_clock_gate`` in the top level, ``u_polar_gate`` and ``u_viterbi_gate``. The scheduler's ``running`` flop becomes an output of the scheduler. It is set at the start edge, stays high through the job, and is cleared at the completion edge, so it is high before every edge after the start edge up to the completion edge. The enables before edge ``e`` are

* ``u_polar_gate``: ``((job_start | running) & ~job_type[1]) | ~rst_core_n``,
* ``u_viterbi_gate``: ``((job_start | running) & job_type[1]) | ~rst_core_n``,

where ``job_type`` is the head entry's, which stays fixed while the job runs. An engine's gate is therefore open at its start edge, at every edge of its job, frozen edges and the completion edge included, and closed from the edge after the completion edge to the next start edge of the same engine.

Gating is safe because an idle engine is a fixed point. At its own completion edge ``job_clear`` returns every engine register to its idle value, and from then on no input but the engine's own ``job_start`` moves any of them: the engine's requests, done flag and result are zero, its pipeline is drained before ``eng_done`` rises, its loads from ``eng_rdata`` happen only on its own requests, and a later ``job_clear`` of the other engine sets it to the values it already holds. An abort removes a head that has not started, so it needs no engine clock. A core reset clears ``running`` and the engines' registers asynchronously, and their bank requests at the next edge (see *Reset of one domain*). The gates stay open while the reset is asserted and close at the edge at which it is released. A gate that stayed closed through the reset would change nothing in the hardware, whose flops clear on the level of their reset pin, but a simulator that applies an asynchronous reset only at a clock or reset edge then leaves the engine at its start values where the reset pin is low from time zero. In the sign-off's simulator that started the polar engine's path pointers and path metrics at zero, and the first NR list decode after reset of run ``random`` with seed 2 gave the wrong metric (run R39).

The enable is launched by the scheduler's flops at a leaf of the tree and captured by the gate at the end of the trunk. At the slow corner with release 2.1's tree the difference is about 1.3 ns (2.3 ns against 1.0 ns), which leaves ``8.138 - 1.3 - 0.25 - 0.2 = 6.4 ns`` for the flops' clock-to-output, the five gate levels of ``start_now`` and the wire from the scheduler to the gate. The enable must keep at least 1.0 ns of setup slack at the slow corner after the tree is built. On the release layout it keeps 1.278 ns (polar) and 1.420 ns (Viterbi) on the sign-off's parasitics (run R43).

In scan shift ``scan_en`` opens every gate, old and new. In capture with ``scan_mode`` high and ``scan_en`` low each gate follows its enable, as the leaf gates of release 2.1 do. After a configuration reset nothing changes in the core domain.

Bank port inputs
~~~~~~~~~~~~~~~~

The bank port grants an edge as in release 2.1: to a beat's read or write, else to a planned register-port access, else to the engine when the job is in this bank and the edge is not frozen. The granted requester drives the address, and a write drives the data and the byte mask. Where the grant is a read, or nothing is granted, the byte mask is all ones and the data is the combiner's sum, the values of a beat's write, and where nothing is granted the address is the beat's. ``A_MEN``, ``A_WEN`` and ``A_REN`` keep their release 2.1 logic, so no access is added, removed or moved. The byte mask then moves only around register-port and engine writes, and the data with the combiner's sum.

What stays as it was
~~~~~~~~~~~~~~~~~~~~

* The spare flops stay on the clock, so that a metal-only fix finds a flop whose clock the tree already balances, as release 2.1's did (0.26 mW with their branch).
* The register port's ``cfg_clk`` side stays ungated (0.19 mW). A gate on its held request would take its enable from ``cfg_req`` and add setup at that pin, against the 1.0 ns target of section *Register port at its pins*.
* The beat read of a first lap without ``keep`` is not dropped. Such beats were about 7 % of the workload's, and the read's slot must stay for the freeze, the stall counts and the capture register.
* The freeze, its registered stall and the one-cycle loops of the engines stay as they are.

Clock tree
~~~~~~~~~~

The tree is built through the new gates, so a gated branch stops as a whole. The targets stay: 2.7 ns insertion delay and 0.6 ns skew at every sink, the macros included, and 0.2 ns between each bank's clock pin and its capture flops. The engine gates add one level to each engine's sinks. An engine gate's own output drives the first wires of its branch slowly (0.30 ns at the slow corner), so each engine gate drives its branch through a ``sg13g2_buf_16`` put in before the tree is built. On the release layout (run R43, ``make clock-report`` on the sign-off's parasitics) the tree meets 2.691 ns of insertion delay at most, 2.529 ns on average, and 0.325 ns of skew at the slow corner, with the banks' clock pins within 0.064 and 0.135 ns of their capture flops, against 2.471, 2.277 and 0.345 ns in release 2.1. The maximum keeps only 9 ps under its cap, at bank 1's engine capture registers, which the bank clock ECO delays behind the bank's pin. The mean arrival, which the port budgets count from, is 0.25 ns later, and the chip balances to it with release 3.0's views. The flow's own estimate after routing, on the first layout of the plan (R38), was 2.453 ns at most, so the sign-off's extraction at the maximum RC reads about 0.2 ns longer.

Power budget
~~~~~~~~~~~~

Each unit's budget is its release 2.1 figure less what the plan stops, and gating can take from a unit at most what it saves idle. The release layout (run R43) gave the figures below, each unit with its clock branch and gates, from the sign-off's power check and ``make idle-power``. The first layout of the plan (R38) gave 18.98 and 1.97 mW, and the first signed-off one (R40) 18.79 and 1.91 mW.

.. list-table:: Power by unit (mW, typical corner)
   :header-rows: 1

   * - Unit
     - Workload, 2.1
     - Workload, 3.0
     - Idle, 2.1
     - Idle, 3.0
   * - polar engine and path memories
     - 10.80
     - 11.23
     - 2.68
     - 0.01
   * - Viterbi engine and survivor memory
     - 1.29
     - 0.32
     - 0.64
     - 0.01
   * - scheduler
     - 5.14
     - 0.48
     - 3.23
     - 0.26
   * - result unit
     - 2.78
     - 0.09
     - 1.96
     - 0.06
   * - ingest
     - 1.30
     - 0.67
     - 0.59
     - 0.05
   * - register port
     - 0.71
     - 0.37
     - 0.44
     - 0.21
   * - LLR banks and their ports
     - 5.64
     - 4.15
     - 0.11
     - 0.08
   * - trunk of ``clk``
     - 2.64
     - 0.85
     - 2.64
     - 0.85
   * - spare cells, resets and ties
     - 0.47
     - 0.59
     - 0.27
     - 0.40
   * - total
     - 30.78
     - 18.76
     - 12.56
     - 1.93

The workload stays 7.2 mW under its 26.0 mW goal and the idle figure 4.4 mW under its 6.28 mW limit. The polar branch now carries the buffers that hung from the trunk above the polar engine's leaf gates, so it rose while the trunk fell. Bank 1's data pins follow the combiner's sum at every beat, which costs 0.19 mW, and the spare flops' branch is now a branch of its own. Either could be taken further, but neither target needs it.

Metal revision
~~~~~~~~~~~~~~

``ID[3:1]`` comes from ``bcd_metal_revision``, which holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` cell and drives the revision, 1, from their nets. Synthesis and the layout keep both cells and both nets (``dont_touch``), so the gates that read ``ID[1]`` from the high net and ``ID[2]`` and ``ID[3]`` from the low net stay, and a later metal-only change steps the revision by moving a bit's wire from one tie net to the other. The finished layout is checked for both cells and for the readers of both nets. The flop of ``STATUS[24]`` is an ordinary scan flop on a chain.

Reset of one domain
-------------------

What each reset does at the ports is given in the section *Clocks and resets* of the interface document. Three ``bcd_reset_sync`` instances implement it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 48

   * - Synchronizer
     - Clock
     - Asserted by
     - Resets
   * - ``u_core_reset`` (``rst_core_n``)
     - ``clk``
     - ``rst_n``
     - every core register but the bank drivers, including the core end of the register port (``u_req_sync``, ``req_seen``, ``ack_toggle``, ``creq_valid`` and ``rdata_hold``)
   * - ``u_core_reset`` (``rst_bank_n``)
     - ``clk``
     - ``rst_n``, at the next edge
     - the bank drivers, synchronously: the ingest's ``beat_read``, ``beat_write``, ``beat_addr``, ``beat_data``, ``beat_overwrite``, ``cfg_go`` and ``freeze``, each bank port's ``capture``, ``creq_write``, ``creq_addr`` and ``creq_wdata``, the queue's head entry and each engine's bank request
   * - ``u_link_reset`` (``rst_link_n``)
     - ``cfg_clk``
     - ``rst_n``
     - the front end's toggle state and held request: ``req_toggle``, ``u_ack_sync``, ``held_write``, ``held_addr`` and ``held_wdata``
   * - ``u_cfg_reset`` (``rst_cfg_n``)
     - ``cfg_clk``
     - ``rst_n`` or ``cfg_rst_n``
     - the front end's handshake: ``waiting``, ``cfg_ack`` and ``cfg_rdata``, and the take of a new request

A core reset alone clears both ends of the toggle handshake, so the front end forgets an access in flight. A request that the master still holds is taken again at the first ``cfg_clk`` edge after both ``rst_cfg_n`` and ``rst_link_n`` are released and carried out once the core end leaves reset. The two synchronizers sample the rising pin through their own first stages and may release an edge apart, and a toggle still held in reset would read as an idle link, so the front end takes a request only while ``rst_link_n`` is released as well. A configuration reset alone clears the front end's handshake and blocks new requests while it lasts, but it reaches neither toggle, the held request nor anything in ``clk``. An access whose toggle was sent is carried out with the held address and data, and its acknowledge returns to a front end that is no longer waiting. The front end takes no new request until the acknowledge toggle equals the request toggle again, so the held request cannot change under an access that the core has not taken. The held registers follow only the core reset, so they are never unknown after reset and a configuration reset cannot reach them. In scan mode all three synchronizers are bypassed and the registers follow the pins.

The LLR banks have no reset and keep their contents through a core reset, so no input of a bank may change between two edges. Every register in the combinational fan-in of a bank's enable, write enable, address, data and mask pins (the bank drivers in the table) is reset synchronously by ``rst_bank_n``. A flop without a reset, ``edge_stage``, follows the last stage of ``u_core_reset`` one edge later. ``rst_bank_n`` is the OR of the two, so it falls at the first edge after ``rst_n`` falls and rises at the same edge as ``rst_core_n``, and the bank ports AND their enables with ``edge_stage`` alone (``bank_open``). Both are bypassed by ``scan_mode``. The drivers still load at the first edge after the pin falls, from logic that the asynchronous reset may be clearing just then, and ``bank_open`` keeps the values they take at that edge from an enabled bank. A write that the reset cuts is therefore either done with its own address and data or not done. The argument needs ``edge_stage``, which samples the last stage directly, to see the stage fall earlier than the drivers' inputs see the registers behind the stage's reset tree clear. That holds by the structure, by the tree's delay and a clear-to-output delay, but no timing check holds it. At the edges between the assertion of ``rst_core_n`` and that of ``rst_bank_n`` the drivers load values that no port and no other register uses while the core is in reset. The first stage feeds the second alone, as the sign-off's crossing check requires.

A zero-delay simulation has no reset skew, so the rule is checked on the netlist. ``make bank-reset`` traces every timing path from ``rst_n`` and ``cfg_rst_n``, through logic and the clear arcs of registers, to the 280 input pins of the two banks and fails when one arrives. On the synthesized netlist of release 3.0 every one of the 280 pins was reached.

Scan and test
-------------

Every flop except the first stages of the synchronizers is a scan flop. Synthesis maps plain flops, and after the floorplan each one is rebuilt under its own name as its scan twin (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, and so on) with its scan enable on ``scan_en``. The five first stages stay plain and are on no chain: ``u_core_reset``, ``u_link_reset``, ``u_cfg_reset``, ``u_cfg_port.u_req_sync`` and ``u_cfg_port.u_ack_sync``.

The chains are stitched by location after global placement. Chains 0 to 6 take the ``clk`` flops in seven columns of equal size ordered by x, and chain 7 takes the ``cfg_clk`` flops. Each chain runs up the west half of its column and down the east half, so that both of its ends lie near the south pins, and ends on a flop that drives no port, so that the scan-out wire loads no output. No chain mixes clocks or ends on a synchronizer first stage, and ``scripts/check_floorplan.py`` checks this with the chain lengths. The spare flops (section *Spare cells*) are on no chain. The check knows them by their tied inputs and open ``Q``, and fails on any other scan flop that is on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 5
     - ``clk``
     - 1,187
   * - 6
     - ``clk``
     - 1,183
   * - 7
     - ``cfg_clk``
     - 83

These lengths are from ``make check`` on the placed layout of release 2.0 (run R22), 8,388 scan flops in all, with the two registers that release 1.1 added to the scheduler, and 70 spare flops besides. In release 3.0 the chains hold 8,389 flops, the flop of ``STATUS[24]`` among them, in six chains of 1,187 and one of 1,184 on ``clk`` and 83 on ``cfg_clk``, with 64 spare flops besides (run R40). In shift mode ``scan_en`` opens all clock gates and ``scan_mode`` bypasses the reset synchronizers. The SRAMs are not in the chains. Their BIST ports are tied inactive and ``A_DLY`` is tied high in the wrappers.

RTL freeze
----------

The RTL is frozen at commit ``6954156``, the last change to ``rtl/`` (``ACS_UNITS`` set to 32). The first whole sign-off runs found no fault in the RTL: the equivalence and RTL comparisons, structure, size and the bench passed, and the gate-simulation failure that they showed came from a testbench check of ``scan_out``, which was changed in the bench. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, written in its commit and in ``runs/``, and coverage is part of continuous integration. Since the freeze the RTL has changed once, for three findings of the second design review (S1, S3 and S5 in *Design review*), at commits ``9924310``, ``b609df1`` and ``26e4c39``, with the reasons in run R07. The outline did not change. Release 2.0 changes the RTL once more, for the change of release 1.1 (findings E1 to E8 in *Design review*), which that release made as a patch on a copy: the scheduler of release 2.0 is the text of release 1.0's with that patch applied, and no other RTL file differs from release 1.0 (run R22). Release 3.0 takes in release 2.1's patch of the ingest, the scheduler and the top in the same way, and its RTL starts as the text of that patched copy (run R36).

The outline is frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 2388.96
     - 1194.48
     - 2,853,564.94
   * - core
     - 2373.60
     - 1179.36
     - 2,799,328.90

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Release
     - Commit
     - Content
   * - 1.0
     - ``6bfb631``
     - the first layout. ``make gds`` in a checkout of that commit builds it, and ``make release-1.0`` builds it in ``build/release_1_0`` as the start of release 2.0's footprint check
   * - 1.1
     - ``5f8d237``
     - release 1.0 with rejected descriptors (*Interface*, section *Rejected descriptors*), made as a functional ECO on release 1.0's routed database: 75 cells added and 14 removed, none moved, 189 nets rerouted. ``make eco-gds`` in a checkout of that commit builds it
   * - 2.0
     - ``8c30a1d``
     - a new layout in the footprint of release 1.1 with release 1.1's function in the RTL, the register port's front end at its pins and spare cells. ``make gds`` in a checkout of that commit builds it, and ``make release-2.0`` builds it in ``build/release_2_0``
   * - 2.1
     - ``84d87b1``
     - release 2.0 with ``STATUS[24]``, ``CONTROL[3]`` and a metal revision in ``ID`` (*Interface*, section *Beats*), made as a metal-only change on release 2.0's spare cells: 15 spares used, no cell added, removed, moved or resized. ``make eco-gds`` in a checkout of that commit builds it, and ``make release-2.1`` builds it and its views in ``build/release_2_1`` as the start of release 3.0's footprint checks
   * - 3.0
     - ``997bacc``
     - a new layout in release 2.1's footprint with release 2.1's function in the RTL and the power plan of section *Power*. ``make gds`` in a checkout of that commit builds it
   * - 3.1
     - ``0aa4f76``
     - a new layout in the same footprint with release 3.0's RTL, mended for a stored -128 in the polar decoder (section *Polar engine*), the release of the register port's two front-end resets and the reset of the bank drivers (section *Reset of one domain*). ``make gds`` builds it from this document's scripts

Release 2.0 drops into the top level in place of release 1.1. It keeps the outline, the ports, the pin shapes, layers, positions and order, and behaves as release 1.1 cycle for cycle at every port. Its flow is that of release 1.0, the bank clock ECO after routing included, with the pins placed from release 1.0's table, the fence of section *Register port at its pins*, the repair targets of the register port and the spare cells. Its sign-off configuration holds the footprint with a ``[frozen]`` table whose start is release 1.0's finished DEF and which keeps the ports, pins, pin order and outline. Release 1.1's sign-off already held its own footprint to that of release 1.0. The supply pins are not part of the table. They come from the power grid script of release 1.0, which is unchanged.

Release 2.1 drops into the top level in place of release 2.0 as the chip's next metal spin would carry it. Every cell is where it was and of the same type, the clock tree is unchanged, the layers up to the contacts are unchanged, and only wires and vias differ. The outline, ports, pins and abstract equal release 2.0's. Its RTL, model and bench changes were patches that its commit applies to a copy of the project, so that release 2.0's RTL and scripts stayed as they were. From release 3.0 on they are part of the sources, which equal that copy file for file. The change is a stage on release 2.0's finished database, driven by a gate list (both in release 2.1's commit): each gate of the change is mapped by hand onto a spare type, from the group nearest its nets, and the list names the release 2.0 nets that it taps together with their drivers, which the stage checks before it connects anything. The stage tears up the wires of the touched nets alone and reroutes them, and it fails if any cell was added, removed, swapped or moved.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Gate
     - Spare
     - Group
     - Function
   * - ``wrap``
     - ``sg13g2_inv_1``
     - g17
     - the lap's end, from the complement of the ingest's ``wrap``, whose own inverter already drives eight loads
   * - ``lap_set``
     - ``sg13g2_nor3_1``
     - g17
     - a beat read at position 504 whose lap does not end there
   * - ``lap_keep``
     - ``sg13g2_nand2_1``
     - g23
     - no ``CONTROL`` write with bit 3
   * - ``lap_flag``
     - ``sg13g2_sdfrbpq_1``
     - g20
     - ``STATUS[24]``, on ``clk`` with its ``RESET_B`` moved to a branch of the synchronized core reset
   * - ``lap_next_n``, ``lap_next``
     - ``sg13g2_a21oi_1``, ``sg13g2_inv_1``
     - g20
     - the flag's next state, set winning over clear
   * - ``status24_n``, ``status24``
     - ``sg13g2_a21oi_1``, ``sg13g2_inv_1``
     - g23
     - the flag into ``rdata_hold[24]`` on a ``STATUS`` read
   * - ``id_select``
     - ``sg13g2_inv_1``
     - g21
     - a read of ``ID``
   * - ``id1_n``, ``id1``
     - ``sg13g2_a21oi_1``, ``sg13g2_inv_1``
     - g23
     - ``ID[1]`` from g23's tie-high cell
   * - ``id2_n``, ``id2``, ``id3_n``, ``id3``
     - ``sg13g2_a21oi_1``, ``sg13g2_inv_1``
     - g24
     - ``ID[2]`` and ``ID[3]`` from g24's tie-low cells

A later metal change steps the revision by moving the ``A2`` wire of ``id1_n``, ``id2_n`` or ``id3_n`` between its group's tie-low and tie-high nets. The flag's flop stays off the scan chains. It is set, cleared and read through the register port, where the bench reaches it, and stitching it in metal would change a chain's length and the scan description that integration holds for a drop-in release. Its ``SCE`` and ``SCD`` stay on their tie-low net, so in shift mode it loads its functional input. The used spares lose their ``dont_touch`` attribute, and no tie cell is left without a load. Release 2.1's sign-off configuration has the same locked limits, holds ports, pins, pin order, outline, placement, clock tree and base layers with a ``[frozen]`` table whose start is release 2.0's finished DEF, and sets goals of no cell added, removed, moved or resized and at most 60 nets rerouted.
