import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bcd_model as model  # noqa: E402
import gen_cases  # noqa: E402
import nr_chain  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"


def value_of(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def nr_job(K, E, rnti, snr, seed, slot_words=None):
    rng = random.Random(seed)
    mask_bits, entries = model.nr_table(K, E)
    bits = model.nr_attach_crc(model.random_bits(K - 24, rng), rnti)
    syndrome = 0 if rnti is None else model.nr_pdcch_syndrome(K, rnti)
    cfg = model.nr_slot_config(K, E)
    llrs = model.awgn_llrs(model.nr_encode(bits, E, mask_bits, entries), snr, rng)
    words = model.ingest(slot_words or [0] * 64, cfg, model.make_beats(llrs, cfg.lap_length))
    return bits, syndrome, words, cfg, model.build_table(mask_bits, entries)


def lte_job(K, E, scramble, snr, seed, slot_words=None):
    rng = random.Random(seed)
    bits = model.lte_attach_crc(model.random_bits(K - 16, rng), scramble)
    cfg = model.lte_slot_config(K, E)
    llrs = model.awgn_llrs(model.lte_encode(bits, E), snr, rng)
    words = model.ingest(slot_words or [0] * 64, cfg, model.make_beats(llrs, cfg.lap_length))
    return bits, scramble, words, cfg


# polar round trips

@pytest.mark.parametrize("K, E, rnti", [
    (56, 864, None),
    (32, 512, None),
    (64, 432, 0xFFFF),
    (64, 1728, 0xFFFF),
    (67, 432, 0x1234),
    (96, 864, 0x4601),
    (96, 200, None),
])
def test_nr_round_trip(K, E, rnti):
    bits, syndrome, words, cfg, table = nr_job(K, E, rnti, 4.0, K + E)
    result = model.decode_job(model.JOB_NR_PDCCH, K, syndrome, words, cfg, table)
    assert result.verdict == model.VERDICT_PASS
    assert result.bits == value_of(bits)
    assert result.payload == model.payload_words(value_of(bits), K)


def test_nr_clean_codeword_has_expected_syndrome():
    K, E = 64, 864
    mask_bits, entries = model.nr_table(K, E)
    columns = dict(entries)
    rng = random.Random(5)
    for rnti in (None, 0xFFFF, 0x4601):
        bits = model.nr_attach_crc(model.random_bits(K - 24, rng), rnti)
        syndrome = 0
        for q, bit in enumerate(bits):
            if bit:
                syndrome ^= columns[q]
        expected = 0 if rnti is None else model.nr_pdcch_syndrome(K, rnti)
        assert syndrome == expected


def test_nr_table_layout():
    K, E = 61, 864
    mask_bits, entries = model.nr_table(K, E)
    table = model.build_table(mask_bits, entries)
    assert len(table) == 8 + (K + 1) // 2
    assert sum(bin(word).count("1") for word in table[:8]) == K
    assert sorted(q for q, _ in entries) == list(range(K))
    assert model.parse_table(table, K) == (mask_bits, entries)


# f with a -128 lane, written through the bank window: |-128| is 128 and the result saturates like g
@pytest.mark.parametrize("a, b, f", [
    (-128, 20, -20),
    (20, -128, -20),
    (-128, -20, 20),
    (-128, -128, 127),
    (-128, -127, 127),
    (-127, -128, 127),
    (127, -128, -127),
    (-128, 127, -127),
    (-128, 0, 0),
])
def test_f_min_sum_with_minus_128(a, b, f):
    assert model.f_min_sum(a, b) == f


# polar decoder against a direct recursion

def direct_leaf_llr(llrs, decided):
    if len(llrs) == 1:
        return llrs[0]
    m = len(llrs) // 2
    if len(decided) < m:
        return direct_leaf_llr([model.f_min_sum(a, b) for a, b in zip(llrs[:m], llrs[m:])], decided)
    left = model.polar_transform(decided[:m])
    right = [model.g_sum(a, b, x) for a, b, x in zip(llrs[:m], llrs[m:], left)]
    return direct_leaf_llr(right, decided[m:])


def direct_list_decode(llrs, mask_bits, entries, syndrome):
    # (decided kernel bits, metric, original-order bits, syndrome) per path
    paths = [([], metric, 0, 0) for metric in (0, 4095, 4095, 4095)]
    info = 0
    for u in range(len(llrs)):
        leaves = [direct_leaf_llr(llrs, path[0]) for path in paths]
        if not mask_bits[u]:
            paths = [(decided + [0], min(4095, metric - min(llr, 0)), bits, crc)
                     for (decided, metric, bits, crc), llr in zip(paths, leaves)]
            continue

        q, column = entries[info]
        info += 1
        candidates = []
        for p, (path, llr) in enumerate(zip(paths, leaves)):
            for bit in (0, 1):
                cost = abs(llr) if bit != (llr < 0) else 0
                candidates.append((min(4095, path[1] + cost), 2 * p + bit))
        survivors = []
        for metric, index in sorted(candidates)[:4]:
            decided, _, bits, crc = paths[index // 2]
            bit = index & 1
            survivors.append((decided + [bit], metric, bits | bit << q, crc ^ (column if bit else 0)))
        paths = survivors

    matching = [p for p in range(4) if paths[p][3] == syndrome]
    chosen = min(matching or range(4), key=lambda p: (paths[p][1], p))
    verdict = model.VERDICT_PASS if matching else model.VERDICT_FAIL
    return model.PolarResult(verdict, chosen, paths[chosen][1], paths[chosen][2])


@pytest.mark.parametrize("seed", range(8))
def test_polar_decoder_matches_direct_recursion(seed):
    rng = random.Random(seed)
    if seed < 6:
        N, K = 64, 20
        positions = sorted(rng.sample(range(N), K))
        llrs = [rng.randrange(-127, 128) for _ in range(N)]
    else:
        # a full-scale codeword with ones on the long frozen tail drives the metrics past 4095
        N, K = 512, 8
        positions = sorted(rng.sample(range(N // 8), K))
        kernel_bits = [int(rng.random() * 2) for _ in range(N)]
        llrs = [-127 if bit else 127 for bit in model.polar_transform(kernel_bits)]
    mask_bits = [1 if u in positions else 0 for u in range(N)]

    # narrow columns for odd seeds, so that several paths can match the syndrome
    width = 2 if seed % 2 else 24
    entries = [(q, rng.randrange(1 << width)) for q in rng.sample(range(K), K)]
    syndrome = rng.randrange(1 << width)
    assert model.polar_decode(llrs, mask_bits, entries, syndrome) == \
        direct_list_decode(llrs, mask_bits, entries, syndrome)


# ingest

def test_nr_word_mapping_is_bijection():
    words = sorted(model.nr_word(n) for n in range(0, 512, 8))
    assert words == list(range(64))
    for n in range(512):
        d = model.nr_interleave_index(n)
        assert model.nr_position(d) == n
        assert (d // 8, d % 8) == (model.nr_word(n), n % 8)


def test_nr_ingest_places_every_position():
    cfg = model.SlotConfig(0, 512, 512, 0, 0)
    values = [(n * 7) % 63 - 31 for n in range(512)]
    words = model.ingest([0] * 64, cfg, model.make_beats(values, 512))
    llrs = model.nr_channel_llrs(words, cfg)
    assert llrs == [values[model.nr_position(d)] for d in range(512)]


def test_ingest_overwrite_keep_and_saturation():
    cfg = model.SlotConfig(0, 8, 8, 1, 0)
    stale = [0x7F7F7F7F7F7F7F7F] * 64
    beat = model.make_beats([31] * 8, 8)
    words = model.ingest(stale, cfg, beat)
    assert [model.lane(words[0], j) for j in range(8)] == [31] * 8

    repeated = model.make_beats([31] * 40, 8)
    words = model.ingest(stale, cfg, repeated)
    assert [model.lane(words[0], j) for j in range(8)] == [127] * 8

    cfg.keep = 1
    words = model.ingest([0xE0] * 64, cfg, model.make_beats([-31] * 8, 8))
    assert model.lane(words[0], 0) == -63
    assert model.lane(words[0], 1) == -31


def test_ingest_partial_lap_pads_with_zeros():
    K = 43
    cfg = model.lte_slot_config(K, 144)
    beats = model.make_beats([5] * 144, cfg.lap_length)
    assert len(beats) == 17 + 2
    words = model.ingest([0] * 64, cfg, beats)
    lanes = [model.lane(words[n // 8], n % 8) for n in range(3 * K)]
    assert lanes == [10] * 15 + [5] * (3 * K - 15)


def test_transmission_with_discarded_start_is_dropped_whole():
    cfg = model.nr_slot_config(56, 864)
    old = model.make_beats([3] * 864, cfg.lap_length)
    new = model.make_beats([-5] * 864, cfg.lap_length)
    state = model.IngestState()
    words = model.ingest([0] * 64, cfg, old, state)
    held = list(words)

    # the start and 40 beats meet a locked slot, the rest an unlocked one
    words = model.ingest(words, cfg, new[:40], state, locked=True)
    words = model.ingest(words, cfg, new[40:], state)
    assert words == held
    assert state.discards == len(new)
    assert not state.accepting

    words = model.ingest(words, cfg, new, state)
    assert words != held
    assert state.discards == len(new)


def test_transmission_cut_by_reset_is_dropped_to_its_end():
    cfg = model.nr_slot_config(56, 864)
    beats = model.make_beats([7] * 864, cfg.lap_length)
    state = model.IngestState()
    words = model.ingest([0] * 64, cfg, beats[20:], state)
    assert words == [0] * 64
    assert state.discards == len(beats) - 20


# positions past 511

def lane_beats(count, first=0):
    # every lane of beat i holds the 6-bit value i % 63 - 31
    beats = []
    for i in range(first, first + count):
        data = 0
        for j in range(8):
            data |= ((i % 63 - 31) & 0x3F) << (6 * j)
        beats.append((int(i == first), 0, data))
    return beats


def test_lap_past_511_goes_on_from_0_in_its_first_lap():
    cfg = model.SlotConfig(256, 300, 512, 0, 0)
    stale = [0x0505050505050505] * 64
    state = model.IngestState()
    words = stale
    for i, beat in enumerate(lane_beats(40)):
        words = model.ingest(words, cfg, [beat], state)
        assert state.lap_overrun == (i >= 31), i
    assert state.pos == 64
    assert state.first_lap
    for n in range(0, 512, 8):
        if n >= 256:
            beat = (n - 256) // 8
        elif n < 64:
            beat = 32 + n // 8
        else:
            assert words[model.nr_word(n)] == stale[0], n
            continue
        assert model.lane(words[model.nr_word(n)], 0) == beat % 63 - 31, n


def test_lap_past_511_never_ends_before_the_next_start():
    cfg = model.SlotConfig(504, 512, 512, 1, 1)
    state = model.IngestState()
    words = model.ingest([0] * 64, cfg, lane_beats(130), state)
    assert state.lap_overrun
    assert state.first_lap
    assert state.pos == 8 * ((130 - 1) % 64)
    assert model.lane(words[63], 0) == sum(i % 63 - 31 for i in (0, 64, 128))

    # a new start goes back to the lap start and overwrites nothing, since keep is set
    state.lap_overrun = False
    words = model.ingest(words, cfg, lane_beats(1, 5), state)
    assert state.lap_overrun
    assert state.pos == 0


@pytest.mark.parametrize("lap_start, lap_length", [(0, 512), (256, 256), (504, 8)])
def test_lap_ending_at_512_sets_no_overrun(lap_start, lap_length):
    cfg = model.SlotConfig(lap_start, lap_length, 512, 0, 0)
    state = model.IngestState()
    model.ingest([0] * 64, cfg, lane_beats(2 * lap_length // 8 + 1), state)
    assert not state.lap_overrun
    assert state.pos == lap_start + 8 % lap_length
    assert not state.first_lap


@pytest.mark.parametrize("lap_start, lap_length, setting_beat", [
    (496, 17, 1), (496, 12, None), (504, 9, 0), (504, 8, None), (256, 300, 31), (8, 504, None)])
def test_overrun_at_the_limits(lap_start, lap_length, setting_beat):
    cfg = model.SlotConfig(lap_start, lap_length, 512, 1, 1)
    state = model.IngestState()
    for i, beat in enumerate(lane_beats(70)):
        model.ingest([0] * 64, cfg, [beat], state)
        assert state.lap_overrun == (setting_beat is not None and i >= setting_beat), i


def test_discarded_beat_sets_no_overrun():
    cfg = model.SlotConfig(504, 512, 512, 1, 0)
    state = model.IngestState()
    start = lane_beats(1)
    words = model.ingest([0] * 64, cfg, start + start, state, locked=True)
    assert not state.lap_overrun
    words = model.ingest(words, cfg, [(0, 0, start[0][2])], state)
    assert not state.lap_overrun
    assert words == [0] * 64
    assert state.discards == 3

    words = model.ingest(words, cfg, start, state)
    assert state.lap_overrun
    assert words[63] != 0


def test_register_id_of_each_metal_revision():
    assert model.register_id(0) == 0x42434431
    assert model.register_id(1) == 0x42434433


@pytest.mark.parametrize("job", ["nr", "lte"])
def test_result_ignores_stale_slot_contents(job):
    rng = random.Random(9)
    stale = [int(rng.random() * 2 ** 32) << 32 | int(rng.random() * 2 ** 32) for _ in range(64)]
    results = []
    for slot_words in (None, stale):
        if job == "nr":
            _, syndrome, words, cfg, table = nr_job(64, 432, 0xFFFF, -3.0, 3, slot_words)
            results.append(model.decode_job(model.JOB_NR_PDCCH, 64, syndrome, words, cfg, table))
        else:
            _, syndrome, words, cfg = lte_job(43, 72, 0xFFFF, 1.0, 3, slot_words)
            results.append(model.decode_job(model.JOB_LTE_PDCCH, 43, syndrome, words, cfg))
    assert results[0] == results[1]


# viterbi

@pytest.mark.parametrize("K", [24, 40, 43, 57, 64])
def test_viterbi_recovers_clean_codeword(K):
    rng = random.Random(K)
    bits = model.lte_attach_crc(model.random_bits(K - 16, rng), 0xFFFF)
    streams = model.conv_encode(bits)
    triples = [tuple(-40 if streams[i][t] else 40 for i in range(3)) for t in range(K)]
    result = model.viterbi_decode(triples, K, 0xFFFF)
    assert result.verdict == model.VERDICT_PASS
    assert result.bits == value_of(bits)


def unbounded_viterbi(triples, K):
    metrics = [0] * 64
    decisions = []
    for step in range(3 * K):
        llr = triples[step % K]
        new_metrics, bits = [], []
        for s in range(64):
            sums = []
            for predecessor in (2 * (s % 32), 2 * (s % 32) + 1):
                outputs = model.conv_outputs((s >> 5) << 6 | predecessor)
                branch = sum(min(abs(x), 63) for x, o in zip(llr, outputs) if o != (x < 0))
                sums.append(metrics[predecessor] + branch)
            bits.append(1 if sums[1] < sums[0] else 0)
            new_metrics.append(min(sums))
        metrics = new_metrics
        decisions.append(bits)
    state = metrics.index(min(metrics))
    decoded = 0
    for step in range(3 * K - 1, K - 1, -1):
        if step < 2 * K:
            decoded |= (state >> 5) << (step - K)
        state = 2 * (state % 32) + decisions[step][state]
    return decoded, max(metrics)


@pytest.mark.parametrize("seed, span", [(0, 127), (1, 127), (2, 127), (3, 1), (4, 1), (5, 2)])
def test_viterbi_matches_unbounded_metrics(seed, span):
    # wide noise wraps the metrics around 4096 several times, narrow noise makes many ties
    K = 64
    rng = random.Random(seed)
    triples = [tuple(rng.randrange(-span, span + 1) for _ in range(3)) for _ in range(K)]
    decoded, largest = unbounded_viterbi(triples, K)
    assert largest >= 4096 or span < 100
    assert model.viterbi_decode(triples, K, 0).bits == decoded


@pytest.mark.parametrize("K", [40, 43, 64])
def test_lte_trellis_copy_holds_coded_bits(K):
    rng = random.Random(K)
    bits = model.lte_attach_crc(model.random_bits(K - 16, rng), 0)
    cfg = model.lte_slot_config(K, 3 * K)
    llrs = [-20 if bit else 20 for bit in model.lte_encode(bits, 3 * K)]
    words = model.ingest([0] * 64, cfg, model.make_beats(llrs, cfg.lap_length))
    copy = model.lte_trellis_words(words, cfg, K)
    streams = model.conv_encode(bits)
    assert len(copy) == (K + 1) // 2
    for t in range(K):
        for i in range(3):
            assert model.lane(copy[t // 2], 4 * (t % 2) + i) == (-20 if streams[i][t] else 20)
    assert all(model.lane(word, 3) == 0 and model.lane(word, 7) == 0 for word in copy)


@pytest.mark.parametrize("K, E", [(40, 480), (43, 72), (43, 144), (64, 288)])
def test_lte_round_trip(K, E):
    bits, syndrome, words, cfg = lte_job(K, E, 0x5555, 4.0, K + E)
    result = model.decode_job(model.JOB_LTE_PBCH, K, syndrome, words, cfg)
    assert result.verdict == model.VERDICT_PASS
    assert result.bits == value_of(bits)


# corrupted syndromes

@pytest.mark.parametrize("flip", [1, 1 << 15, 1 << 23])
def test_nr_wrong_syndrome_fails(flip):
    bits, syndrome, words, cfg, table = nr_job(64, 864, 0xFFFF, 6.0, 1)
    result = model.decode_job(model.JOB_NR_PDCCH, 64, syndrome ^ flip, words, cfg, table)
    assert result.verdict == model.VERDICT_FAIL


@pytest.mark.parametrize("flip", [1, 1 << 15])
def test_lte_wrong_syndrome_fails(flip):
    bits, syndrome, words, cfg = lte_job(43, 144, 0xFFFF, 6.0, 1)
    result = model.decode_job(model.JOB_LTE_PDCCH, 43, syndrome ^ flip, words, cfg)
    assert result.verdict == model.VERDICT_FAIL


# cycle budget

def test_longest_nr_job_within_budget():
    assert model.unstalled_cycles(model.JOB_NR_PDCCH, 96) <= 2200


# descriptor ranges of release 1.1

@pytest.mark.parametrize("job_type", [model.JOB_NR_PBCH, model.JOB_NR_PDCCH])
@pytest.mark.parametrize("K, table, rejected", [
    (0, 256, True),
    (31, 256, True),
    (32, 256, False),
    (96, 256, False),
    (97, 256, True),
    (127, 256, True),
    (56, 0, True),
    (56, 255, True),
    (56, 256, False),
    (32, 488, False),
    (32, 489, True),
    (33, 487, False),
    (33, 488, True),
    (95, 456, False),
    (95, 457, True),
    (96, 456, False),
    (96, 457, True),
    (64, 511, True),
])
def test_nr_descriptor_ranges(job_type, K, table, rejected):
    assert model.descriptor_rejected(job_type, K, table) == rejected


@pytest.mark.parametrize("job_type", [model.JOB_LTE_PBCH, model.JOB_LTE_PDCCH])
@pytest.mark.parametrize("K, rejected", [
    (0, True), (23, True), (24, False), (64, False), (65, True), (127, True),
])
@pytest.mark.parametrize("table", [0, 255, 511])
def test_lte_descriptor_ranges(job_type, K, rejected, table):
    assert model.descriptor_rejected(job_type, K, table) == rejected


def test_nr_table_ends_at_word_511():
    for K in range(32, 97):
        last = 511 - 7 - (K + 1) // 2
        assert not model.descriptor_rejected(model.JOB_NR_PDCCH, K, last)
        assert model.descriptor_rejected(model.JOB_NR_PDCCH, K, last + 1)


def test_cases_are_accepted_in_every_table_area():
    for path in sorted(CASE_DIR.glob("*.case")):
        case = read_case(path)
        for slot in range(8):
            table = 256 + 64 * (slot % 4) if case["type"] < model.JOB_LTE_PBCH else 0
            assert not model.descriptor_rejected(case["type"], case["k"], table), (path.name, slot)


def test_block_start_case_has_information_where_a_mask_word_is_first_read():
    case = read_case(CASE_DIR / "nr_hwpath_block_start_k56_e864.case")
    mask = case["table"][:8]
    assert sum(bin(word).count("1") for word in mask) == case["k"]
    blocks = [m for m in range(1, 8) if mask[m] & 0b110 and not mask[m - 1] & 0b110]
    assert blocks == [3, 5]


# committed case files

def test_case_files_match_generator(tmp_path):
    names = gen_cases.write_cases(tmp_path)
    on_disk = sorted(path.name for path in CASE_DIR.glob("*.case"))
    assert on_disk == names
    for name in names + ["index.txt", gen_cases.LAPS_FILE]:
        assert (CASE_DIR / name).read_text() == (tmp_path / name).read_text(), name


# cases built by the 3gpp chain

def read_case(path):
    records = [line.split() for line in path.read_text().splitlines() if line and line[0] != "#"]
    case = {"tx": []}
    i = 0
    while records[i][0] != "end":
        key = records[i][0]
        if key == "table":
            count = int(records[i][1])
            case["table"] = [int(record[0], 16) for record in records[i + 1:i + 1 + count]]
            i += count
        elif key == "tx":
            count = int(records[i][2])
            beats = [(int(a), int(b), int(c, 16)) for a, b, c in records[i + 1:i + 1 + count]]
            case["tx"].append((int(records[i][1], 16), beats))
            i += count
        elif key == "result":
            count = int(records[i][4])
            case["result"] = [int(value) for value in records[i][1:4]]
            case["payload"] = [int(record[0], 16) for record in records[i + 1:i + 1 + count]]
            i += count
        elif key in ("type", "k", "unstalled"):
            case[key] = int(records[i][1])
        elif key == "syndrome":
            case[key] = int(records[i][1], 16)
        i += 1
    return case


@pytest.mark.parametrize("spec", nr_chain.CASES, ids=lambda spec: spec.name)
def test_3gpp_case_decodes_bit_exact(spec):
    case = read_case(CASE_DIR / (spec.name + ".case"))
    words = [0] * 64
    for cfg, beats in case["tx"]:
        words = model.ingest(words, cfg, beats)
    result = model.decode_job(case["type"], case["k"], case["syndrome"], words, cfg, case["table"])
    assert [result.verdict, result.path, result.metric] == case["result"]
    assert result.payload == case["payload"]
    assert case["unstalled"] == model.unstalled_cycles(spec.job_type, spec.K)

    # the decoded bits are those the chain encoded, with the syndrome the standard gives
    _, entries, bits, syndrome, _ = spec.codeword(random.Random(spec.seed))
    assert result.verdict == model.VERDICT_PASS
    assert result.bits == value_of(bits)
    assert case["table"] == model.build_table(*nr_chain.standard_table(spec.K, spec.E))
    if spec.scramble is not None:
        assert syndrome == model.nr_pdcch_syndrome(spec.K, spec.scramble)
        assert bits == model.nr_attach_crc(bits[:spec.K - 24], spec.scramble)


def test_3gpp_cases_take_n512():
    for spec in nr_chain.CASES:
        assert nr_chain.mother_code_length(spec.K, spec.E) == 512
    assert nr_chain.mother_code_length(96, 200) == 256
    assert nr_chain.mother_code_length(32, 216) == 256
    with pytest.raises(ValueError, match="N = 256"):
        nr_chain.standard_table(96, 200)


def test_dci_size_for_coreset0_of_48_prbs():
    assert nr_chain.dci_1_0_si_rnti_bits(48) == 39
    assert nr_chain.dci_1_0_si_rnti_bits(24) == 37
    assert nr_chain.DCI_K == 63
    assert all(spec.K == 63 for spec in nr_chain.CASES if spec.job_type == model.JOB_NR_PDCCH)


@pytest.mark.parametrize("K, E", [(56, 864), (63, 432), (63, 864), (63, 1728)])
def test_3gpp_table_model_and_py3gpp_agree(K, E):
    mask_bits, entries = nr_chain.standard_table(K, E)
    assert sum(mask_bits) == K
    assert sorted(q for q, _ in entries) == list(range(K))
    rng = random.Random(K + E)
    for _ in range(4):
        if K == 56:
            bits, reference = nr_chain.pbch_chain(rng)
        else:
            payload = [int(rng.random() * 2) for _ in range(K - 24)]
            bits = nr_chain.dci_bits(payload, rng.randrange(1 << 16))
            reference = nr_chain.reference_codeword(bits, E)
        assert nr_chain.checked_codeword(bits, E, mask_bits, entries, reference) == reference


def wrong_tables(K, E, bits):
    mask_bits, entries = nr_chain.standard_table(K, E)
    swapped = list(entries)
    i = next(i for i in range(K - 1) if bits[entries[i][0]] != bits[entries[i + 1][0]])
    swapped[i], swapped[i + 1] = swapped[i + 1], swapped[i]
    # move a position that carries a one onto the frozen position below it
    positions = [u for u in range(512) if mask_bits[u]]
    u = next(u for u, (q, _) in zip(positions, entries) if bits[q] and not mask_bits[u - 1])
    moved = list(mask_bits)
    moved[u - 1], moved[u] = 1, 0
    return [(mask_bits, swapped), (moved, entries), model.nr_table(K, E)]


@pytest.mark.parametrize("K, E", [(56, 864), (63, 432)])
def test_3gpp_wrong_table_is_caught(K, E):
    rng = random.Random(7)
    bits = nr_chain.dci_bits([int(rng.random() * 2) for _ in range(K - 24)], 0xFFFF)
    reference = nr_chain.reference_codeword(bits, E)
    for mask_bits, entries in wrong_tables(K, E, bits):
        with pytest.raises(ValueError, match="differs from py3gpp"):
            nr_chain.checked_codeword(bits, E, mask_bits, entries, reference)


def test_py3gpp_is_not_used_where_puncturing_freezes_information():
    assert set(nr_chain.information_set(104, 292)) != nr_chain.most_reliable(104)
    with pytest.raises(ValueError, match="cannot encode"):
        nr_chain.reference_codeword([0] * 104, 292)
