#!/usr/bin/env python3
"""Write the decoder test cases into tests/cases from the reference model."""

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

# keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import bcd_model as model  # noqa: E402
import nr_chain  # noqa: E402

SI_RNTI = 0xFFFF
C_RNTI = 0x4601
LTE_PBCH_FOUR_PORTS = 0x5555

DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class CaseSpec:
    name: str
    job_type: int
    K: int
    E: int
    snrs: tuple
    seed: int
    verdict: int
    scramble: int | None = None
    hardware_path: str = ""
    random_bits: bool = False
    first_alone: int | None = None
    path: int | None = None
    paired_frozen: bool = False
    block_start: bool = False


PASS = model.VERDICT_PASS
FAIL = model.VERDICT_FAIL
NR_PBCH = model.JOB_NR_PBCH
NR_PDCCH = model.JOB_NR_PDCCH
LTE_PBCH = model.JOB_LTE_PBCH
LTE_PDCCH = model.JOB_LTE_PDCCH

CASES = [
    # nr pbch
    CaseSpec("nr_pbch_k56_e864_clean", NR_PBCH, 56, 864, (6.0,), 11, PASS),
    CaseSpec("nr_pbch_k56_e864_m11db", NR_PBCH, 56, 864, (-11.0,), 0, PASS),
    CaseSpec("nr_pbch_k56_e864_m13db_path1", NR_PBCH, 56, 864, (-13.0,), 2, PASS),
    CaseSpec("nr_pbch_k56_e864_m13db_fail", NR_PBCH, 56, 864, (-13.0,), 0, FAIL),

    # nr pdcch for sib1
    CaseSpec("nr_pdcch_k64_al4_e432", NR_PDCCH, 64, 432, (-4.0,), 21, PASS, SI_RNTI),
    CaseSpec("nr_pdcch_k64_al8_e864", NR_PDCCH, 64, 864, (-7.0,), 22, PASS, SI_RNTI),
    CaseSpec("nr_pdcch_k64_al16_e1728", NR_PDCCH, 64, 1728, (-10.0,), 23, PASS, SI_RNTI),
    CaseSpec("nr_pdcch_k61_al8_e864", NR_PDCCH, 61, 864, (-5.0,), 24, PASS, SI_RNTI),
    CaseSpec("nr_pdcch_k67_al4_e432", NR_PDCCH, 67, 432, (-3.0,), 25, PASS, SI_RNTI),
    CaseSpec("nr_pdcch_k96_e864", NR_PDCCH, 96, 864, (-6.0,), 26, PASS, C_RNTI),
    CaseSpec("nr_pdcch_k64_al4_e432_2tx", NR_PDCCH, 64, 432, (-8.0, -8.0), 1, PASS, SI_RNTI,
             first_alone=FAIL),

    # nr list decoding at low snr, where the chosen path descends from paths other than 0
    CaseSpec("nr_list_pbch_k56_e864_sc_fails", NR_PBCH, 56, 864, (-12.0,), 103, PASS, path=0),
    CaseSpec("nr_list_pbch_k56_e864_path2", NR_PBCH, 56, 864, (-14.0,), 433, PASS, path=2),
    CaseSpec("nr_list_pbch_k56_e864_path3", NR_PBCH, 56, 864, (-14.0,), 552, PASS, path=3),
    CaseSpec("nr_list_pbch_k56_e864_fail", NR_PBCH, 56, 864, (-14.0,), 100, FAIL),
    CaseSpec("nr_list_pdcch_k32_al2_e216_path1", NR_PDCCH, 32, 216, (-9.5,), 225, PASS, SI_RNTI,
             path=1),
    CaseSpec("nr_list_pdcch_k32_al2_e216_path2", NR_PDCCH, 32, 216, (-8.0,), 213, PASS, SI_RNTI,
             path=2),
    CaseSpec("nr_list_pdcch_k32_al2_e216_path3", NR_PDCCH, 32, 216, (-10.0,), 625, PASS, SI_RNTI,
             path=3),
    CaseSpec("nr_list_pdcch_k32_al2_e216_fail", NR_PDCCH, 32, 216, (-10.0,), 410, FAIL, SI_RNTI),
    CaseSpec("nr_list_pdcch_k64_al4_e432_path2", NR_PDCCH, 64, 432, (-9.0,), 403, PASS, SI_RNTI,
             path=2),
    CaseSpec("nr_list_pdcch_k64_al4_e432_path3", NR_PDCCH, 64, 432, (-9.0,), 418, PASS, SI_RNTI,
             path=3),
    CaseSpec("nr_list_pdcch_k64_al4_e432_fail", NR_PDCCH, 64, 432, (-8.5,), 206, FAIL, SI_RNTI),
    CaseSpec("nr_list_pdcch_k64_al8_e864_path1", NR_PDCCH, 64, 864, (-11.0,), 229, PASS, SI_RNTI,
             path=1),
    CaseSpec("nr_list_pdcch_k96_e432_path1", NR_PDCCH, 96, 432, (-6.0,), 213, PASS, C_RNTI, path=1),
    CaseSpec("nr_list_pdcch_k96_e432_path2", NR_PDCCH, 96, 432, (-6.5,), 580, PASS, C_RNTI, path=2),
    CaseSpec("nr_list_pdcch_k96_e432_path3", NR_PDCCH, 96, 432, (-7.0,), 2042, PASS, C_RNTI, path=3),
    CaseSpec("nr_list_pdcch_k96_e432_fail", NR_PDCCH, 96, 432, (-7.0,), 207, FAIL, C_RNTI),
    CaseSpec("nr_list_pbch_k96_e1728_path2", NR_PBCH, 96, 1728, (-13.0,), 201, PASS, path=2),
    CaseSpec("nr_list_pbch_k96_e1728_path3", NR_PBCH, 96, 1728, (-13.5,), 564, PASS, path=3),
    CaseSpec("nr_list_pbch_k96_e1728_fail", NR_PBCH, 96, 1728, (-13.0,), 204, FAIL),

    # nr hardware paths
    CaseSpec("nr_hwpath_pairs_k56_e864", NR_PBCH, 56, 864, (-12.0,), 30, PASS, path=3,
             hardware_path="each information bit at an odd position whose even neighbour is frozen is moved "
                           "to that neighbour, so that frozen odd leaves follow information bits",
             paired_frozen=True),
    CaseSpec("nr_hwpath_block_start_k56_e864", NR_PBCH, 56, 864, (-3.0,), 33, PASS,
             hardware_path="the two lowest information bits of each 64-leaf block whose block below "
                           "carries none are moved to its leaves 1 and 2, read from the block's mask word",
             block_start=True),
    CaseSpec("nr_hwpath_shorten_k96_e200", NR_PBCH, 96, 200, (1.0,), 31, PASS,
             hardware_path="N = 256 by the NR rules for K = 96 and E = 200, "
                           "decoded here with N = 512 to exercise shortening"),
    CaseSpec("nr_hwpath_noise_k64_e1728_2tx", NR_PDCCH, 64, 1728, (6.0, 6.0), 32, FAIL, SI_RNTI,
             hardware_path="random bits instead of a codeword, so that the sums and the "
                           "path metrics saturate",
             random_bits=True),

    # lte pbch
    CaseSpec("lte_pbch_k40_e480", LTE_PBCH, 40, 480, (-6.0,), 41, PASS, LTE_PBCH_FOUR_PORTS),
    CaseSpec("lte_pbch_k40_e480_fail", LTE_PBCH, 40, 480, (-12.0,), 0, FAIL, LTE_PBCH_FOUR_PORTS),

    # lte pdcch
    CaseSpec("lte_pdcch_k43_e72", LTE_PDCCH, 43, 72, (0.0,), 51, PASS, SI_RNTI),
    CaseSpec("lte_pdcch_k43_e144", LTE_PDCCH, 43, 144, (-1.0,), 52, PASS, SI_RNTI),
    CaseSpec("lte_pdcch_k43_e72_ties_fail", LTE_PDCCH, 43, 72, (-10.0,), 0, FAIL, SI_RNTI),
    CaseSpec("lte_pdcch_k43_e576", LTE_PDCCH, 43, 576, (-8.0,), 53, PASS, SI_RNTI),
    CaseSpec("lte_pdcch_k64_e288", LTE_PDCCH, 64, 288, (-3.0,), 54, PASS, C_RNTI),
]

# nr cases built by the 3gpp chain, each with its own table
CASES += nr_chain.CASES


@dataclass
class LapSpec:
    name: str
    slot: int
    cfg: model.SlotConfig
    beats: tuple
    seed: int
    text: str


# slot contents after laps that run past position 511 or end exactly at 512, for STATUS[24]
LAPS_FILE = "lap_overrun.laps"

LAPS = [
    LapSpec("nr_start256_length300", 1, model.SlotConfig(256, 300, 512, 0, 0), (40,), 71,
            "NR, lap start 256, lap length 300: the first lap runs on from 504 to 0"),
    LapSpec("lte_start504_length512", 6, model.SlotConfig(504, 512, 512, 1, 1), (12, 3), 72,
            "LTE with keep, lap start 504, lap length 512: each transmission runs on from its first beat"),
    LapSpec("nr_start504_length16", 4, model.SlotConfig(504, 16, 512, 0, 0), (4,), 73,
            "NR, lap start 504, lap length 16: the lap would end at 520"),
    LapSpec("nr_start496_length17", 0, model.SlotConfig(496, 17, 512, 0, 0), (6,), 77,
            "NR, lap start 496, lap length 17: the lap would end at 513"),
    LapSpec("nr_start0_length512", 2, model.SlotConfig(0, 512, 512, 0, 0), (66,), 74,
            "NR, lap start 0, lap length 512: the lap ends at 512 and the second one sums"),
    LapSpec("nr_start256_length256", 5, model.SlotConfig(256, 256, 512, 0, 1), (34,), 75,
            "NR with keep, lap start 256, lap length 256: the lap ends at 512"),
    LapSpec("lte_start504_length8", 3, model.SlotConfig(504, 8, 512, 1, 0), (3,), 76,
            "LTE, lap start 504, lap length 8: every beat ends its lap at 512"),
    LapSpec("lte_start496_length12", 7, model.SlotConfig(496, 12, 512, 1, 1), (5,), 78,
            "LTE with keep, lap start 496, lap length 12: the beat at 504 passes the lap's end at 508"),
]


def hex_word(value, digits):
    return format(value, "0{}x".format(digits))


def bits_value(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def describe(spec, mode):
    kind = ["NR PBCH", "NR PDCCH", "LTE PBCH", "LTE PDCCH"][spec.job_type]
    text = "{}, K = {}, E = {}".format(kind, spec.K, spec.E)
    if mode:
        text += " ({})".format(mode)
    if spec.scramble is not None:
        label = "antenna mask" if spec.job_type == LTE_PBCH else "RNTI"
        text += ", {} 0x{:04x}".format(label, spec.scramble)
    snrs = ", ".join("{:+.1f}".format(snr) for snr in spec.snrs)
    text += ", Es/N0 {} dB, seed {}".format(snrs, spec.seed)
    return text


def pair_with_frozen(mask_bits):
    # moving a bit down by one keeps the ascending order of the positions, so the entries still fit
    mask = list(mask_bits)
    for u in range(1, len(mask), 2):
        if mask[u] and not mask[u - 1]:
            mask[u], mask[u - 1] = 0, 1
    return mask


def move_to_block_start(mask_bits):
    # the lowest bits of a block move down inside it, so the entries keep their order
    mask = list(mask_bits)
    for block in range(1, len(mask) // 64):
        base = 64 * block
        if any(mask[base - 64:base]):
            continue
        lowest = [u for u in range(base, base + 64) if mask[u]][:2]
        for u in lowest:
            mask[u] = 0
        for offset in range(len(lowest)):
            mask[base + 1 + offset] = 1
    return mask


def build_case(spec):
    rng = random.Random(spec.seed)
    K = spec.K
    nr = spec.job_type < LTE_PBCH
    lines = ["# generated by model/gen_cases.py, do not edit"]

    # codeword
    if nr and hasattr(spec, "codeword"):
        mask_bits, entries, bits, syndrome, coded = spec.codeword(rng)
        table = model.build_table(mask_bits, entries)
        mode = model.nr_rate_mode(K, spec.E)
    elif nr:
        mask_bits, entries = model.nr_table(K, spec.E)
        if spec.paired_frozen:
            mask_bits = pair_with_frozen(mask_bits)
        if spec.block_start:
            mask_bits = move_to_block_start(mask_bits)
        table = model.build_table(mask_bits, entries)
        bits = model.nr_attach_crc(model.random_bits(K - 24, rng), spec.scramble)
        if spec.scramble is None:
            syndrome = 0
        else:
            syndrome = model.nr_pdcch_syndrome(K, spec.scramble)
        coded = model.nr_encode(bits, spec.E, mask_bits, entries)
        mode = model.nr_rate_mode(K, spec.E)
    else:
        table = []
        scramble = spec.scramble or 0
        bits = model.lte_attach_crc(model.random_bits(K - 16, rng), scramble)
        syndrome = scramble
        coded = model.lte_encode(bits, spec.E)
        mode = "fill end {}".format(spec.E) if spec.E < 3 * K else ""
    if spec.random_bits:
        coded = model.random_bits(spec.E, rng)

    lines.append("# " + describe(spec, mode))
    if spec.hardware_path:
        lines.append("# hardware-path case, not a standard configuration: " + spec.hardware_path)
    lines += ["case " + spec.name,
              "type {}".format(spec.job_type),
              "k {}".format(K),
              "syndrome " + hex_word(syndrome, 6),
              "table {}".format(len(table))]
    lines += [hex_word(word, 16) for word in table]

    # transmissions
    words = [0] * model.SLOT_WORDS
    results = []
    for index, snr in enumerate(spec.snrs):
        keep = 1 if index else 0
        if nr:
            cfg = model.nr_slot_config(K, spec.E, keep)
        else:
            cfg = model.lte_slot_config(K, spec.E, keep)
        beats = model.make_beats(model.awgn_llrs(coded, snr, rng), cfg.lap_length)
        lines.append("tx {} {}".format(hex_word(cfg.word(), 8), len(beats)))
        lines += ["{} {} {}".format(start, end, hex_word(data, 12)) for start, end, data in beats]
        words = model.ingest(words, cfg, beats)
        results.append(model.decode_job(spec.job_type, K, syndrome, words, cfg, table))

    # expected result
    result = results[-1]
    if result.verdict != spec.verdict:
        raise ValueError("{}: verdict {} instead of {}".format(spec.name, result.verdict, spec.verdict))
    if result.verdict == PASS and result.bits != bits_value(bits):
        raise ValueError("{}: passed with wrong bits".format(spec.name))
    if spec.path is not None and result.path != spec.path:
        raise ValueError("{}: chosen path {} instead of {}".format(spec.name, result.path, spec.path))
    if spec.first_alone is not None and results[0].verdict != spec.first_alone:
        raise ValueError("{}: first transmission alone gives verdict {}".format(
            spec.name, results[0].verdict))

    lines.append("result {} {} {} {}".format(result.verdict, result.path, result.metric,
                                             len(result.payload)))
    lines += [hex_word(word, 16) for word in result.payload]
    lines.append("unstalled {}".format(model.unstalled_cycles(spec.job_type, K)))

    # lte slot words that the job defines: the received part of the buffer and the trellis copy
    if not nr:
        received = -(-cfg.fill_end // 8)
        copy = model.lte_trellis_words(words, cfg, K)
        lines.append("slot {}".format(received + len(copy)))
        lines += ["{} {}".format(w, hex_word(words[w], 16)) for w in range(received)]
        lines += ["{} {}".format(32 + w, hex_word(word, 16)) for w, word in enumerate(copy)]
    lines.append("end")
    return "\n".join(lines) + "\n", result


def build_laps():
    """Each transmission starts with STATUS[24] clear and gives it after every beat."""
    lines = ["# generated by model/gen_cases.py, do not edit"]
    for spec in LAPS:
        rng = random.Random(spec.seed)
        words = []
        for _ in range(model.SLOT_WORDS):
            word = 0
            for j in range(8):
                word |= (rng.randint(-model.LLR_MAX, model.LLR_MAX) & 0xFF) << (8 * j)
            words.append(word)
        lines += ["# " + spec.text,
                  "lap " + spec.name,
                  "slot {}".format(spec.slot),
                  "words {}".format(len(words))]
        lines += [hex_word(word, 16) for word in words]
        for count in spec.beats:
            lines.append("tx {} {}".format(hex_word(spec.cfg.word(), 8), count))
            state = model.IngestState()
            for i in range(count):
                beat = (int(i == 0), int(i == count - 1), rng.getrandbits(48))
                words = model.ingest(words, spec.cfg, [beat], state)
                lines.append("{} {} {} {}".format(beat[0], beat[1], hex_word(beat[2], 12),
                                                  int(state.lap_overrun)))
        lines.append("expect {}".format(len(words)))
        lines += [hex_word(word, 16) for word in words]
        lines.append("end")
    return "\n".join(lines) + "\n"


def write_cases(out_dir, verbose=False):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    names = set()
    for spec in CASES:
        text, result = build_case(spec)
        path = out_dir / (spec.name + ".case")
        path.write_text(text)
        names.add(path.name)
        if verbose:
            print("{:34s} verdict {} path {} metric {:4d}".format(
                spec.name, result.verdict, result.path, result.metric))

    # stale cases from an older list
    for path in out_dir.glob("*.case"):
        if path.name not in names:
            path.unlink()

    # list for the testbench, which cannot read a directory
    index = "".join(spec.name + "\n" for spec in CASES)
    (out_dir / "index.txt").write_text(index)
    (out_dir / LAPS_FILE).write_text(build_laps())
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="output directory")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()
    write_cases(args.out, args.verbose)


if __name__ == "__main__":
    main()
