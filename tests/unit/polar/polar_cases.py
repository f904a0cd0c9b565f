#!/usr/bin/env python3
"""Turn the NR model cases, plus seeded random jobs, into the polar unit bench's hex file."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import bcd_model as model  # noqa: E402


def read_case(path):
    lines = [line.split() for line in path.read_text().splitlines()
             if line and not line.startswith("#")]
    case = {"tx": []}
    i = 0
    while i < len(lines):
        key = lines[i]
        if key[0] == "type":
            case["type"] = int(key[1])
        elif key[0] == "k":
            case["k"] = int(key[1])
        elif key[0] == "syndrome":
            case["syndrome"] = int(key[1], 16)
        elif key[0] == "table":
            count = int(key[1])
            case["table"] = [int(lines[i + 1 + j][0], 16) for j in range(count)]
            i += count
        elif key[0] == "tx":
            count = int(key[2])
            beats = [(int(b[0]), int(b[1]), int(b[2], 16)) for b in lines[i + 1:i + 1 + count]]
            case["tx"].append((int(key[1], 16), beats))
            i += count
        elif key[0] == "result":
            count = int(key[4])
            case["result"] = (int(key[1]), int(key[2]), int(key[3]))
            case["payload"] = [int(lines[i + 1 + j][0], 16) for j in range(count)]
            i += count
        i += 1
    return case


def job_from_case(case):
    words = [0] * model.SLOT_WORDS
    for cfg_word, beats in case["tx"]:
        words = model.ingest(words, cfg_word, beats)
    cfg = model.SlotConfig.from_word(case["tx"][-1][0])
    return {
        "type": case["type"], "k": case["k"], "syndrome": case["syndrome"],
        "cfg": cfg, "words": words, "table": case["table"],
        "expect": case["result"], "payload": case["payload"],
    }


def decode(job):
    mask_bits, entries = model.parse_table(job["table"], job["k"])
    llrs = model.nr_channel_llrs(job["words"], job["cfg"])
    return model.polar_decode(llrs, mask_bits, entries, job["syndrome"])


def random_job(rng, K, layout, minus_128=0.0):
    if layout == "dense_low":
        positions = list(range(K))
    elif layout == "dense_high":
        positions = list(range(512 - K, 512))
    else:
        positions = sorted(rng.sample(range(512), K))
    mask_bits = [0] * 512
    for u in positions:
        mask_bits[u] = 1
    order = list(range(K))
    rng.shuffle(order)
    entries = [(q, rng.getrandbits(24)) for q in order]
    lap_start = 8 * rng.randrange(0, 24) if rng.random() < 0.5 else 0
    # with -128 lanes, most of the slot reaches the decoder, so that pairs of them meet in the first f
    fill_end = rng.randrange(lap_start + (256 if minus_128 else 0), 513) if rng.random() < 0.5 else 512
    cfg = model.SlotConfig(lap_start, 512 - lap_start, fill_end, 0, 0)
    scale = rng.choice([20, 60, 127])
    words = []
    for _ in range(model.SLOT_WORDS):
        word = 0
        for j in range(8):
            # -128 only comes from the register port's bank window, never from the ingest
            value = -128 if minus_128 and rng.random() < minus_128 else rng.randint(-scale, scale)
            word |= (value & 0xFF) << (8 * j)
        words.append(word)
    job = {"type": rng.randrange(2), "k": K, "syndrome": rng.getrandbits(24), "cfg": cfg,
           "words": words, "table": model.build_table(mask_bits, entries)}
    # a syndrome that one of the paths meets, so that pass verdicts and path choices occur
    if rng.random() < 0.6:
        first = decode(job)
        syndrome = 0
        for q, column in entries:
            if (first.bits >> q) & 1:
                syndrome ^= column
        job["syndrome"] = syndrome
    return job


def uniform_job(K, value, d, lane_value):
    """All lanes at value but the one of codeword position d, with a PBCH table and syndrome 0."""
    words = [sum((value & 0xFF) << (8 * j) for j in range(8))] * model.SLOT_WORDS
    words[d // 8] = words[d // 8] & ~(0xFF << 8 * (d % 8)) | (lane_value & 0xFF) << 8 * (d % 8)
    mask_bits, entries = model.nr_table(K, 512)
    return {"type": model.JOB_NR_PBCH, "k": K, "syndrome": 0, "cfg": model.SlotConfig(0, 512, 512, 0, 1),
            "words": words, "table": model.build_table(mask_bits, entries)}


def minus_128_pairs(job):
    llrs = model.nr_channel_llrs(job["words"], job["cfg"])
    return sum(1 for d in range(256) if llrs[d] == llrs[d + 256] == -128)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--random", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minus-128", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    jobs = []
    for path in sorted(Path(args.cases).glob("*.case")):
        case = read_case(path)
        if case["type"] >= model.JOB_LTE_PBCH:
            continue
        job = job_from_case(case)
        result = decode(job)
        if (result.verdict, result.path, result.metric) != job["expect"] or \
                model.payload_words(result.bits, job["k"]) != job["payload"]:
            sys.exit("{}: model disagrees with the case file".format(path.name))
        job["name"] = path.stem
        jobs.append(job)

    rng = random.Random(args.seed)
    layouts = ["dense_low", "dense_high", "spread"]
    for n in range(args.random):
        K = [32, 96, 33, 95][n % 4] if n < 8 else rng.randrange(32, 97)
        job = random_job(rng, K, layouts[n % 3])
        job["name"] = "random_{}".format(n)
        jobs.append(job)

    # one lane at -128 among +20s gives metric 128 (f(-128, 20) is -20, then a frozen bit costs 20),
    # the same lane at -127 gives 127
    for lane_value, metric in ((-128, 128), (-127, 127)):
        job = uniform_job(96, 20, 301, lane_value)
        job["name"] = "minus_{}_among_20".format(-lane_value)
        if decode(job).metric != metric:
            sys.exit("{}: model metric {}, expected {}".format(job["name"], decode(job).metric, metric))
        jobs.append(job)

    # random jobs dense in -128 lanes, with pairs of -128 that meet in the first f
    for n in range(args.minus_128):
        density = [0.5, 0.25, 0.75, 0.2, 0.9, 0.5][n % 6]
        K = [96, 32, 64, 95, 33, 80][n % 6]
        job = random_job(rng, K, layouts[n % 3], density)
        if minus_128_pairs(job) == 0:
            sys.exit("minus_128_{}: no pair of -128 meets in the first f".format(n))
        job["name"] = "minus_128_{}_{}pct".format(n, round(100 * density))
        jobs.append(job)

    out = [str(len(jobs))]
    for job in jobs:
        result = decode(job)
        payload = model.payload_words(result.bits, job["k"]) + [0, 0]
        cfg = job["cfg"]
        out.append("{} {} {:06x} {} {} {} {} {} {}".format(
            job["type"], job["k"], job["syndrome"], cfg.lap_start, cfg.lap_length, cfg.fill_end,
            result.verdict, result.path, result.metric))
        out += ["{:016x}".format(word) for word in job["words"]]
        out.append(str(len(job["table"])))
        out += ["{:016x}".format(word) for word in job["table"]]
        out += ["{:016x}".format(word) for word in payload[:2]]
        print("{:36s} K {:2d} verdict {} path {} metric {:4d}".format(
            job["name"], job["k"], result.verdict, result.path, result.metric))
    Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
