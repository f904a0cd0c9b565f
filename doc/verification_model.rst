Verification model
==================

The reference model, ``model/bcd_model.py``, computes what Lahti-BCD returns for a job from the beats and tables that the block receives. It models the LLR combiner, the channel LLRs that the polar decoder reads, the list-of-four polar decoder, the LTE reorder and the tail-biting Viterbi decoder bit for bit as the *Interface* document defines them, and it states the unstalled cycle count of every job. It uses only the Python 3.11 standard library. The same module contains the encoders, the rate matching and an AWGN channel, which ``model/gen_cases.py`` uses to write the test cases in ``tests/cases``.

Functions
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Function
     - Result
   * - ``ingest(slot_words, slot_cfg, beats)``
     - the 64 slot words after a list of beats ``(start, end, llr_data)``
   * - ``nr_channel_llrs(slot_words, slot_cfg)``
     - the 512 channel LLRs of an NR job, in codeword order, with punctured positions at 0 and shortened positions at +127
   * - ``polar_decode(llrs, mask_bits, entries, syndrome)``
     - ``PolarResult(verdict, path, metric, bits)``
   * - ``lte_reorder(slot_words, slot_cfg, K)``
     - the ``K`` triples ``(L0, L1, L2)`` of the trellis steps
   * - ``lte_trellis_words(slot_words, slot_cfg, K)``
     - slot words 32 to ``32 + ceil(K/2) - 1`` as the reorder pass writes them, with lanes 3 and 7 left at 0
   * - ``viterbi_decode(triples, K, syndrome)``
     - ``ViterbiResult(verdict, bits)``
   * - ``decode_job(job_type, K, syndrome, slot_words, slot_cfg, table_words)``
     - verdict, path, metric, bits and payload words of one job
   * - ``unstalled_cycles(job_type, K, acs_units=64)``
     - ``cycles - stolen`` of the job's header
   * - ``nr_word(n)``, ``nr_position(d)``, ``nr_interleave_index(n)``
     - slot word of circular-buffer position ``n``, circular-buffer position of codeword position ``d``, and its inverse
   * - ``build_table(mask_bits, entries)``, ``parse_table(words, K)``
     - conversion between a job table and the mask and entry lists

A slot configuration may be passed as the 32-bit ``SLOT_CFG`` value or as a ``SlotConfig`` object. The constants of ``unstalled_cycles`` are kept together at the top of the module.

Conventions
-----------

The ``K`` bits of a job are handled in their original order ``c(0)`` to ``c(K - 1)``. For NR this is the payload ``a`` followed by the 24 CRC parity bits ``p``, and for LTE the payload followed by the 16 parity bits. The model returns them as one integer ``bits`` in which bit ``q`` is ``c(q)``, and payload word ``m`` holds bits ``64m`` to ``64m + 63``. A positive LLR favours bit 0, and the channel maps bit 0 to +1. CRC parity bits are written most significant first, so the first parity bit is bit 23 (NR) or bit 15 (LTE) of the remainder.

NR positions are named as in the interface. The kernel output index is the codeword position ``d``, with no bit reversal, and the kernel follows *The implementation challenges of polar codes*, section II. The circular buffer holds the sub-block interleaved codeword, so position ``n`` carries codeword position ``16 P(n / 16) + n mod 16``.

CRC columns and the syndrome
----------------------------

For NR the syndrome of the received bits ``c`` is ``S(c) = R(a) XOR p``, where ``R(a)`` is the remainder of the zero-initialised CRC24C over ``a`` as a 24-bit number. ``S`` is linear, so the table's column for original index ``q`` is ``S(e_q)`` for the unit vector ``e_q``. This is ``R(e_q)`` for a payload bit and ``2^(23 - j)`` for parity bit ``j``. The decoder XORs the columns of the bits it decides as 1, and a clean codeword gives the following expected syndromes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Job
     - Expected syndrome
   * - NR PBCH
     - 0, because the CRC starts at 0 and is not scrambled
   * - NR PDCCH
     - ``R(1^24 0^(K - 24)) XOR RNTI``, with the RNTI in bits 15:0. The first term comes from the 24 leading ones of the ones-initialised CRC and depends on ``K``
   * - LTE PBCH
     - the antenna mask (0x0000, 0xFFFF or 0x5555)
   * - LTE PDCCH
     - the RNTI

The model function ``nr_pdcch_syndrome(K, rnti)`` gives the NR PDCCH value.

Stand-in tables
---------------

Two tables of the NR polar code are not reproduced in the model, and stand-ins are used instead. The information set is chosen by the polarization weight with beta = 2^(1/4) in place of the standard's reliability sequence, after the positions that rate matching freezes have been removed (the punctured or shortened positions, and for puncturing the low positions below ``ceil(3N/4 - E/2)`` or ``ceil(9N/16 - E/4)``). The CRC interleaver is a Fisher-Yates permutation driven by ``random.Random(K).random()``, so the ``i``-th set bit of the mask carries original index ``pattern[i]``. The block takes both as table data (the mask and the original index of every entry), so its hardware is unaffected by the choice. The model computes every table word from whichever construction is in use. Vectors from a real NR capture need the standard's reliability sequence and CRC interleaver to build their tables.

Making cases
------------

Each case draws its payload and its noise from ``random.Random(seed)``, using only ``random()``, whose sequence is kept stable across Python versions. The payload is random, the CRC is attached and scrambled, and the bits are encoded and rate matched. NR rate matching uses repetition for ``E >= 512``, puncturing for ``K/E <= 7/16`` and shortening otherwise. LTE collects the three interleaved streams without dummies and repeats or truncates the ``3K``-bit buffer to ``E`` bits. The slot configuration follows from the mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``lap_start``
     - ``lap_length``
     - ``fill_end``
     - ``lte``
   * - NR repetition
     - 0
     - 512
     - 512
     - 0
   * - NR puncturing
     - ``512 - E``
     - ``E``
     - 512
     - 0
   * - NR shortening
     - 0
     - ``E``
     - ``E``
     - 0
   * - LTE
     - 0
     - ``3K``
     - ``min(E, 3K)``
     - 1

Every bit is sent as BPSK over AWGN with noise variance ``σ² = 1 / (2 Es/N0)``. The LLR ``4 · 2y / σ²`` is rounded and clipped to the 6-bit range -32 to +31. A transmission is cut into laps of ``lap_length`` positions and every lap into beats of eight lanes, so a lap always starts on a new beat and the last beat of a lap is padded with zeros. The first beat carries ``llr_start`` and the last ``llr_end``. A combined case sends a second transmission of the same codeword with fresh noise and ``keep`` set.

The expected result is computed by ``ingest`` and ``decode_job`` from an all-zero slot. The result does not depend on the slot's earlier contents, because the first lap overwrites every received position and the decoders never read the others. The generator checks every verdict against its case list and every passing result against the transmitted bits, and for the ``nr_list`` cases also the chosen path.

Cases built by the 3GPP chain
-----------------------------

The ``nr_3gpp`` cases are built by ``model/nr_chain.py`` from the polar chain of 3GPP TS 38.212 as the py3gpp package (version 0.6.0) implements it, so that the block is shown decoding codewords encoded with the standard's reliability sequence and CRC interleaver. The generator therefore needs py3gpp and NumPy, while the model itself does not. None of py3gpp's tables is copied. Each part of the job table is derived from what its encoder does.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Derivation
   * - information set
     - py3gpp's polar encoder places ``K`` bits on the ``K`` most reliable of 512 positions. An all-ones input is encoded and the kernel applied once more, which returns the kernel input because the kernel is its own inverse. The positions that puncturing or shortening freezes (TS 38.212, section 5.3.1.2) are removed, and the count is raised until ``K`` positions remain
   * - CRC interleaver
     - each unit input ``e_q`` is encoded with py3gpp's input interleaving and lands on one information position. If that is the ``i``-th position in ascending order, entry ``i`` of the table carries original index ``q``
   * - sub-block interleaver
     - py3gpp's rate matcher applied to the index vector 0 to 511
   * - CRC columns and syndrome
     - py3gpp's CRC24C of the unit payloads, and for PDCCH of 24 ones followed by ``K - 24`` zeros, XORed with the RNTI

Before a case is written, the generator checks that its ``K`` and ``E`` give ``N = 512`` by the rules of TS 38.212, section 5.3.1 (``n_max = 9``, ``R_min = 1/8``), that the table's columns give the expected syndrome for the encoded bits, and that the model's encoder, reading the table words after ``build_table`` and ``parse_table``, produces exactly py3gpp's rate-matched bits. Only then is the codeword sent through the channel. The model tests repeat the comparison on further payloads and see it fail for a table with two CRC interleaver entries swapped, for one information position moved, and for the stand-in table.

The PBCH reference is py3gpp's whole BCH chain from a random 24-bit MIB, system frame number, half-frame bit and cell ID, with ``L_max = 8`` and ``E = 864``. Its 32-bit payload (after the payload interleaving and scrambling of TS 38.212, section 7.1) and CRC are recovered from the clean codeword with py3gpp's own decoder, and must encode again to the same 864 bits through py3gpp's polar encoder. For PDCCH the 24 ones are prepended for the CRC calculation only, the SI-RNTI (0xFFFF) is XORed into the last 16 parity bits, and the bits are encoded and rate matched by py3gpp.

py3gpp 0.6.0 freezes no position for rate matching, and its rate matcher supports repetition only. For ``E < 512`` the generator takes py3gpp's full circular buffer and keeps positions ``512 - E`` to 511 (puncturing) or 0 to ``E - 1`` (shortening). It refuses a configuration in which the rate-matching freeze would remove one of py3gpp's information positions. With ``N = 512`` and ``K`` up to 96 this never happens (the first case is ``K = 104``, ``E = 292``), so the aggregation-level-4 case follows the standard exactly.

The DCI is format 1_0 with CRC scrambled by SI-RNTI, in a CORESET 0 of 48 PRBs. Each CCE carries 108 bits, so aggregation levels 4, 8 and 16 give ``E`` of 432, 864 and 1728.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Field
     - Bits
   * - frequency domain resource assignment, ``ceil(log2(48 · 49 / 2))``
     - 11
   * - time domain resource assignment
     - 4
   * - VRB-to-PRB mapping
     - 1
   * - modulation and coding scheme
     - 5
   * - redundancy version
     - 2
   * - system information indicator
     - 1
   * - reserved
     - 15
   * - payload ``A``
     - 39
   * - with the CRC, ``K``
     - 63

All four configurations use ``N = 512``. The rate matching is repetition except at aggregation level 4, which punctures 80 positions.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Purpose
   * - ``nr_pbch_k56_e864_*``
     - NR PBCH at four noise levels: a clean codeword, a pass with errors, a pass on path 1 and a CRC failure
   * - ``nr_pdcch_k64_al4_e432``, ``_al8_e864``, ``_al16_e1728``
     - SIB1 PDCCH at aggregation levels 4, 8 and 16 (puncturing and repetition)
   * - ``nr_pdcch_k61_al8_e864``, ``nr_pdcch_k67_al4_e432``
     - two further tables, to be placed together in one bank
   * - ``nr_pdcch_k96_e864``
     - the longest NR job
   * - ``nr_pdcch_k64_al4_e432_2tx``
     - two combined transmissions, where the first alone fails
   * - ``nr_list_*``
     - NR PBCH and PDCCH at low signal-to-noise ratio (-6 to -14 dB Es/N0), with ``K`` of 32, 56, 64 and 96 on five tables. Their seeds were chosen so that the list matters: passes on paths 1, 2 and 3, whose history runs through other paths, a pass on path 0 where plain successive cancellation (always the hard decision) fails, and CRC failures. A failing job always reports path 0, because path 0 has the lowest metric after every sort
   * - ``nr_3gpp_pbch_k56_e864``, ``_path2``
     - NR PBCH built by the 3GPP chain, passing at -10 dB and on path 2 at -13.5 dB Es/N0
   * - ``nr_3gpp_pdcch_k63_al4_e432``, ``_al8_e864``, ``_al16_e1728``
     - SIB1 PDCCH built by the 3GPP chain at aggregation levels 4, 8 and 16, passing at -4, -7 and -10 dB Es/N0
   * - ``nr_hwpath_shorten_k96_e200``
     - shortening with ``N = 512``
   * - ``nr_hwpath_noise_k64_e1728_2tx``
     - random bits in place of a codeword, so that the LLR sums and all four path metrics saturate
   * - ``lte_pbch_k40_e480``, ``lte_pbch_k40_e480_fail``
     - LTE PBCH with four laps of 120, passing and failing
   * - ``lte_pdcch_k43_e72``, ``_e144``, ``_e576``
     - LTE PDCCH with fewer bits than the buffer, with a partial second lap and with repetition
   * - ``lte_pdcch_k43_e72_ties_fail``
     - a failing decode in which many metrics tie, so that the tie rules of the add-compare-select and of the start state decide the payload
   * - ``lte_pdcch_k64_e288``
     - the longest LTE job

The ``nr_hwpath`` cases are not standard configurations. NR would choose ``N = 256`` for ``K = 96`` and ``E = 200``, and no legal case with ``K <= 96`` shortens at ``N = 512``, yet the block must decode the shortened positions correctly whatever table it is given.

Case file format
----------------

A case file describes one job in plain text, one record per line, with tokens separated by single spaces. Hex numbers have a fixed width, use lower case and carry no ``0x`` prefix. Lines that start with ``#`` are comments and are allowed only at the top of the file. The testbench reads the files with ``$fopen`` and ``$fscanf``, so the records appear exactly in the order below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Record
     - Format
     - Meaning
   * - ``case <name>``
     - text
     - case name, equal to the file name without ``.case``
   * - ``type <t>``
     - decimal, 0 to 3
     - job type: 0 NR PBCH, 1 NR PDCCH, 2 LTE PBCH, 3 LTE PDCCH
   * - ``k <K>``
     - decimal
     - information bits with CRC
   * - ``syndrome <s>``
     - 6 hex digits
     - the descriptor's 24-bit expected syndrome
   * - ``table <n>``
     - decimal
     - number of table lines that follow, ``8 + ceil(K/2)`` for NR and 0 for LTE
   * - table line
     - 16 hex digits
     - table word ``j``, written at bank word ``table_base + j``
   * - ``tx <cfg> <m>``
     - 8 hex digits, decimal
     - ``SLOT_CFG`` value of one transmission and the number of beat lines that follow
   * - beat line ``<start> <end> <data>``
     - 0 or 1, 0 or 1, 12 hex digits
     - ``llr_start``, ``llr_end`` and ``llr_data[47:0]`` of one beat
   * - ``result <v> <p> <m> <w>``
     - decimal
     - expected verdict, path and metric, and the number ``w = ceil(K/64)`` of payload lines that follow
   * - payload line
     - 16 hex digits
     - expected payload word
   * - ``unstalled <c>``
     - decimal
     - expected ``cycles - stolen`` of the header
   * - ``slot <n>``
     - decimal
     - LTE only: the number of slot word lines that follow
   * - slot word line ``<w> <value>``
     - decimal, 16 hex digits
     - slot word ``w`` after the job, from an all-zero slot
   * - ``end``
     -
     - end of the case

A case holds one or more ``tx`` blocks. Before each block the testbench writes ``SLOT_CFG`` of its slot with the block's value, and before every block but the first it also writes the slot's ``CONTROL.unlock`` bit, because the previous block's ``llr_end`` locked the slot. The testbench chooses the slot, the tag and the table base itself, fills the header's tag, slot and type fields, and compares verdict, path, metric, payload and ``cycles - stolen`` with the case.

The ``slot`` record of an LTE case lists the words that the job defines. These are words 0 to ``ceil(fill_end / 8) - 1``, which the first lap overwrites, and the trellis copy in words 32 to ``32 + ceil(K/2) - 1`` from ``lte_trellis_words``. The interface does not define lanes 3 and 7 of the copy, nor lanes 4 to 7 of its last word for odd ``K``, so the model writes 0 there and the testbench ignores them.

The files are written only by the generator, and each one says so in its first comment line. ``make cases`` (from ``model/model.mk``) regenerates them, and ``make model-test`` runs the model's own tests, which include a check that the files on disk equal a fresh generation.
