"""Bit-exact reference model of the Lahti-BCD decoder bank.

The decoding functions follow the Interface document bit for bit. The
encoders and the channel further down exist to make test cases. Two of
their tables are stand-ins for the 3GPP ones, because the standard's
tables are not part of this project: the polar frozen set is built from
the polarization-weight order (beta = 2^(1/4)) instead of the standard's
reliability sequence, and the CRC interleaver is a fixed seeded
permutation (see ``crc_interleaver``). The hardware takes both as table
data (mask and original indices), so it is unaffected, but vectors from a
real NR capture need the standard's tables.
"""

import math
import random
from dataclasses import dataclass, field

# unstalled schedule of the rtl: engine length plus one edge from done to completion
C_NR_ENGINE = 1870
C_LTE_REORDER_PER_WORD = 9
C_LTE_FOLD_STEPS = 6
C_LTE_TRACEBACK_PER_STEP = 2
C_LTE_ENGINE_FIXED = 17
C_COMPLETION = 1

# the design's add-compare-select array size
ACS_UNITS = 32

N_POLAR = 512
METRIC_MAX = 4095
LLR_MAX = 127
SLOT_WORDS = 64
SLOT_POSITIONS = 8 * SLOT_WORDS

VERDICT_PASS = 0
VERDICT_FAIL = 1
VERDICT_ABORTED = 2

JOB_NR_PBCH = 0
JOB_NR_PDCCH = 1
JOB_LTE_PBCH = 2
JOB_LTE_PDCCH = 3

sub_block_pattern = [0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                     12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31]
sub_block_inverse = [sub_block_pattern.index(i) for i in range(32)]

lte_column_pattern = [1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
                      0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30]
lte_generators = [0o133, 0o171, 0o165]

CRC24C_POLY = 0x1B2B117
CRC16_POLY = 0x11021


def unstalled_cycles(job_type, K, acs_units=ACS_UNITS):
    if job_type < JOB_LTE_PBCH:
        return C_NR_ENGINE + K + C_COMPLETION
    reorder = C_LTE_REORDER_PER_WORD * -(-3 * K // 8)
    trellis = (3 * K + C_LTE_FOLD_STEPS) * (64 // acs_units)
    return reorder + trellis + C_LTE_TRACEBACK_PER_STEP * K + C_LTE_ENGINE_FIXED + C_COMPLETION


# slot configuration

@dataclass
class SlotConfig:
    lap_start: int = 0
    lap_length: int = 512
    fill_end: int = 512
    lte: int = 0
    keep: int = 0

    def word(self):
        return (self.lap_start | self.lap_length << 10
                | self.fill_end << 20 | self.lte << 30 | self.keep << 31)

    @classmethod
    def from_word(cls, value):
        return cls(value & 0x3FF, (value >> 10) & 0x3FF, (value >> 20) & 0x3FF,
                   (value >> 30) & 1, (value >> 31) & 1)


def _cfg(slot_cfg):
    if isinstance(slot_cfg, int):
        return SlotConfig.from_word(slot_cfg)
    return slot_cfg


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, limit=LLR_MAX):
    return max(-limit, min(limit, value))


def lane(word, j):
    return sign_extend(word >> (8 * j), 8)


# sub-block interleaver addressing

def nr_word(n):
    return 2 * sub_block_pattern[n // 16] + (n // 8) % 2


def nr_position(d):
    return 16 * sub_block_inverse[d // 16] + d % 16


def nr_interleave_index(n):
    """Codeword position carried at circular-buffer position n."""
    return 16 * sub_block_pattern[n // 16] + n % 16


# llr combiner

@dataclass
class IngestState:
    pos: int = 0
    first_lap: bool = True
    accepting: bool = False
    discards: int = 0
    lap_overrun: bool = False


def ingest(slot_words, slot_cfg, beats, state=None, locked=False):
    """Apply beats (start, end, llr_data) to a slot and return the new words.

    A transmission is taken only from an accepted start: beats of one whose
    start was discarded, or cut by a reset (a fresh state), are counted in
    state.discards up to its end.

    Positions are taken modulo 512. An accepted beat that takes the position
    past 511 without ending its lap sets state.lap_overrun, the sticky
    STATUS[24] of release 2.1, which only the caller clears.
    """
    cfg = _cfg(slot_cfg)
    words = list(slot_words)
    if state is None:
        state = IngestState()
    for start, end, data in beats:
        accepted = not locked and (start or state.accepting)
        state.accepting = not end and (accepted or (state.accepting and not start))
        if not accepted:
            state.discards += 1
            continue
        if start:
            state.pos = cfg.lap_start
            state.first_lap = True
        address = state.pos // 8 if cfg.lte else nr_word(state.pos)
        old = words[address]
        new = 0
        for j in range(8):
            value = sign_extend(data >> (6 * j), 6)
            if not (state.first_lap and not cfg.keep):
                value = saturate(value + lane(old, j))
            new |= (value & 0xFF) << (8 * j)
        words[address] = new
        state.pos += 8
        if state.pos >= cfg.lap_start + cfg.lap_length:
            state.pos = cfg.lap_start
            state.first_lap = False
        elif state.pos == SLOT_POSITIONS:
            state.pos = 0
            state.lap_overrun = True
    return words


# polar decoder

@dataclass
class PolarResult:
    verdict: int
    path: int
    metric: int
    bits: int


def nr_channel_llrs(slot_words, slot_cfg):
    cfg = _cfg(slot_cfg)
    llrs = []
    for d in range(N_POLAR):
        n = nr_position(d)
        if n < cfg.lap_start:
            llrs.append(0)
        elif n >= cfg.fill_end:
            llrs.append(LLR_MAX)
        else:
            llrs.append(lane(slot_words[d // 8], d % 8))
    return llrs


def f_min_sum(a, b):
    magnitude = min(abs(a), abs(b))
    return saturate(-magnitude if (a < 0) != (b < 0) else magnitude)


def g_sum(a, b, u):
    return saturate(b - a if u else b + a)


@dataclass
class _Path:
    llrs: list
    left_sums: list
    metric: int
    bits: int = 0
    syndrome: int = 0

    # the level lists are replaced and never changed in place, so a copy can share them
    def copy(self):
        return _Path(list(self.llrs), list(self.left_sums), self.metric, self.bits, self.syndrome)


def _leaf_llr(path, u, levels):
    # level s holds the llrs of the node of size 2^s on the way to leaf u
    if u == 0:
        top = levels
    else:
        top = (u & -u).bit_length()
        upper = path.llrs[top]
        m = len(upper) // 2
        left = path.left_sums[top - 1]
        path.llrs[top - 1] = [g_sum(upper[i], upper[i + m], left[i]) for i in range(m)]
        top -= 1
    for s in range(top, 0, -1):
        upper = path.llrs[s]
        m = len(upper) // 2
        path.llrs[s - 1] = [f_min_sum(upper[i], upper[i + m]) for i in range(m)]
    return path.llrs[0][0]


def _push_bit(path, u, bit, levels):
    sums = [bit]
    for s in range(levels):
        if not (u >> s) & 1:
            path.left_sums[s] = sums
            return
        left = path.left_sums[s]
        sums = [left[i] ^ sums[i] for i in range(len(sums))] + sums


def polar_decode(llrs, mask_bits, entries, syndrome):
    levels = len(llrs).bit_length() - 1
    root = _Path([None] * levels + [list(llrs)], [None] * levels, 0)
    paths = [root] + [_Path(list(root.llrs), list(root.left_sums), METRIC_MAX) for _ in range(3)]
    info = 0

    for u in range(len(llrs)):
        leaf = [_leaf_llr(path, u, levels) for path in paths]

        if not mask_bits[u]:
            for path, llr in zip(paths, leaf):
                if llr < 0:
                    path.metric = min(METRIC_MAX, path.metric - llr)
                _push_bit(path, u, 0, levels)
            continue

        candidates = []
        for p, (path, llr) in enumerate(zip(paths, leaf)):
            hard = 1 if llr < 0 else 0
            for bit in (0, 1):
                penalty = abs(llr) if bit != hard else 0
                candidates.append((min(METRIC_MAX, path.metric + penalty), 2 * p + bit))
        candidates.sort()

        q, column = entries[info]
        survivors = []
        for metric, index in candidates[:4]:
            path = paths[index // 2].copy()
            bit = index & 1
            path.metric = metric
            if bit:
                path.bits |= 1 << q
                path.syndrome ^= column
            _push_bit(path, u, bit, levels)
            survivors.append(path)
        paths = survivors
        info += 1

    matching = [p for p in range(4) if paths[p].syndrome == syndrome]
    verdict = VERDICT_PASS if matching else VERDICT_FAIL
    pool = matching if matching else range(4)
    chosen = min(pool, key=lambda p: (paths[p].metric, p))
    return PolarResult(verdict, chosen, paths[chosen].metric, paths[chosen].bits)


# job tables

def build_table(mask_bits, entries):
    words = []
    for m in range(8):
        words.append(sum(mask_bits[64 * m + b] << b for b in range(64)))
    halves = [(q & 0xFF) | (column & 0xFFFFFF) << 8 for q, column in entries]
    if len(halves) % 2:
        halves.append(0)
    for i in range(0, len(halves), 2):
        words.append(halves[i] | halves[i + 1] << 32)
    return words


def parse_table(words, K):
    mask_bits = [(words[u // 64] >> (u % 64)) & 1 for u in range(N_POLAR)]
    entries = []
    for i in range(K):
        half = (words[8 + i // 2] >> (32 * (i % 2))) & 0xFFFFFFFF
        entries.append((half & 0xFF, half >> 8))
    return mask_bits, entries


# viterbi decoder

@dataclass
class ViterbiResult:
    verdict: int
    bits: int


def lte_interleaver_columns(K):
    """Return, per interleaver output index, the step t it carries or None for a dummy."""
    rows = -(-K // 32)
    dummies = 32 * rows - K
    order = []
    for column in lte_column_pattern:
        for row in range(rows):
            index = 32 * row + column
            order.append(index - dummies if index >= dummies else None)
    return order


def lte_buffer_order(K):
    """List of (stream, step) for each circular-buffer position 0 .. 3K-1."""
    steps = [t for t in lte_interleaver_columns(K) if t is not None]
    return [(i, t) for i in range(3) for t in steps]


def lte_reorder(slot_words, slot_cfg, K):
    cfg = _cfg(slot_cfg)
    triples = [[0, 0, 0] for _ in range(K)]
    for n, (i, t) in enumerate(lte_buffer_order(K)):
        if n < cfg.fill_end:
            triples[t][i] = lane(slot_words[n // 8], n % 8)
    return [tuple(triple) for triple in triples]


def lte_trellis_words(slot_words, slot_cfg, K):
    """Slot words 32 .. 32 + ceil(K/2) - 1 after the reorder pass, lanes 3 and 7 left at 0."""
    words = [0] * -(-K // 2)
    for t, triple in enumerate(lte_reorder(slot_words, slot_cfg, K)):
        for i, value in enumerate(triple):
            words[t // 2] |= (value & 0xFF) << (8 * (4 * (t % 2) + i))
    return words


def _parity(value):
    return bin(value).count("1") & 1


def conv_outputs(register):
    """Outputs of the three generators for a 7-bit register, c(t) in bit 6."""
    return tuple(_parity(register & g) for g in lte_generators)


_BRANCH_OUTPUTS = [[conv_outputs(((s >> 5) << 6) | (2 * (s % 32) + b)) for b in (0, 1)]
                   for s in range(64)]


def _modulo_less(a, b):
    return (a - b) % 4096 >= 2048


def crc_remainder(bits, poly, width):
    register = 0
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for bit in bits:
        feedback = bool(register & top) ^ bit
        register = (register << 1) & mask
        if feedback:
            register ^= poly & mask
    return register


def viterbi_decode(triples, K, syndrome):
    metrics = [0] * 64
    decisions = []
    for step in range(3 * K):
        llr = triples[step % K]
        hard = [1 if x < 0 else 0 for x in llr]
        weight = [min(abs(x), 63) for x in llr]
        new_metrics = []
        bits = []
        for s in range(64):
            p0 = 2 * (s % 32)
            branch = []
            for b in (0, 1):
                outputs = _BRANCH_OUTPUTS[s][b]
                branch.append(sum(weight[i] for i in range(3) if outputs[i] != hard[i]))
            m0 = (metrics[p0] + branch[0]) % 4096
            m1 = (metrics[p0 + 1] + branch[1]) % 4096
            if _modulo_less(m1, m0):
                new_metrics.append(m1)
                bits.append(1)
            else:
                new_metrics.append(m0)
                bits.append(0)
        metrics = new_metrics
        decisions.append(bits)

    # the metric spread stays far below 2048, so the modulo order is a total order here
    state = 0
    for s in range(1, 64):
        if _modulo_less(metrics[s], metrics[state]):
            state = s

    decoded = 0
    for step in range(3 * K - 1, K - 1, -1):
        if step < 2 * K:
            decoded |= (state >> 5) << (step - K)
        state = 2 * (state % 32) + decisions[step][state]

    c = [(decoded >> t) & 1 for t in range(K)]
    remainder = crc_remainder(c[:K - 16], CRC16_POLY, 16)
    received = sum(c[K - 16 + j] << (15 - j) for j in range(16))
    verdict = VERDICT_PASS if remainder ^ received == syndrome & 0xFFFF else VERDICT_FAIL
    return ViterbiResult(verdict, decoded)


# register values

def register_id(metal_revision):
    """ID, whose bits 3:1 are 0 up to release 2.0 and 1 in release 2.1."""
    return 0x42434431 | (metal_revision & 7) << 1


# descriptor ranges, checked from release 1.1

def descriptor_rejected(job_type, K, table):
    if job_type >= JOB_LTE_PBCH:
        return not 24 <= K <= 64
    return not 32 <= K <= 96 or table < 256 or table + 7 + -(-K // 2) > 511


# whole job

@dataclass
class JobResult:
    verdict: int
    path: int
    metric: int
    bits: int
    payload: list = field(default_factory=list)


def payload_words(bits, K):
    return [(bits >> (64 * m)) & ((1 << 64) - 1) for m in range(-(-K // 64))]


def decode_job(job_type, K, syndrome, slot_words, slot_cfg, table_words=None):
    if job_type >= JOB_LTE_PBCH:
        result = viterbi_decode(lte_reorder(slot_words, slot_cfg, K), K, syndrome)
        return JobResult(result.verdict, 0, 0, result.bits, payload_words(result.bits, K))
    mask_bits, entries = parse_table(table_words, K)
    result = polar_decode(nr_channel_llrs(slot_words, slot_cfg), mask_bits, entries, syndrome)
    return JobResult(result.verdict, result.path, result.metric, result.bits,
                     payload_words(result.bits, K))


# nr polar encoding

def nr_rate_mode(K, E):
    if E >= N_POLAR:
        return "repetition"
    return "puncturing" if 16 * K <= 7 * E else "shortening"


def polarization_weight(u, beta=2 ** 0.25):
    return sum(beta ** j for j in range(u.bit_length()) if (u >> j) & 1)


def nr_info_positions(K, E):
    """Kernel positions of the K information and CRC bits, ascending."""
    N = N_POLAR
    mode = nr_rate_mode(K, E)
    frozen = set()
    if mode == "puncturing":
        frozen.update(nr_interleave_index(n) for n in range(N - E))
        if 4 * E >= 3 * N:
            limit = math.ceil(3 * N / 4 - E / 2)
        else:
            limit = math.ceil(9 * N / 16 - E / 4)
        frozen.update(range(limit))
    elif mode == "shortening":
        frozen.update(nr_interleave_index(n) for n in range(E, N))
    order = sorted(range(N), key=lambda u: (round(polarization_weight(u), 9), u), reverse=True)
    chosen = [u for u in order if u not in frozen][:K]
    return sorted(chosen)


def crc_interleaver(K):
    """Stand-in CRC interleaver: entry i of the mask carries original index pattern[i].

    A Fisher-Yates shuffle driven by random.Random(K).random() replaces the
    standard's interleaver table.
    """
    rng = random.Random(K)
    pattern = list(range(K))
    for i in range(K - 1, 0, -1):
        j = int(rng.random() * (i + 1))
        pattern[i], pattern[j] = pattern[j], pattern[i]
    return pattern


def crc24_column(q, K):
    if q >= K - 24:
        return 1 << (23 - (q - (K - 24)))
    unit = [0] * (K - 24)
    unit[q] = 1
    return crc_remainder(unit, CRC24C_POLY, 24)


def nr_pdcch_syndrome(K, rnti):
    ones = crc_remainder([1] * 24 + [0] * (K - 24), CRC24C_POLY, 24)
    return ones ^ (rnti & 0xFFFF)


def nr_table(K, E):
    positions = nr_info_positions(K, E)
    pattern = crc_interleaver(K)
    mask_bits = [0] * N_POLAR
    for u in positions:
        mask_bits[u] = 1
    entries = [(q, crc24_column(q, K)) for q in pattern]
    return mask_bits, entries


def nr_attach_crc(payload, rnti=None):
    """Return the K bits a followed by the 24 parity bits."""
    if rnti is None:
        parity = crc_remainder(payload, CRC24C_POLY, 24)
    else:
        parity = crc_remainder([1] * 24 + payload, CRC24C_POLY, 24) ^ (rnti & 0xFFFF)
    return payload + [(parity >> (23 - j)) & 1 for j in range(24)]


def polar_transform(u):
    if len(u) == 1:
        return list(u)
    half = len(u) // 2
    left = polar_transform(u[:half])
    right = polar_transform(u[half:])
    return [a ^ b for a, b in zip(left, right)] + right


def nr_encode(bits, E, mask_bits, entries):
    """Rate-matched bits e(0) .. e(E-1) for the K bits in original order."""
    u = [0] * N_POLAR
    positions = [i for i in range(N_POLAR) if mask_bits[i]]
    for position, (q, _column) in zip(positions, entries):
        u[position] = bits[q]
    codeword = polar_transform(u)
    buffer = [codeword[nr_interleave_index(n)] for n in range(N_POLAR)]
    cfg = nr_slot_config(len(entries), E)
    if nr_rate_mode(len(entries), E) == "shortening" and any(buffer[E:]):
        raise ValueError("shortened positions do not carry zeros")
    return [buffer[cfg.lap_start + k % cfg.lap_length] for k in range(E)]


def nr_slot_config(K, E, keep=0):
    mode = nr_rate_mode(K, E)
    if mode == "repetition":
        return SlotConfig(0, N_POLAR, N_POLAR, 0, keep)
    if mode == "puncturing":
        return SlotConfig(N_POLAR - E, E, N_POLAR, 0, keep)
    return SlotConfig(0, E, E, 0, keep)


# lte convolutional encoding

def lte_attach_crc(payload, mask=0):
    parity = crc_remainder(payload, CRC16_POLY, 16) ^ (mask & 0xFFFF)
    return payload + [(parity >> (15 - j)) & 1 for j in range(16)]


def conv_encode(bits):
    """Tail-biting encoder, returning d(i, t) as three lists."""
    K = len(bits)
    streams = [[], [], []]
    for t in range(K):
        register = 0
        for j in range(7):
            register |= bits[(t - j) % K] << (6 - j)
        for i, value in enumerate(conv_outputs(register)):
            streams[i].append(value)
    return streams


def lte_encode(bits, E):
    streams = conv_encode(bits)
    buffer = [streams[i][t] for i, t in lte_buffer_order(len(bits))]
    return [buffer[k % len(buffer)] for k in range(E)]


def lte_slot_config(K, E, keep=0):
    return SlotConfig(0, 3 * K, min(E, 3 * K), 1, keep)


# channel and beats

def awgn_llrs(bits, snr_db, rng, scale=4.0):
    """BPSK over AWGN, LLRs scaled and quantized to 6-bit two's complement."""
    sigma2 = 1.0 / (2.0 * 10 ** (snr_db / 10.0))
    sigma = math.sqrt(sigma2)
    llrs = []
    for bit in bits:
        # box-muller on random() only, whose sequence is stable across versions
        radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
        noise = radius * math.cos(2.0 * math.pi * rng.random())
        y = (1.0 - 2.0 * bit) + sigma * noise
        llrs.append(max(-32, min(31, round(scale * 2.0 * y / sigma2))))
    return llrs


def random_bits(count, rng):
    return [int(rng.random() * 2) for _ in range(count)]


def make_beats(llrs, lap_length):
    """Split one transmission into beats, each lap starting on a new beat."""
    beats = []
    for lap in range(0, len(llrs), lap_length):
        chunk = llrs[lap:lap + lap_length]
        for k in range(0, len(chunk), 8):
            data = 0
            for j, value in enumerate(chunk[k:k + 8]):
                data |= (value & 0x3F) << (6 * j)
            beats.append([0, 0, data])
    beats[0][0] = 1
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]
