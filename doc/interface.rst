Interface
=========

Lahti-BCD is seen from outside through four interfaces: the LLR ingest port on the west edge, the result link and the register port on the east edge, and the scan port on the south edge. This document specifies what each port does, the registers, the memory layout that the control processor writes, the decoding arithmetic and the cycle counts, fully enough to verify the block from its ports. All numbers are decimal unless written with a ``0x`` prefix, and bit 0 is the least significant bit.

Six releases share these ports. Release 1.1 adds the check of descriptor fields to release 1.0, and release 2.0, a new layout in the same footprint, behaves as release 1.1 cycle for cycle at every port. Release 2.1 adds ``STATUS[24]``, ``CONTROL[3]`` and the metal revision in ``ID``, and release 3.0, a new layout that draws less power, behaves as release 2.1 cycle for cycle at every port, ``ID`` included. Release 3.1, a new layout in the same footprint, behaves as release 3.0 cycle for cycle at every port, ``ID`` included, except where a stored lane that the polar decoder reads holds -128, which releases 1.0 to 3.0 take as 0 in ``f`` (see *NR polar decoding*). Behaviour marked "release 1.1" or "release 2.1" below holds from that release on, the later ones included.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 122.88 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously and released through a synchronizer
   * - ``llr_valid``
     - in
     - 1
     - ``clk``
     - beat strobe, at most one beat in any four consecutive cycles, no back-pressure
   * - ``llr_data``
     - in
     - 48
     - ``clk``
     - eight 6-bit two's-complement LLRs, lane ``j`` in bits ``6j+5:6j``
   * - ``llr_slot``
     - in
     - 3
     - ``clk``
     - cell slot of the beat
   * - ``llr_start``
     - in
     - 1
     - ``clk``
     - first beat of one transmission of the slot
   * - ``llr_end``
     - in
     - 1
     - ``clk``
     - last beat of one transmission of the slot
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result word is offered
   * - ``res_first``
     - out
     - 1
     - ``clk``
     - the offered word is a header
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - the offered word is the last word of its packet
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result word
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the mailbox accepts the offered word
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - configuration reset, active low, asserted asynchronously and released through a synchronizer
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - four-phase request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read, stable from the rise of ``cfg_req`` until ``cfg_ack`` is seen high
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - 32-bit word address, stable from the rise of ``cfg_req`` until ``cfg_ack`` is seen high
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data, stable from the rise of ``cfg_req`` until ``cfg_ack`` is seen high
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - shift enable and test mode, held low in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every input named with a clock is sampled on the rising edge of that clock. The scan ports are read and driven only by the scan chains, which are inserted after synthesis. In the RTL ``scan_out`` is driven low and ``scan_in`` is unread. Once the chains are inserted, ``scan_out[i]`` shows the last flop of chain ``i``, and its value carries no meaning while ``scan_en`` is low.

Clocks and resets
-----------------

``clk`` runs the whole decoder and the core end of the register port. ``cfg_clk`` runs only the front end of the register port. The two are asynchronous. Each reset is asserted asynchronously and released synchronously to its own clock through a two-stage synchronizer. When the reset pin rises at least 1 ns away from an edge, the domain's registers first act at the third rising edge of its clock after the pin rises, and an input sampled at that edge is the first that the domain accepts. In test mode (``scan_mode`` high) the synchronizers are bypassed.

A core reset (``rst_n`` low) does the following.

* Every core register returns to its reset value: the job queue is emptied, every slot is unlocked and not ready, the slot configuration registers, ``DESC_LO``, ``DESC_HI`` and the discard counter read 0, the sticky bits of ``STATUS`` clear and any running job is dropped without a result.
* Beats on the LLR port are discarded and not counted while the core domain is in reset. After it, every slot's accepting flag is clear, so the rest of a transmission that the reset cut is discarded and counted until the slot's next ``llr_start``.
* ``res_valid`` is low while the core domain is in reset. A packet that was cut by the reset is not completed and the next packet starts with a header (``res_first`` high). The mailbox sees a packet that ends without ``res_last``.
* The register port front end keeps running. The core reset, synchronized into ``cfg_clk``, resets both toggles of the crossing and the front end's handshake state and holds ``cfg_ack`` low. A request that is pending (``cfg_req`` high and not yet acknowledged) is kept and is carried out once the core domain leaves reset.
* The contents of the SRAMs are kept.

A configuration reset (``cfg_rst_n`` low) does the following.

* ``cfg_ack`` is low and ``cfg_rdata`` reads 0 while the configuration domain is in reset. A request on ``cfg_req`` is not accepted during the reset and is taken at the first rising edge of ``cfg_clk`` after the reset ends at which ``cfg_req`` is high and no earlier access is still in flight. An access that was sent before the reset is in flight until the core has carried it out and its acknowledge has returned through the synchronizer, which takes about as long as an ordinary access, about ten ``cfg_clk`` cycles from its request.
* The reset clears only the front end's handshake state (the wait for an acknowledge, ``cfg_ack`` and ``cfg_rdata``). It leaves the crossing's request and acknowledge toggles and the held request unchanged, and it does not reach the core domain. An access whose request toggle has been sent is carried out in the core with the address and data that the master gave, and its acknowledge is ignored. No access is added, lost or changed by the reset.
* The core domain keeps decoding. Registers, the queue and the SRAMs are unchanged.

LLR ingest
----------

Beats
~~~~~

A beat is a cycle with ``llr_valid`` high. It carries eight consecutive positions of one lap of a slot's circular buffer. Beats of one slot arrive in order. Beats of different slots may interleave. The demodulator never sends two beats in less than four cycles, so a beat at cycle ``c`` is followed by the next at cycle ``c + 4`` at the earliest.

Each slot ``s`` (0 to 7) has a slot configuration register ``SLOT_CFG[s]`` and three state fields: its write position ``pos`` (0 to 511), a first-lap flag, and the ready and lock flags. The configuration register holds four fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``lap_start``
     - 9:0
     - position at which every lap starts (a multiple of 8, 0 to 504)
   * - ``lap_length``
     - 19:10
     - positions in one lap, 1 to 512
   * - ``fill_end``
     - 29:20
     - positions at or above this are never received (NR shortening, or LTE with fewer bits sent than the circular buffer holds)
   * - ``lte``
     - 30
     - 1 for an LTE slot (no sub-block interleaver), 0 for NR
   * - ``keep``
     - 31
     - 1 to add the first lap of a transmission to the sums already held, 0 to overwrite them

A beat with ``llr_start`` high sets ``pos`` to ``lap_start`` and sets the first-lap flag before it is written. Every beat then writes the slot word ``word(pos)`` and advances ``pos`` by 8. When ``pos`` reaches or passes ``lap_start + lap_length`` it returns to ``lap_start`` and the first-lap flag clears. After a core reset every slot has ``pos = 0`` and its first-lap flag set.

Positions are taken modulo 512, so a beat never leaves its own slot's 64 words. When ``lap_start + lap_length`` is above 512, the beat at ``pos = 504`` takes ``pos`` to 0 instead of ending the lap, and the first-lap flag keeps its value. ``pos + 8`` then never reaches the lap's end, so ``pos`` runs on through 0 to 504 of the same slot, and the lap ends only with the next ``llr_start``. A slot programmed so is a firmware error, because its decode reads the positions in the wrong order. Release 2.1 reports it in ``STATUS[24]``: the bit is set at the read edge (the edge after the capture) of an accepted beat at ``pos = 504`` whose lap does not end there. A discarded beat never sets it. The bit stays set until a write to ``CONTROL`` with bit 3 (``clear_lap_overrun``) set, or a core reset. A configuration reset leaves it unchanged. When a beat sets it at the edge at which such a ``CONTROL`` write is carried out, the bit stays set. A ``STATUS`` read carried out at the edge at which the bit is set returns the value from before that edge. In releases 1.0 to 2.0 the position behaves the same, ``STATUS[24]`` reads 0 and ``CONTROL[3]`` has no effect. Apart from ``ID``, ``STATUS[24]`` and ``CONTROL[3]``, release 2.1 behaves as release 2.0 at every port, cycle for cycle. These outcomes hold for ``lap_start`` within its range.

The slot word for position ``n`` is ``n / 8`` for an LTE slot. For an NR slot it goes through the sub-block interleaver of the NR polar code with N = 512 (32 sub-blocks of 16 positions): ``word(n) = 2 P(n / 16) + (n / 8) mod 2``, with the pattern

``P = 0 1 2 4 3 5 6 7 8 16 9 17 10 18 11 19 12 20 13 21 14 22 15 23 24 25 26 28 27 29 30 31``

Lane ``j`` of the beat lands in lane ``j`` of the word (bits ``8j+7:8j``). The 6-bit lane value is sign-extended to 8 bits. In the first lap of a transmission with ``keep`` clear the lane value overwrites the stored one. Otherwise it is added to the stored one and the sum saturates to the range -127 to +127. A beat that fills only part of a word carries zeros in its unused lanes, so it adds nothing there (in the first lap without ``keep`` it writes zeros there).

Slot memory
~~~~~~~~~~~

Slot ``s`` lives in LLR bank ``s / 4`` at bank words ``64 (s mod 4)`` to ``64 (s mod 4) + 63``. Bank words 256 to 511 of each bank hold job tables. For NR, slot word ``w`` holds codeword positions ``8w`` to ``8w + 7`` (positions after the sub-block deinterleaver, in the order the polar decoder reads them). For LTE, slot words 0 to 23 hold the circular buffer in transmitted order, and words 32 to 63 are written by the Viterbi decoder with the trellis-order copy.

Ready, lock and discards
~~~~~~~~~~~~~~~~~~~~~~~~

A slot becomes ready and locked at the write edge of its ``llr_end`` beat (three edges after the beat is captured). It stays locked until the job that decodes it completes, when ready and lock clear. Writing a 1 to its bit of ``CONTROL.unlock`` also clears both. A beat for a slot whose job is queued but not ready is accepted, so a job may be queued before its data. A beat captured at the edge at which an unlock is carried out still finds its slot locked. An unlock carried out at the edge at which its slot becomes ready leaves the slot ready and locked.

A transmission is taken whole or not at all. Each slot has an accepting flag, clear after a core reset. A beat is accepted when its slot is not locked and either it carries ``llr_start`` or the flag is set. An accepted ``llr_start`` sets the flag. Every ``llr_end`` beat clears it, accepted or not, and so does a discarded ``llr_start``. A beat that is not accepted is discarded and counted in ``DISCARDS``. It uses no bank edge, freezes no job, moves no write position and makes no slot ready. So a transmission whose first beat found its slot locked is dropped to its end, even if the slot unlocks in between.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``cfg_clk``. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and keeps them stable until it sees ``cfg_ack`` high. The block raises ``cfg_ack`` once the access has been carried out in the core domain, with ``cfg_rdata`` valid for a read. The master then drops ``cfg_req``, and the block drops ``cfg_ack`` at the next edge of ``cfg_clk`` at which it sees ``cfg_req`` low. A new request may be raised at the first edge after ``cfg_ack`` is seen low. ``cfg_rdata`` reads 0 after a write and while ``cfg_ack`` is low.

An access crosses into the core domain by a toggle with its address and data held stable, is carried out there in one or more core cycles, and returns by a toggle. With both clocks running an access takes about ten ``cfg_clk`` cycles.

Register map
~~~~~~~~~~~~

Addresses are 32-bit word addresses on ``cfg_addr``. A write to a read-only register, or to an address that is not listed, has no effect. A read of an address that is not listed returns 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x42434431 in releases 1.0 to 2.0 and 0x42434433 in releases 2.1 to 3.1. Bits 3:1 are the metal revision (0 in releases 1.0 to 2.0, 1 in releases 2.1 to 3.1), and the other bits never change, so firmware identifies the block by ``ID`` with bits 3:1 masked
   * - 0x001
     - ``STATUS``
     - RO
     - [3:0] jobs in the queue (0 to 8, the running job included); [4] a job is running; [5] the queue is full; [6] a descriptor was dropped because the queue was full (sticky, cleared by ``CONTROL.clear_overflow``); [7] a descriptor was rejected because a field lay outside its range (sticky, cleared by ``CONTROL.clear_rejected``, release 1.1, reads 0 in release 1.0); [15:8] ready flag of each slot; [23:16] lock flag of each slot; [24] a beat took a slot's position past 511 without ending its lap (sticky, cleared by ``CONTROL.clear_lap_overrun``, release 2.1, reads 0 in releases 1.0 to 2.0); [31:25] 0
   * - 0x002
     - ``CONTROL``
     - WO
     - [0] ``abort``: remove the head job if its tag equals ``abort_tag`` and it has not started; [1] ``clear_overflow``; [2] ``clear_rejected`` (release 1.1, no effect in release 1.0); [3] ``clear_lap_overrun`` (release 2.1, no effect in releases 1.0 to 2.0); [15:8] ``unlock``: clear ready and lock of each slot whose bit is 1; [23:16] ``abort_tag``. Reads return 0
   * - 0x003
     - ``DISCARDS``
     - RW
     - [15:0] beats discarded since the last reset or clear, saturating at 65535; [31:16] 0. A write of any value clears the count of the beats captured before the edge at which it is carried out. A beat captured at or after that edge is counted
   * - 0x004
     - ``DESC_LO``
     - RW
     - staged descriptor, first half (below)
   * - 0x005
     - ``DESC_HI``
     - RW
     - staged descriptor, second half. A write also pushes the whole descriptor into the queue
   * - 0x008 to 0x00F
     - ``SLOT_CFG[0..7]``
     - RW
     - slot configuration (see LLR ingest)
   * - 0x800 to 0xFFF
     - bank window
     - RW
     - ``cfg_addr[10]`` selects the LLR bank, ``cfg_addr[9:1]`` the bank word and ``cfg_addr[0]`` the half (0 for bits 31:0, 1 for bits 63:32)

A write to the bank window writes one half of the 64-bit word with the SRAM's bit mask and leaves the other half unchanged. A read returns the selected half.

Descriptors and the queue
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``DESC_LO``
     - 7:0
     - ``tag``, returned in the header
   * - ``DESC_LO``
     - 10:8
     - ``slot``
   * - ``DESC_LO``
     - 12:11
     - ``type``: 0 NR PBCH, 1 NR PDCCH, 2 LTE PBCH, 3 LTE PDCCH. Bit 1 selects the Viterbi decoder
   * - ``DESC_LO``
     - 19:13
     - ``K``, information bits with CRC: 32 to 96 for NR, 24 to 64 for LTE (checked from release 1.1)
   * - ``DESC_LO``
     - 28:20
     - ``table``: bank word of the job table in the slot's bank, 256 to ``511 - 7 - ceil(K / 2)`` (NR only, checked from release 1.1)
   * - ``DESC_HI``
     - 23:0
     - ``syndrome``: the expected CRC syndrome (NR: 24 bits; LTE: bits 15:0)
   * - ``DESC_LO``, ``DESC_HI``
     - 31:29, 31:24
     - no field, read 0

The queue holds eight descriptors, the running job included. Jobs run in queue order. A write to ``DESC_HI`` when the queue is full is dropped and sets ``STATUS[6]``. From release 1.1 a write to ``DESC_HI`` whose descriptor lies outside the ranges is dropped too (see *Rejected descriptors* below). The head job starts at the first edge after the completion edge of the job before it at which its slot is ready and no accepted beat into its bank was captured at either of the two edges before, so that no read-modify-write is in flight in its bank. A job completes at the edge at which its packet is handed to the result unit, which is the first edge at which its decode has finished and the result unit's packet register is empty. The job is then removed from the queue and its slot's ready and lock flags clear.

``CONTROL.abort`` names a job by ``abort_tag`` and removes it only if it is the head job and has not started: its header is handed to the result unit with the verdict ``aborted`` and no payload, and its slot's ready and lock flags clear. An abort whose tag is not the head's, one while the head job is running, and one with an empty queue have no effect. The head can change between a read of ``STATUS`` and the abort's write, and the tag keeps a late abort from removing the job behind the one it was meant for. Tags must therefore be unique among the queued jobs. An abort that waits for the packet register compares the tag again at the edge at which it acts. The abort is meant for a transmission that was cut off before its ``llr_end``.

Rejected descriptors
~~~~~~~~~~~~~~~~~~~~

From release 1.1 a descriptor is checked when its ``DESC_HI`` write is carried out, using the ``DESC_LO`` fields staged at that moment. It is rejected when any of the following holds.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Type
     - Rejected when
   * - NR (``type`` 0 or 1)
     - ``K`` is below 32 or above 96, ``table`` is below 256, or the table's last word ``table + 7 + ceil(K / 2)`` is above 511
   * - LTE (``type`` 2 or 3)
     - ``K`` is below 24 or above 64. ``table`` is not read and not checked

A rejected descriptor is dropped in the same way as a push into a full queue. It never enters the queue, no engine and no slot flag sees it, and it returns no packet. The write sets ``STATUS[7]``, which stays set until a write to ``CONTROL`` with bit 2 (``clear_rejected``) set, or a core reset. The write still updates the staged ``DESC_HI`` as every ``DESC_HI`` write does. A push that is rejected and also meets a full queue sets both ``STATUS[6]`` and ``STATUS[7]``. ``tag``, ``slot`` and ``syndrome`` take every value and are not checked. After a core reset ``DESC_LO`` reads 0, which is an NR descriptor with ``K = 0``, so a ``DESC_HI`` write with no ``DESC_LO`` write since the reset is rejected. This holds for a ``DESC_HI`` write that was pending across the reset too. A configuration reset leaves both halves unchanged.

For any sequence of accesses without a rejected push, every port of release 1.1 behaves as in release 1.0, cycle for cycle, and ``STATUS[7]`` reads 0. Release 2.0 behaves as release 1.1, and release 2.1 differs from it only as *Beats* states. A rejected push changes only ``STATUS[6]``, ``STATUS[7]`` and the staged ``DESC_HI``, so the jobs around it keep their results and cycle counts.

Only the descriptor's fields are checked. The contents of a job table (a mask with a number of set bits other than ``K``, say) are not checked, and their outcome is not defined in any release. A ``SLOT_CFG`` value is not checked either. A lap that runs past position 511 has the outcome given under *Beats* in every release, and any other value outside the fields' ranges has no defined outcome.

In release 1.0 no field is checked. A descriptor outside the ranges is handled as a valid one (queued when the queue has room, dropped with ``STATUS[6]`` when it is full), its decode is not defined, ``STATUS[7]`` reads 0 and ``CONTROL[2]`` has no effect. ``ID`` reads 0x42434431 in releases 1.0 to 2.0, so firmware can tell release 2.1 from the earlier ones by ``ID`` alone.

Job tables
~~~~~~~~~~

An NR job reads a table of ``8 + ceil(K / 2)`` words at bank word ``table`` of its slot's bank. Several jobs may share one table.

* Words ``table`` to ``table + 7`` hold the information-bit mask. Bit ``b`` of word ``table + m`` is 1 when kernel position ``u = 64m + b`` carries an information or CRC bit, and 0 when it is frozen. Exactly ``K`` bits are set.
* Word ``table + 8 + i / 2`` holds entry ``i`` in bits 31:0 for even ``i`` and 63:32 for odd ``i``. Entry ``i`` belongs to the ``i``-th set bit of the mask, counting upwards from ``u = 0``. Its bits 7:0 give the bit's original index ``q`` (0 to ``K - 1``) in the transmitted order, and its bits 31:8 give its 24-bit CRC column.

A job reads its table only while it runs. No word is read before the start edge, and the mask words and entries are then fetched as the decode reaches them, the last entries close to the completion edge. A table rewritten while its job waits in the queue is therefore used whole, provided that every write of the rewrite is acknowledged before the start edge. A rewrite that overlaps the run changes the result in a way that depends on the order of the writes and the job's reads. That order is free, and the block does not guard against it.

Decoding
--------

NR polar decoding
~~~~~~~~~~~~~~~~~

The polar decoder is a CRC-aided successive-cancellation list decoder with four paths and min-sum arithmetic, following *The implementation challenges of polar codes* (Maunder), sections III-A and III-B. Every value below is an integer and the result is defined bit for bit.

*Channel LLRs.* Codeword position ``d`` (0 to 511) takes the stored lane of slot word ``d / 8``, lane ``d mod 8``, unless its circular-buffer position ``n = 16 Pinv(d / 16) + d mod 16`` (``Pinv`` the inverse of ``P``) is not received. A position with ``n < lap_start`` is punctured and reads as 0. A position with ``n >= fill_end`` is shortened and reads as +127. A positive LLR favours bit 0.

*Kernel.* With ``sat(x)`` the saturation of ``x`` to -127..+127:

* ``f(a, b) = sat(sign(a) sign(b) min(|a|, |b|))``, where ``sign(0) = +1``
* ``g(a, b, u) = sat(b + a)`` for ``u = 0`` and ``sat(b - a)`` for ``u = 1``
* the partial sums follow the kernel of section II: for a node of size ``2m`` with left bits ``x`` and right bits ``y``, the node's bits are ``x XOR y`` followed by ``y``.

The decoder walks the tree of node sizes 512 down to 1 in the usual successive-cancellation order. At node size ``2m`` its left child takes ``f(L[i], L[i + m])`` and its right child takes ``g(L[i], L[i + m], x[i])`` for ``i = 0 .. m - 1``, where ``x`` are the left child's partial sums. The leaf for kernel position ``u`` has LLR ``λ``. Its hard decision is 1 when ``λ < 0`` and 0 otherwise.

*Paths and metrics.* There are four paths, 0 to 3, each with its own LLRs, partial sums, decided bits, CRC syndrome and a 12-bit path metric that saturates at 4095. At the job start every path holds the same (empty) state, path 0 has metric 0 and paths 1 to 3 have metric 4095.

* At a frozen position every path takes bit 0, and its metric grows by ``|λ|`` when ``λ < 0``.
* At an information position each path ``p`` gives two candidates, ``2p`` with bit 0 and ``2p + 1`` with bit 1. A candidate's metric is the path's metric plus ``|λ|`` when its bit differs from the hard decision, saturated at 4095. The eight candidates are ranked by metric, ties going to the lower candidate index. The candidate of rank ``r`` (0 to 3) becomes the new path ``r``, with a copy of its parent path's state and the candidate's bit.

*Decided bits and CRC.* When information position ``i`` (the ``i``-th set bit of the mask) is decided with bit value 1, the path sets its decided bit at original index ``q_i`` and XORs the CRC column of entry ``i`` into its 24-bit syndrome. Syndromes start at 0.

*Choice.* After the last position the decoder chooses, among the paths whose syndrome equals the descriptor's ``syndrome``, the one with the lowest metric, ties to the lower path index, and gives the verdict ``pass``. When no path matches it chooses the path with the lowest metric, ties to the lower index, with the verdict ``fail``.

LTE Viterbi decoding
~~~~~~~~~~~~~~~~~~~~

The LTE code is the rate-1/3 tail-biting convolutional code of constraint length 7 with generators 133, 171 and 165 (octal). Its circular buffer of ``3K`` positions is ``lap_length``, and positions ``n >= fill_end`` read as 0. When fewer than ``3K`` bits are sent (``E < 3K``), ``fill_end`` must be ``E``, because the slot words above it still hold the sums of an earlier transmission, and the reorder pass writes 0 for them.

*Reorder.* The buffer position ``n`` holds coded bit ``d(i, t)`` of stream ``i`` (0 to 2) at trellis step ``t`` (0 to ``K - 1``) through the LTE sub-block interleaver for convolutional codes: 32 columns, ``R = ceil(K / 32)`` rows, ``32R - K`` dummy positions at the start of the first row, and the column pattern

``1 17 9 25 5 21 13 29 3 19 11 27 7 23 15 31 0 16 8 24 4 20 12 28 2 18 10 26 6 22 14 30``

with the three interleaved streams read out one after the other and the dummy positions removed. The decoder writes ``d(i, t)`` to slot word ``32 + t / 2``, lane ``i`` for even ``t`` and lane ``4 + i`` for odd ``t``. The buffer is read from the slot words that hold it, as written by the ingest. Buffer position ``n`` is read from slot word ``n / 8``, lane ``n mod 8``, whatever ``lap_start`` is.

*Branch metrics.* For the three LLRs ``L0``, ``L1`` and ``L2`` of a step and an output triple ``(o0, o1, o2)``, the branch metric is the sum over ``i`` of ``min(|Li|, 63)`` for each ``i`` whose ``oi`` differs from the hard decision of ``Li`` (1 when ``Li < 0``). It lies in 0 to 189.

*Trellis.* The state after step ``t`` is ``s = 32 c(t) + (c(t-1) ... c(t-5))`` read as a 6-bit number with ``c(t)`` in bit 5 and ``c(t-5)`` in bit 0. State ``s`` has the predecessors ``p0 = 2 (s mod 32)`` and ``p1 = 2 (s mod 32) + 1``, and the transition carries input bit ``c(t) = s / 32``. Output ``oi`` is the XOR of the taps of generator ``i`` over ``c(t)`` (the most significant tap) to ``c(t-6)``, where ``c(t-6)`` is bit 0 of the predecessor.

*Add-compare-select.* State metrics are 12-bit and wrap modulo 4096. The new metric of ``s`` is the smaller of ``m(p0) + bm0`` and ``m(p1) + bm1``, compared by the sign of their difference modulo 4096 (``a`` is smaller than ``b`` when ``(a - b) mod 4096 >= 2048``). Ties go to ``p0``, the upper predecessor. The decision bit of ``s`` is 1 when ``p1`` was chosen.

*Wrap-around.* All 64 metrics start at 0. The decoder runs ``3K`` steps, using the LLRs of step ``t mod K``, and stores the 64 decision bits of every step. It then starts from the state with the smallest final metric (modulo comparison, ties to the lowest state), traces back through steps ``3K - 1`` down to ``K``, and takes ``c(t mod K) = s / 32`` from each state ``s`` reached after step ``t`` for ``t`` in ``K`` to ``2K - 1``.

*CRC.* The CRC-16 of LTE, generator 0x1021 (``x^16 + x^12 + x^5 + 1``), starts at 0 and runs over ``c(0) .. c(K - 17)``. Its 16 parity bits, most significant first, are XORed with ``c(K - 16) .. c(K - 1)``. The verdict is ``pass`` when the result equals ``syndrome[15:0]`` read most significant bit first, and ``fail`` otherwise. The header's path field is 0 and its metric field is 0.

Results
-------

Each job returns one packet on the result link: a header word followed by ``ceil(K / 64)`` payload words. An aborted job returns the header alone. A word is transferred in a cycle in which ``res_valid`` and ``res_ready`` are both high. ``res_first`` is high with the header and ``res_last`` with the packet's last word. ``res_valid`` stays high and ``res_data`` stable until the word is taken. The output buffer holds four words. It takes a word from the packet register only at an edge before which it holds fewer than four.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 7:0
     - ``tag`` of the descriptor
   * - 10:8
     - ``slot``
   * - 12:11
     - ``type``
   * - 14:13
     - verdict: 0 pass, 1 fail, 2 aborted
   * - 16:15
     - chosen path (NR), 0 otherwise
   * - 28:17
     - metric of the chosen path (NR), 0 otherwise
   * - 31:29
     - 0
   * - 47:32
     - ``cycles``: edges from the job's start edge to its completion edge, saturating at 65535
   * - 63:48
     - ``stolen``: frozen edges in that interval, saturating at 65535

Payload word ``m`` holds the decided bits of original indices ``64m`` to ``64m + 63`` in bits 0 to 63. Bits at and above ``K`` are 0. An aborted job's ``cycles`` and ``stolen`` are 0.

Cycle counts
------------

A beat into the bank of the running job freezes the job at two edges: the edge after its capture (the read) and the third edge after it (the write). A register-port access to that bank freezes the job at the one edge at which the bank carries it. At a frozen edge no state of the running job changes. A beat captured at the start edge itself freezes the job at its read and write edges like any later beat. ``stolen`` counts the frozen edges after the start edge up to and including the completion edge. ``cycles - stolen`` is the job's unstalled cycle count, which depends only on its type and ``K`` and, while the result link takes every word at once, equals:

* NR: ``C_NR + K`` cycles, with ``C_NR`` the fixed schedule of the 512-bit kernel.
* LTE: ``C_LTE(K)`` cycles, given by the reference model.

The constants are stated by the reference model, ``model/bcd_model.py`` (``unstalled_cycles``), which follows the RTL schedule. The longest NR job, at ``K = 96``, takes at most 2,200 unstalled cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - a beat and the running job on one bank
     - the beat's read and write take the bank at the two frozen edges, the job waits and loses nothing
   * - a beat and a register-port access on one bank
     - the beat wins, and the access takes the next edge that no beat needs. A register-port access never takes the edge between a beat's read and write
   * - a register-port write and a beat to the same bank word
     - carried out in port order: a write before the beat's read is summed, one after its write overwrites the sum. The order is free from the master's view
   * - a register-port access and the running job on one bank
     - the access steals one edge, counted in ``stolen``
   * - a beat for a slot whose job is running or ready
     - discarded and counted (the slot is locked)
   * - a table rewrite under a queued job
     - the job uses the new table, because it reads no table word before its start edge
   * - a table rewrite under a running job
     - each word is used as it stands when the job reads it, in an order that is free, so the result is not defined
   * - a descriptor push with a full queue
     - dropped, ``STATUS[6]`` set
   * - a rejected descriptor push with a full queue (release 1.1)
     - dropped, ``STATUS[6]`` and ``STATUS[7]`` both set
   * - a rejected descriptor push while ``STATUS[7]`` is already set (release 1.1)
     - dropped, ``STATUS[7]`` stays set, and ``STATUS[6]`` and the staged ``DESC_HI`` change as for any rejected push
   * - a descriptor push and the completion or abort of the head job on one edge, with eight jobs queued
     - the push sees the queue as it stood before the edge, so it is dropped and sets ``STATUS[6]``. A rejected push sets ``STATUS[7]`` as well (release 1.1)
   * - a ``CONTROL`` write with ``abort`` and any clear bit while the abort waits for the packet register
     - the clears act at the write edge and the write is acknowledged then. The abort acts later, and a push carried out at the edge at which it acts meets it as in the row above when eight jobs are queued
   * - a rejected descriptor push and a running or waiting job (release 1.1)
     - the jobs run on with the same results and cycle counts as without the push
   * - ``CONTROL.clear_rejected`` and a rejected push (release 1.1)
     - never on one edge, because the core carries out one register access at a time. A clear after the push clears the bit, a push after the clear sets it again
   * - a core reset and ``STATUS[7]`` (release 1.1)
     - the bit clears. A rejected push as the first access after the reset is dropped and sets it
   * - a configuration reset and ``STATUS[7]`` (release 1.1)
     - the bit is unchanged. A rejected push as the first access after the reset is dropped and sets it
   * - a beat that takes its slot's position past 511 and a ``CONTROL`` write with ``clear_lap_overrun`` on one edge (release 2.1)
     - the bit stays set
   * - a core reset and ``STATUS[24]`` (release 2.1)
     - the bit clears, and every slot's position returns to 0
   * - a configuration reset and ``STATUS[24]`` (release 2.1)
     - the bit is unchanged. A ``CONTROL`` write with ``clear_lap_overrun`` in flight across the reset is carried out once in the core. A master that repeats it after the reset also clears an overrun seen in between, so firmware reads ``STATUS`` before it repeats a clear
   * - an abort and the head job's start on one edge
     - the start wins and the abort has no effect. This holds for an abort that has waited for the packet register too
   * - an abort and the ready edge of the job's slot (the write edge of its ``llr_end`` beat)
     - the job is removed with an aborted header, and the slot is left ready and locked, as it is by data that arrive after an abort. ``CONTROL.unlock`` frees it
   * - an abort and the completion of the job that it names
     - the job completes with its result, and the abort then meets the next head, whose tag differs, and has no effect
   * - a job start and a beat into its bank captured at the same edge
     - the job starts, and the beat freezes it at the two later edges of its read and write, counted in ``stolen``
   * - beats of a transmission whose ``llr_start`` was discarded, after the slot unlocks
     - discarded and counted up to and including its ``llr_end``
   * - ``llr_end`` of a slot and the start of its job
     - the slot is ready at the write edge of the beat, and the job starts at a later edge
   * - a core reset during a register access
     - the access is kept and carried out after the reset
   * - a configuration reset during a register access
     - the core completes the access, no acknowledge returns, the master starts again after the reset
