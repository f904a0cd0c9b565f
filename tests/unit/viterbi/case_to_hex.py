import argparse
import glob
import importlib
import os
import random
import sys

LINES_PER_CASE = 104


def read_case(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    case = {"tx": []}
    index = 0
    while index < len(lines):
        fields = lines[index]
        index += 1
        if fields[0] == "case":
            case["name"] = fields[1]
        elif fields[0] == "type":
            case["type"] = int(fields[1])
        elif fields[0] == "k":
            case["k"] = int(fields[1])
        elif fields[0] == "syndrome":
            case["syndrome"] = int(fields[1], 16)
        elif fields[0] == "table":
            index += int(fields[1])
        elif fields[0] == "tx":
            count = int(fields[2])
            beats = [(int(f[0]), int(f[1]), int(f[2], 16)) for f in lines[index:index + count]]
            case["tx"].append((int(fields[1], 16), beats))
            index += count
        elif fields[0] == "result":
            case["verdict"] = int(fields[1])
            case["path"] = int(fields[2])
            case["metric"] = int(fields[3])
            words = int(fields[4])
            case["payload"] = [int(f[0], 16) for f in lines[index:index + words]]
            index += words
        elif fields[0] == "slot":
            index += int(fields[1])
        elif fields[0] == "unstalled":
            case["unstalled"] = int(fields[1])
        elif fields[0] == "end":
            break
        else:
            raise ValueError(f"{path}: unexpected record {fields[0]}")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--model", default="model")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.abspath(arguments.model))
    model = importlib.import_module("bcd_model")
    generator = random.Random(arguments.seed)

    cases = [read_case(path) for path in sorted(glob.glob(os.path.join(arguments.cases, "*.case")))]
    cases = [case for case in cases if case["type"] in (2, 3)]
    if not cases:
        sys.exit(f"no lte cases in {arguments.cases}")

    records = [len(cases)]
    for case in cases:
        k = case["k"]
        slot_cfg = case["tx"][-1][0]
        lap_length = (slot_cfg >> 10) & 0x3FF
        fill_end = (slot_cfg >> 20) & 0x3FF
        words = [0] * 64
        state = model.IngestState()
        for tx_cfg, beats in case["tx"]:
            words = model.ingest(words, tx_cfg, beats, state)
        triples = model.lte_reorder(list(words), slot_cfg, k)

        # positions that were never received and the unused words get noise, which the decoder must ignore
        for position in range(min(fill_end, 192), 192):
            words[position // 8] &= ~(0xFF << (8 * (position % 8)))
            words[position // 8] |= generator.getrandbits(8) << (8 * (position % 8))
        for word in range(24, 64):
            words[word] = generator.getrandbits(64)

        expected = words[32:]
        for step, triple in enumerate(triples):
            for stream, value in enumerate(triple):
                lane = stream + 4 * (step % 2)
                expected[step // 2] &= ~(0xFF << (8 * lane))
                expected[step // 2] |= (value & 0xFF) << (8 * lane)

        records += [k, generator.randrange(8), case["syndrome"], lap_length, fill_end, case["type"]]
        records += [case["verdict"] | case["path"] << 8 | case["metric"] << 16, case["payload"][0]]
        records += words + expected

    assert len(records) == 1 + LINES_PER_CASE * len(cases)
    with open(arguments.output, "w") as handle:
        handle.writelines(f"{value:016x}\n" for value in records)
    print(f"{len(cases)} lte cases written to {arguments.output}")


if __name__ == "__main__":
    main()
