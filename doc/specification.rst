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
     - arbiter between ingest, register port and decoder, one read-data register for each requester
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

All internal signals are on ``clk`` except the front end of ``bcd_cfg_port``. Every core register is reset by the synchronized core reset ``rst_core_n``.

Freeze
~~~~~~

``freeze`` is one registered signal that is high in the cycle before an edge at which the running job must not change state. It is produced in ``bcd_ingest`` from the beat pipeline, the register port's planned bank access and the scheduler's next job state, and it is distributed to every register, clock-gate enable and SRAM enable of both engines and to the scheduler's job counters. ``freeze`` is high before edge ``e`` when a job owns the decoder after edge ``e - 1`` and its bank is used at ``e`` by a beat's read (beat captured at ``e - 1``), by a beat's write (beat captured at ``e - 3``) or by a register-port access. Its driver is a flip-flop placed beside the ``llr_*`` pins, or an OR of such flip-flops.

Engine start and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler presents the head job's fields (``job_type``, ``job_slot``, ``job_k``, ``job_table``, ``job_syndrome`` and the slot's ``lap_start``, ``lap_length`` and ``fill_end``) from registers, and raises ``job_start`` for one cycle before the start edge. The engine selected by ``job_type[1]`` loads them at that edge. When it has finished, the engine holds ``eng_done`` high with ``eng_verdict``, ``eng_path``, ``eng_metric`` and ``eng_payload`` (128 bits) stable. The scheduler hands the packet to the result unit at the first unfrozen edge at which ``eng_done`` is high and the result unit's packet register is empty, and raises ``job_clear`` for that edge, at which the engine returns to idle.

Bank requests
~~~~~~~~~~~~~

An engine drives ``eng_rd``, ``eng_wr``, ``eng_addr`` (9-bit bank word), ``eng_wdata`` and ``eng_bm`` (64-bit write mask) from registers. The idle engine drives zeros and the two engines' requests are ORed. The bank port of the running job's bank carries the request at the next unfrozen edge. Read data reach the engine as ``eng_rdata``, to be sampled at the third unfrozen edge after the edge at which the request was set, exactly as in an unstalled pipeline of request register, SRAM and capture register. Because a steal replaces the macro's output, the bank port keeps the engine's capture register (loaded at the edge after each engine read, whatever the freeze) and a hold register (loaded from the capture register at a frozen edge that follows an unfrozen one). ``eng_rdata`` is the hold register when the previous edge was frozen and the capture register otherwise.

The engines' own SRAMs (path memories and survivor memory) are frozen with the rest of the engine, and their outputs hold across a frozen edge because no read is issued at it.

Register access in the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bcd_cfg_port`` presents a request in the core domain as ``creq_valid`` (level), ``creq_write``, ``creq_addr`` and ``creq_wdata``, held until ``creq_done`` returns for one cycle with ``creq_rdata``. Addresses below 0x800 are served by the scheduler in one cycle. Bank-window addresses are served by the bank port of bank ``creq_addr[10]``, which takes an edge that no beat uses, and is not the edge between a beat's read and write, and returns read data from its own capture register.

Beat pipeline
~~~~~~~~~~~~~

A beat captured at edge ``c`` reads its bank word at ``c + 1``, lands the word in the combiner's capture register at ``c + 2``, and writes the saturated sum at ``c + 3`` with the read enable low, so the macro output keeps the last word read. The pipeline carries the beat's bank. A slot's ``llr_end`` beat sets its ready and lock flags at ``c + 3``.

Clocking
--------

Clock gates are ``sg13g2_slgcp_1`` behind ``bcd_clock_gate``, with the test enable on ``scan_en``. The engines gate their large register groups with enables that include ``!freeze``. Each reset is released through ``bcd_reset_sync``, which ``scan_mode`` bypasses. The register-port crossing uses two-stage ``bcd_sync`` synchronizers for the request toggle, the acknowledge toggle and each reset that crosses. Address and data cross as held data qualified by the synchronized toggle.
