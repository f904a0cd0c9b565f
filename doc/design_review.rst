Design review
=============

The plan was reviewed once before design work, from the requirements and the plan alone, by reviewers who had no part in it. Each finding below came with a concrete failing case, and the plan was fixed before the RTL was written. The last column names the testbench run (``+test=NAME``), flow run or script that covers the finding in this repository.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one capture register per bank, a beat captured while the node-512 stage reads a word every cycle replaced the decoder's word on the macro output, so a word was lost or swapped.
     - critical
     - The decoder has its own capture register, loaded at the edge after each of its reads whatever the freeze, and a hold register for a word that lands at a frozen edge. The combiner and the register port share a second capture register, which is safe because the register port never takes a bank edge that a beat uses or the edge between a beat's read and write. The combiner writes with the read enable low, so the output holds.
     - bench runs ``steal`` (beats every fourth cycle into the bank in the node-512 stage and in the Viterbi reorder pass, bit exact) and ``workload``
   * - R2
     - The combiner could not write in the cycle after its read, so a freeze of two consecutive edges let the decoder's next access meet the write and be dropped.
     - critical
     - The read is at edge ``c + 1`` and the write at ``c + 3``. The freeze covers exactly those two edges and the decoder may use ``c + 2``.
     - bench run ``steal``, which checks ``stolen`` against two edges per beat and ``cycles - stolen`` against the model
   * - R3
     - Beats for a slot whose job was queued were discarded, so a job queued before its data never became ready and the queue hung behind it.
     - critical
     - A slot is locked from the write of its ``llr_end`` beat until its job completes, and only beats for a locked slot are discarded. An abort removes a head job whose transmission was cut off.
     - bench run ``queue`` (jobs queued before their data, an aborted head job, beats to a locked slot counted in ``DISCARDS``)
   * - R4
     - The stall was computed against the job running when the beat was captured but acted up to three edges later, so a job that started inside a read-modify-write read a stale word, and a job on the other bank was frozen for the first job's beats. A slot also became ready before its last word was written.
     - major
     - A slot becomes ready at the write edge of its ``llr_end`` beat. A job starts only where its bank has no read-modify-write in flight. The freeze pipeline carries the beat's bank and freezes only the job that owns the decoder at that edge.
     - bench run ``alternate`` (back-to-back jobs on alternating banks with beats into both, checking each job's cycles and stolen edges)
   * - R5
     - A reset of one domain alone broke the toggle handshake: a core reset during an access gave a false acknowledge, an idle core reset replayed the last access, and a configuration reset invented an access in the core.
     - major
     - Either domain's reset clears both ends of the crossing. A request pending over a core reset is kept and carried out after it, and request edges are blocked during a configuration reset.
     - bench runs ``core_reset`` and ``cfg_reset`` (each reset alone in mid-traffic at both toggle parities, with an access in the first cycle after the reset ends)
   * - R6
     - Two mirrored 128-word tables per bank could not hold an ordinary queue of PBCH and SIB1 PDCCH jobs at several aggregation levels, and rewriting a table under a queued job corrupted it.
     - major
     - Tables take ``8 + K/2`` words at the descriptor's base word in the slot's bank, at least four fit in a bank, and jobs may share one. A table rewrite under a queued job is the master's responsibility and its outcome is stated in the interface.
     - bench run ``queue`` (PBCH and two SIB1 PDCCH configurations queued together with their tables in one bank)
   * - R7
     - The polar cycle budget left out one sort cycle per information bit and two node starts, and the final reordering pass did not fit. With a registered sort the decode reached 2,276 cycles at ``K = 128``.
     - major
     - ``K`` is at most 96 for NR, and each bit is written at its original index when decided. The leaf cycle computes the leaf LLR, the eight candidate metrics and their 28 comparisons, and the one sort cycle of each information bit ranks them and applies the copy selects, so the decode takes 1871 + ``K`` unstalled cycles (1967 at ``K = 96``).
     - bench run ``workload``, whose ``nr_decode_cycles`` figure is held to the 2,200-cycle goal at ``K = 96``
   * - R8
     - The stall budget of 4.8 ns from the ``llr_*`` pins ignored uncertainty, setup and OCV (about 3.8 ns remain), and the 512x64 read margin was 0.55 ns rather than 0.9 ns, with no bound on the skew between a bank's clock pin and its capture flops.
     - minor
     - Budgets restated. The freeze register sits beside the pins with a small cone, and each bank's clock pin and capture flops are held within 0.2 ns.
     - placed and routed timing at the slow corner (``runs/``), and the bank skew script in ``scripts/``
   * - R9
     - Every driven SRAM input misses hold at both corners by 0.3 to 0.8 ns, about 1,300 delay cells that the cell estimate left out.
     - minor
     - Added to the estimates, and counted before ``ACS_UNITS`` is chosen.
     - hold at the fast and slow corners in sign-off, and the cell counts of the first synthesis and after routing in ``runs/``
   * - R10
     - The cell-area estimate was below the area of the plan's own scan flops and copy multiplexers (about 750,000 um2 rather than 600,000). A core reset alone could also cut a result packet so that the mailbox merged it with the next.
     - minor
     - The estimate and outline are derived from the first synthesis. The header word is marked by ``res_first``, and a cut packet is specified.
     - the floorplan script's utilization figure and ``scripts/check_floorplan.py``, and bench run ``core_reset`` (a core reset between a header and its payload)

Second review
-------------

After the first full pass, the plan was reviewed again from the requirements and the plan alone. Six cases were worked through it, and each held for the plan as written. Three had already been closed by the design before the review (S2, S4 and S6), and three were fixed in the RTL and the interface (S1, S3 and S5), S1 also in the reference model. Each has a directed part in a testbench run, named in the last column, that was run on the RTL before and after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A transmission whose ``llr_start`` was discarded for a locked slot was taken from its middle once the slot unlocked, added at the stale write position and made ready by its ``llr_end``. A core reset in mid-transmission did the same.
     - major
     - Each slot has an accepting flag, set only by an accepted ``llr_start`` and cleared by any ``llr_end``, a discarded start or a core reset. Beats that find it clear are discarded and counted, take no bank edge and make no slot ready. The reference model has the same rule.
     - second part of bench run ``core_reset`` (a start lost to a running job, to a ready job and to a core reset), and the planted fault ``accept_mid_transmission``
   * - S2
     - With one engine read register loaded whatever the freeze, a read landing at a frozen edge replaced a word that the stalled decoder had not used yet.
     - critical
     - Already in the design since the first review (R1): the bank port keeps ``engine_hold`` beside ``engine_capture`` and gives the engine the held word first.
     - second part of bench run ``steal`` (beats at the four phases after the start edge on both banks, over the node-512 reads)
   * - S3
     - A configuration reset cleared the held address and data and the crossing's toggles asynchronously. Landing on the edge at which the core end loads its copy of the request, it could give the core a mixture of held and cleared bits, and the bank could be written at a wrong address while the core went on decoding. A zero-delay simulation does not show this.
     - major
     - The held request is reset only by the core reset and follows the pins only while no access is outstanding. The toggles follow only the core reset, so a configuration reset alone reaches nothing that the core samples, and a new request waits for the acknowledge of the one before.
     - second part of bench run ``cfg_reset`` (a reset swept across a bank-window write behind streaming beats), the crossing assertions of ``bcd_cfg_port`` in every run, ``make reset-reach``, and the planted fault ``held_request_reset``
   * - S4
     - A short LTE transmission (``E < 3K``) left the upper circular-buffer positions with the sums of an earlier, longer one, and the reorder pass copied them into the trellis.
     - major
     - Already in the design: the reorder pass writes 0 for positions at or above ``fill_end``. The interface now requires ``fill_end = E`` in that case.
     - second part of bench run ``lte_memory`` (a one-CCE transmission after an eight-CCE one on the same slot), and the model test of stale slot contents
   * - S5
     - An abort meant for a head job whose data were late removed the job behind it when the first one completed before the abort arrived.
     - major
     - ``CONTROL`` carries ``abort_tag``, and the abort acts only on a head job with that tag that has not started.
     - second part of bench run ``queue``, and the planted fault ``untagged_abort``
   * - S6
     - At the full beat rate every allowed start edge of a job was also the capture edge of a beat into its bank, and a freeze computed from the previous job's bank missed the new job's first access.
     - major
     - Already in the design since the first review (R4): the freeze flop takes the bank of the job that owns the decoder after the edge, and a start at a capture edge is allowed. The interface now says that such a beat is counted in ``stolen``.
     - second part of bench run ``alternate`` (four offsets of a beat stream, at least one start on a capture edge), the bank-port assertion of ``bcd_llr_port`` in every run, and the planted fault ``freeze_wrong_bank``

Review of the release 1.1 change
--------------------------------

Before its RTL was written, the change of release 1.1 (*Interface*, section *Rejected descriptors*) was reviewed from the requirements, the interface with the change written in, and the change request alone, by a reviewer who had no part in it. Every boundary of each field, the staged ``DESC_LO`` after each reset, several ``DESC_HI`` writes after one ``DESC_LO`` write, and the meeting of a rejected push with a full queue, a completion, an abort, the ``CONTROL`` clears and each reset were worked through. The arithmetic held (the largest table is 456 for ``K`` of 95 and 96, 487 for 33 and 488 for 32, and the end sum needs 10 bits). Eight findings follow, fixed in the interface before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``STATUS[7]`` set and eight jobs queued, a rejected push sets ``STATUS[6]`` and changes the staged ``DESC_HI``, while the row for a push with the bit already set said that nothing else changes.
     - medium
     - The row now says that ``STATUS[6]`` and the staged ``DESC_HI`` change as for any rejected push.
     - parts ``descriptors`` (``DESC_HI`` after every push) and ``rejected_sticky`` (a rejected push into a full queue with the bit set) of bench run ``descriptors``
   * - E2
     - No reset value was given for ``DESC_LO`` and ``DESC_HI``, so a ``DESC_HI`` write as the first access after a core reset, or one pending across it, could be rejected or queued.
     - medium
     - A core reset clears both halves and the sticky bits, a configuration reset keeps them, and a push from the cleared ``DESC_LO`` (``K = 0``) is rejected.
     - part ``rejected_reset`` of bench run ``descriptors``, bench run ``core_reset`` (a ``DESC_HI`` write pending across the reset now reads ``STATUS[7:0]`` as 0x80), and ``make xcheck`` on the patched RTL and the ECO netlist
   * - E3
     - With eight jobs queued, a push carried out at the completion edge of the head had no stated outcome, so a rejected one could set ``STATUS[7]`` alone or with ``STATUS[6]``.
     - medium
     - A row of *Where requests meet*: the push sees the queue as it stood before the edge, as in release 1.0.
     - part ``push_meets_pop`` of bench run ``descriptors``, whose sweep passes the completion edge one edge at a time with a valid and a rejected push at each offset, and the planted fault ``rejected_sees_pop`` (``eco_rejected_sees_pop`` in release 1.1)
   * - E4
     - A ``CONTROL`` write with ``abort`` and the clear bits, while the abort waits for the packet register, left open when the clears act and when the write is acknowledged.
     - medium
     - The clears act at the write edge, the write is acknowledged then, and a later push meets the abort's removal as a push meets a completion.
     - part ``rejected_sticky`` of bench run ``descriptors`` checks the clears against every other ``CONTROL`` field; part ``push_meets_pop`` clears both bits in the write that carries a waiting abort and sweeps a push across the abort's edge; the planted fault ``clear_waits_for_abort`` (``eco_clear_waits_for_abort`` in release 1.1)
   * - E5
     - A job table whose mask has other than ``K`` set bits, with the table at its upper bound, reads entries past word 511 and has no defined outcome, although the change asks for a defined outcome for firmware errors.
     - medium
     - Not changed: the change covers the descriptor's fields. The interface states that table contents are not checked and their outcome is not defined in either release.
     - none. Listed under *Known weaknesses*
   * - E6
     - A ``SLOT_CFG`` value with ``lap_start + lap_length`` past 512 lets the ingest write job-table words.
     - medium
     - Not changed, for the reason of E5. The interface states that ``SLOT_CFG`` values outside their ranges are not checked in either release.
     - none. Listed under *Known weaknesses*
   * - E7
     - ``ID`` reads the same in both releases, so firmware cannot tell from the ports whether a bad descriptor will be rejected.
     - medium
     - Not changed: a version register would widen the register map beyond the change, and the chip's firmware is built for the netlist that integration receives.
     - none
   * - E8
     - With seven jobs queued, an out-of-range push and then a valid one, release 1.0 queues the first and drops the second, while 1.1 rejects the first and queues the second, so "valid descriptors behave exactly as in release 1.0" was not true of mixed sequences.
     - low
     - Reworded: any sequence without a rejected push behaves as in release 1.0, cycle for cycle, and a rejected push changes only ``STATUS[6]``, ``STATUS[7]`` and the staged ``DESC_HI``.
     - part ``rejected_between`` of bench run ``descriptors`` (equal ``cycles`` and ``stolen`` with and without rejected pushes), bench run ``random`` (rejected pushes in turn with its jobs), and the ECO's derivation, which holds the new netlist equal to the release's at every register input with the new registers at their release 1.0 values

Review of the release 2.0 revision
----------------------------------

Before its layout scripts were written, the plan of release 2.0 (the register port's front end fenced at its pins, spare-cell groups, and release 1.1's function in the RTL) was reviewed from the requirements, the specification and the plan alone, by a reviewer who had no part in it. The crossing paths of the moved register port were worked at both corners and in scan shift, the spares against utilization, placement density, scan, equivalence, LVS, power and the early checks, and the pins against release 1.1's footprint. The reviewer found the crossing constraint, the bound on how far the crossings may run (about 9.8 mm of buffered wire against 1.3 to 1.5 mm), the reset paths from the west ``rst_n`` pin, shift mode and the starting utilization sound. Fourteen findings follow. The plan was changed for each before the scripts were committed, except where the last column says otherwise. The plan gave release 1.1's ``cfg_clk`` insertion delay as about 1.5 ns, and F1 rests on that figure. Release 1.1's slow model gives 0.67 to 0.68 ns, and release 2.0's 0.37 to 0.38 ns, so the move lost only about 0.3 ns of clock credit. F1's conclusion, that nothing pushed repair towards the target, was borne out by a trial build without the layout-only delays, which gave ``cfg_req`` 2.70 ns of setup.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Projected from release 1.1's 3.40 ns, moving the cells saves about 1.1 ns of wire and loses about 1.1 ns of clock insertion, so ``cfg_req`` would stay near 3.4 ns. With 11 ns of slack against its 8 ns budget, nothing makes repair size the enable tree of the 45 held registers.
     - critical
     - Placement, clock-tree and routing repair time the ``cfg_*`` ports against the model's targets with a layout-only input and output delay (``tighten_register_port`` in ``flow/settings.tcl``). The SDC, sign-off and the views keep the 8 ns budgets.
     - ``make port-model`` on the slow model of the views (R22: ``cfg_req`` 0.80 ns, trial without the tighter delay 2.70 ns)
   * - F2
     - The sign-off checks the 8 ns budgets, not the model's setup and clock-to-output, and the plan did not say at which slew and load the model is read, nor what counts for ``cfg_rst_n``.
     - major
     - ``scripts/port_model.py`` reads the slow Liberty model of the views, whose clock latency is propagated, with no uncertainty: setup at the sharpest clock and the worst data transition up to 0.174 ns, clock-to-output at the sharpest clock and the 20 fF load of the specification. Every ``cfg_*`` port but ``cfg_clk`` is judged, ``cfg_rst_n`` by its arc against ``cfg_clk``.
     - ``make port-model`` in ``make signoff``, failing on release 1.1's views (64 of 80 ports)
   * - F3
     - The fence keeps out cells made after it, so the ``cfg_*`` pin buffers are pushed up to 144 um from their pins (seen in a trial build).
     - major
     - The placement stage adds the pin buffers of the ``cfg_*`` ports to the fence's group after inserting them. The clock-tree and repair buffers stay outside, next to it.
     - ``make check`` (every ``cfg_clk`` register inside the fence), and the port figures of ``make port-model``
   * - F4
     - The scan swap rebuilds each flop under its own name, so 83 of the 86 fenced flops would leave the fence (seen in a trial build, where 80 lay outside), and a cell shared with the core, such as a reset buffer, would be fenced.
     - major
     - The scan swap puts each rebuilt flop into its predecessor's group. The cone search stops at registers, ports and ``cfg_clk``, and drops every gate that also drives a load outside the front end.
     - ``make check``: 86 registers inside the fence and none outside
   * - F5
     - If the spares came after the stages that CI runs, CI would never see them, and spare names in the SDC would match nothing before they exist.
     - major
     - The spares are inserted in the placement stage, which CI runs, and no constraint names them. The worst slack is reported before and after insertion.
     - ``make check`` in CI (spare flops found by their tie-offs), and the sign-off's structure and equivalence checks (R22)
   * - F6
     - A spare flop in the ``cfg_clk`` fence clocked by ``clk`` would give a metal-only fix there a crossing without a synchronizer.
     - major
     - The fence's group takes ``cfg_clk``, every other group ``clk``.
     - ``make spare-cells``, and ``cfg_clk`` with 88 sinks in the clock-tree report
   * - F7
     - Chain 7 could end on a ``cfg_rdata`` or ``cfg_ack`` flop, whose Q would then carry the long scan-out wire and slow the output.
     - minor
     - The stitch ends each chain on a flop that drives no port.
     - ``make check`` and ``make scan-shift``, and the port figures
   * - F8
     - The specification's chain lengths and scan flop counts disagree with each other, so an unlisted flop off every chain could go unnoticed.
     - minor
     - The counts were taken again on the 2.0 layout, and every scan flop but the spare flops must be on exactly one chain.
     - ``make check`` and ``make scan-shift`` (7 x 1,187 and 1 x 83, R22)
   * - F9
     - The placer may leave the two stages of ``u_req_sync`` far apart, since nothing pulls them together, which costs settling time.
     - minor
     - ``make check`` fails when a synchronizer's stages lie more than 100 um apart (0.07 ns of 8 ns).
     - ``make check`` (18 um for ``u_req_sync``, 45 um for ``u_ack_sync``)
   * - F10
     - A spare flop with an open Q is dead logic to a step that removes unloaded cells.
     - minor
     - The clock-tree stage sets every spare cell to be kept once the tree reaches the spare flops. A metal-only fix clears that for the cells it takes.
     - ``make spare-cells`` on the finished layout against the placed one
   * - F11
     - A metal-only fix cannot add antenna diodes, and the plan never tries a metal-only fix.
     - minor
     - Each group has two ``sg13g2_antennanp`` cells. No metal-only fix was tried on the 2.0 layout.
     - the census of ``make spare-cells``. The trial fix is listed under *Known weaknesses*
   * - F12
     - The pins were to be compared with release 1.0 only at sign-off, after a whole rebuild of it, which a shallow clone cannot make, and the supply pins were not compared.
     - minor
     - The pins are placed from a table written from release 1.0's layout, and ``make check`` compares them with it in CI. ``make release-1.0`` stops with a message where the commit is missing. The power grid script is that of release 1.0, and the supply pins are not compared.
     - ``make check`` (223 pins, 0 differ) and the sign-off's ``frozen`` check
   * - F13
     - The release 1.1 ECO machinery would not apply to an RTL that holds its change.
     - minor
     - It was taken out of the build, and release 1.1 is rebuilt from its own commit. The scheduler of release 2.0 is the text of release 1.0's patched by release 1.1's patch (compared as files).
     - bench run ``descriptors`` and the seventeen planted faults of the change
   * - F14
     - The latency of ``cfg_clk`` and the minimum arcs of the ``cfg_*`` ports change, so release 2.0 drops in by its footprint only, and the top level must be timed again with the 2.0 views.
     - minor
     - *Integration notes* say so, with the 2.0 figures.
     - the views check of release 2.0

Review of the release 2.1 change
--------------------------------

Before its layout script was written, the plan of release 2.1 (the interface text of ``STATUS[24]``, ``CONTROL[3]`` and the metal revision in ``ID``, the gate list with the spare each gate takes, and the new paths' timing estimated on release 2.0's layout) was reviewed from the requirements, the specification and the plan alone, by a reviewer who had no part in it. The reset cases, a set and a clear on one edge, laps at the limits (504 + 512, 0 + 512, 256 + 256, 504 + 8, 496 + 17, 496 + 12) with ``keep`` set and clear for NR and LTE, and the spares against the frozen layers, antenna rules and timing at both corners and in shift were worked through. The set and clear logic, the read and ``ID`` injection into ``rdata_hold``, each reset alone, the laps and the spare counts held. Twelve findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan had no bench case for the new bit, so a wrong meaning of ``wrap`` (a 6-bit ``pos_next``, or a wrap taken from the slot's stored position for a start beat at 504) would be proved equal to the patched RTL and shipped.
     - major
     - Bench parts written from the interface: laps at the limits, a start beat at 504, a discarded beat at 504, each reset alone in mid-traffic, the first access after each reset, and a set and a clear on one edge.
     - the lap overrun parts of bench run ``descriptors`` of release 2.1, and its planted faults
   * - R2
     - The ECO connects nets by generated names of release 2.0's rebuilt layout, so a rebuild that differed would connect other nets and hold the base layers against the wrong start.
     - major
     - Release 2.0's layout is rebuilt from its release commit's scripts, and the rebuild is exact: the routed DEF and netlist of the clean-checkout run R25 and of the build that the ECO started from are byte for byte equal. The ECO script checks each named net's driver before it connects anything, the equivalence proof fails on a wrong net, and the sign-off's ``[frozen]`` holds the base layers against the rebuilt start.
     - R27 (equal DEF and netlist, driver checks in the ECO log), equivalence proof of the routed ECO netlist
   * - R3
     - The select nets were picked by random simulation, which cannot tell a full address decode from a partial one (a read of 0x801 would be the only difference).
     - medium
     - The routed ECO netlist is proved equal to the patched RTL by the equivalence checker and by the sign-off's equiv check, which settle every address.
     - equivalence proof (R27), sign-off equiv check
   * - R4
     - The hold estimate was wrong for ``lap_seen`` into ``rdata_hold[24]``, which passes two gates only.
     - medium
     - Hold is taken from the routed ECO layout at both corners and in shift mode. A spare buffer or a detour stands ready if it falls short.
     - sign-off slack check of release 2.1 (R27)
   * - R5
     - The spare-cell census and the scan checks of release 2.0 would fail on the used spares, and the flag is a non-scan state element in capture.
     - medium
     - The census takes the gate list and checks the used spares against it. The flag stays off the chains with its written reason, and the integration notes say that ``rdata_hold[24]`` and the flag need masking in capture.
     - ``make spare-cells`` with the gate list, ``make scan-shift`` on the ECO netlist
   * - R6
     - The antenna repair was undefined, and the router's diode repair adds cells, which the frozen layers forbid.
     - medium
     - No diode is inserted. The ECO stage checks antennas after routing, and the spare diodes would be wired in metal if a net broke the rule.
     - antenna check of the ECO stage and the sign-off's antenna check (R27)
   * - R7
     - The interface said that every port behaves as in release 1.0 cycle for cycle, which ``ID``, ``STATUS[24]`` and ``CONTROL[3]`` no longer do.
     - medium
     - Both sentences now name the exceptions of release 2.1.
     - *Interface*, sections *Beats* and *Rejected descriptors*
   * - R8
     - The setup estimate of the flag's beat path was optimistic (about 1.3 ns added, not 0.8 to 1.0).
     - low
     - Taken from the routed layout.
     - R27: 1.17 ns of setup slack or more on every new path at the slow corner
   * - R9
     - The range of ``lap_start`` was not given, and a value of 512 or more gives positions outside 0 to 511.
     - low
     - The field's range is 0 to 504, and the outcomes of a lap past 511 are stated within it.
     - *Interface*, section *Beats*
   * - R10
     - A read at the set edge, a ``CONTROL`` write with abort and the new clear bit, a clear repeated after a configuration reset, and the new ``ID`` value against firmware that compares the whole word had no stated outcome.
     - low
     - Each is now stated, and firmware masks ``ID[3:1]``.
     - *Interface*, sections *Beats*, *Register map* and *Where requests meet*
   * - R11
     - The plan called ``beat_pos`` a slot word and named the synchronized reset by the pin's name, and its spare inventory left out the ``xnor2_1`` and the tie cells.
     - low
     - Plan text only. The RTL compares positions, and the flop's reset is the synchronized core reset.
     - equivalence proof
   * - R12
     - The detailed router may reroute clock wires near the changed nets, and the spare flop's name differs from the RTL register's.
     - low
     - The sign-off's ``[frozen]`` holds the clock tree's cells, places and sinks, ``make clock-report`` is run on the ECO layout, and the equivalence checker matches registers by function.
     - ``make clock-report`` on the ECO layout (R27), equivalence proof

Review of the release 3.0 power plan
------------------------------------

Before the RTL was changed, the power plan of release 3.0 (*Lahti-BCD specification*, section *Power*) was reviewed from the requirements, the specification and the plan alone, by a reviewer who had no part in it. The engine gates were worked edge by edge at a job's start and completion, with frozen edges next to both, for back-to-back jobs of one engine and of both, and with the shared ``job_clear``. Aborts of a head that has not started, of one that waits for the packet register and in a ``CONTROL`` write with other bits, a core reset in mid-job, mid-beat and mid-access, a configuration reset, scan shift and capture, and the enable timing of the engine gates at the slow corner were worked too. These held as written, and the budget's arithmetic added up. Ten findings follow. The plan was changed for each before the RTL was committed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The packet register's gate opens only at ``packet_load``, which reads as if the word count that falls at every move were behind it, so the register would never read empty and the next completion would never come.
     - major
     - Plan text only. The gated register is the packet and its length, which load only with the packet, and the word index and empty flag stay on the free clock. The output buffer's entries are written at ``move`` and never shift.
     - every bench run, the lock-step run, the planted fault of ``u_packet_gate``
   * - P2
     - The bank port's hold values as written would give a register-port read of the bank the beat's address, and an engine request at a frozen edge or into the other bank could steer the address.
     - major
     - The granted requester (beat, then register port, then the engine when its job is in this bank and the edge is unfrozen) drives the address, and the hold values apply only to a read's data and mask and to an edge with no grant.
     - bench runs ``lte_memory``, ``steal`` and ``descriptors``, the lock-step run, planted faults on the hold values
   * - P3
     - An extra gate level on about three quarters of the sinks could take the insertion delay over 2.7 ns, raise the skew, and move the mean arrival that the port budgets count from, and the idle target depends on the engine gates.
     - major
     - A trial layout was built before the RTL was committed. Its tree met 2.453 ns of insertion delay and 0.227 ns of skew at the slow corner, with both banks within 0.1 ns of their capture flops. The mean arrival rose from 2.277 to 2.350 ns, which the integration notes give.
     - R38, ``make clock-report`` at every corner on the finished layout
   * - P4
     - The budget claimed savings larger than a unit's idle saving allows, and counted the data pins of both banks as held.
     - medium
     - The budget is replaced by the measured figures of the trial layout (R38), with the workload's own activity.
     - R38, the sign-off's power check, ``make idle-power``
   * - P5
     - The head fields' enable compared the next slot word with the registers, a long path into an early-clocked gate, and a compare against the wrong head would start a job with the last job's fields.
     - medium
     - The enable is the fields' own load condition, ``~own_next``, which saves power only while a job runs.
     - bench runs ``queue`` and ``descriptors``, the lock-step run, the planted fault of ``u_head_gate``
   * - P6
     - That each enable covers every edge at which its registers change, and that an idle engine holds still, was asserted and not checked. Reset values that differ from the ``job_clear`` values, an abort's header counts and a prefetch in flight at completion were named.
     - medium
     - Each register keeps its own load condition, so a group's gate only drops edges at which nothing would change. A lock-step simulation runs release 2.1's RTL beside release 3.0's under every run of the locked testbench and compares every output at every edge of both clocks.
     - ``make lockstep`` (12 runs, no difference), the planted faults
   * - P7
     - ``running``, ``start_now``, ``push``, ``pop``, ``move``, ``packet_load`` and ``own_next`` were used without a definition, and ``running`` read as high after the completion edge.
     - low
     - Each is defined in the plan by its register and edge.
     - *Lahti-BCD specification*, section *Power*
   * - P8
     - Synthesis could fold the revision's constants into the ``ID`` logic and leave the tie cells without a load, so no metal change could step the revision.
     - medium
     - The tie cells and their nets are ``dont_touch`` in synthesis and layout, and a check of the finished netlist finds both cells and the three gates that read them.
     - ``make metal-revision``
   * - P9
     - ``STATUS[24]`` on a chain and 14 new gates change the chain lengths, the count of scan enables under case analysis and the scan description, and new hold paths in shift were not budgeted. The plan did not state the frozen footprint or the spare grid of release 3.0.
     - low
     - The chains are traced again from the finished netlist and the scan description is written from it. Shift hold is repaired with the rest. The footprint is release 2.1's, held by ``[frozen]`` and the project's comparisons, and the spare grid is release 2.0's rule.
     - ``make scan-shift``, the sign-off's slack check in shift mode, ``make footprint-supply``, ``make footprint-lef``, ``make spare-cells``
   * - P10
     - Paths between gated and ungated branches (engine requests into the banks, ``eng_done`` into the scheduler's enables, ``llr_valid`` into ``u_beat_gate``, ``freeze`` and the reset into the engines) had no budget.
     - medium
     - Taken from the trial layout's timing after the tree and after routing, at both corners.
     - R38, the sign-off's slack check
