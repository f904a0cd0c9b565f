"""NR cases built by the polar chain of 3GPP TS 38.212 as the py3gpp package implements it."""

from dataclasses import dataclass
from functools import lru_cache

import numpy as np
import py3gpp

import bcd_model as model

N = model.N_POLAR
N_MAX = 9
CRC_BITS = 24
SI_RNTI = 0xFFFF

PBCH_PAYLOAD_BITS = 32
PBCH_L_MAX = 8

# dci 1_0 with crc scrambled by si-rnti, 38.212 7.3.1.2.1
CORESET0_PRBS = 48
DCI_SI_RNTI_FIXED_BITS = 4 + 1 + 5 + 2 + 1 + 15


def ceil_log2(value):
    return (value - 1).bit_length()


def dci_1_0_si_rnti_bits(prbs=CORESET0_PRBS):
    frequency_assignment = ceil_log2(prbs * (prbs + 1) // 2)
    return frequency_assignment + DCI_SI_RNTI_FIXED_BITS


def mother_code_length(K, E, n_max=N_MAX):
    n1 = ceil_log2(E)
    if 8 * E <= 9 * 2 ** (n1 - 1) and 16 * K < 9 * E:
        n1 -= 1
    n2 = ceil_log2(8 * K)
    return 2 ** max(min(n1, n2, n_max), 5)


def rate_mode(K, E):
    if E >= N:
        return "repetition"
    return "puncturing" if 16 * K <= 7 * E else "shortening"


# probes of the py3gpp encoder

def kernel(bits):
    # with K = N every position carries information, so this is x = u G_N, which is its own inverse
    return py3gpp.nrPolarEncode(np.asarray(bits, dtype=int), N, nmax=N_MAX, iil=False)


@lru_cache(maxsize=None)
def sub_block_pattern():
    """J(n), the codeword position carried at circular-buffer position n."""
    return tuple(int(d) for d in py3gpp.nrRateMatchPolar(np.arange(N), 0, N))


@lru_cache(maxsize=None)
def most_reliable(count):
    """The count most reliable kernel positions, as py3gpp's encoder fills them."""
    u = kernel(py3gpp.nrPolarEncode(np.ones(count, dtype=int), N, nmax=N_MAX, iil=False))
    return frozenset(int(position) for position in np.nonzero(u)[0])


@lru_cache(maxsize=None)
def crc_interleaver(K):
    """Original index carried by the i-th information position, from unit inputs."""
    landing = {}
    for q in range(K):
        unit = np.zeros(K, dtype=int)
        unit[q] = 1
        u = kernel(py3gpp.nrPolarEncode(unit, N, nmax=N_MAX, iil=True))
        positions = np.nonzero(u)[0]
        if len(positions) != 1:
            raise ValueError("unit input {} of K = {} lands on {} positions".format(q, K, len(positions)))
        landing[int(positions[0])] = q
    if set(landing) != most_reliable(K):
        raise ValueError("unit inputs of K = {} miss the information set".format(K))
    return tuple(landing[position] for position in sorted(landing))


# information set with the positions that rate matching freezes, 38.212 5.3.1.2 and 5.4.1.1

def pre_frozen(K, E):
    pattern = sub_block_pattern()
    mode = rate_mode(K, E)
    if mode == "repetition":
        return frozenset()
    if mode == "shortening":
        return frozenset(pattern[n] for n in range(E, N))
    frozen = set(pattern[n] for n in range(N - E))
    if 4 * E >= 3 * N:
        limit = -(-(6 * N - 4 * E) // 8)
    else:
        limit = -(-(9 * N - 4 * E) // 16)
    frozen.update(range(limit))
    return frozenset(frozen)


def information_set(K, E):
    frozen = pre_frozen(K, E)
    for count in range(K, N + 1):
        chosen = most_reliable(count) - frozen
        if len(chosen) == K:
            return sorted(chosen)
    raise ValueError("no information set for K = {}, E = {}".format(K, E))


# table

def bits_value(bits):
    return sum(int(bit) << (len(bits) - 1 - j) for j, bit in enumerate(bits))


def crc_parity(bits, mask=0):
    coded = py3gpp.nrCRCEncode(np.asarray(bits, dtype=int), "24C", mask)[:, 0]
    return bits_value(coded[-CRC_BITS:])


def crc_column(q, K):
    if q >= K - CRC_BITS:
        return 1 << (CRC_BITS - 1 - (q - (K - CRC_BITS)))
    unit = [0] * (K - CRC_BITS)
    unit[q] = 1
    return crc_parity(unit)


@lru_cache(maxsize=None)
def standard_table(K, E):
    if mother_code_length(K, E) != N:
        raise ValueError("K = {}, E = {} takes N = {}, not {}".format(K, E, mother_code_length(K, E), N))
    positions = set(information_set(K, E))
    mask_bits = [1 if u in positions else 0 for u in range(N)]
    entries = [(q, crc_column(q, K)) for q in crc_interleaver(K)]
    return mask_bits, entries


def expected_syndrome(K, rnti=None):
    if rnti is None:
        return 0
    return crc_parity([1] * CRC_BITS + [0] * (K - CRC_BITS)) ^ rnti


def table_syndrome(bits, entries):
    syndrome = 0
    for q, column in entries:
        if bits[q]:
            syndrome ^= column
    return syndrome


# py3gpp's own chain

def dci_bits(payload, rnti):
    # the 24 ones go in front for the crc only
    coded = py3gpp.nrCRCEncode(np.array([1] * CRC_BITS + list(payload), dtype=int), "24C", rnti)[:, 0]
    return [int(bit) for bit in coded[CRC_BITS:]]


def reference_codeword(bits, E):
    """Rate-matched bits from py3gpp's polar encoder and rate matcher."""
    K = len(bits)
    codeword = py3gpp.nrPolarEncode(np.asarray(bits, dtype=int), E, nmax=N_MAX, iil=True)
    if E >= N:
        return [int(bit) for bit in py3gpp.nrRateMatchPolar(codeword, K, E)]

    # py3gpp 0.6.0 freezes nothing for rate matching and its rate matcher exits below E = N,
    # so take its circular buffer and select the bits here, where its information set is right
    if set(information_set(K, E)) != most_reliable(K):
        raise ValueError("py3gpp cannot encode K = {}, E = {}".format(K, E))
    buffer = [int(bit) for bit in py3gpp.nrRateMatchPolar(codeword, K, N)]
    return buffer[N - E:] if rate_mode(K, E) == "puncturing" else buffer[:E]


def pbch_chain(rng):
    """py3gpp's whole PBCH chain from a random MIB, and the 56 bits it encoded."""
    mib = [int(rng.random() * 2) for _ in range(24)]
    sfn = int(rng.random() * 1024)
    half_frame = int(rng.random() * 2)
    cell_id = int(rng.random() * 1008)
    coded = py3gpp.nrBCH(np.array(mib), sfn, half_frame, PBCH_L_MAX, 0, cell_id)

    # clean input, so the successive-cancellation decoder returns the scrambled payload
    payload, crc_failed = py3gpp.nrBCHDecode(1.0 - 2.0 * coded, PBCH_L_MAX)
    if int(crc_failed[0]) != 0 or len(payload) != PBCH_PAYLOAD_BITS:
        raise ValueError("py3gpp could not decode its own PBCH codeword")
    bits = [int(bit) for bit in py3gpp.nrCRCEncode(payload, "24C")[:, 0]]
    return bits, [int(bit) for bit in coded]


def checked_codeword(bits, E, mask_bits, entries, reference):
    """The model's encoding through the table words, which must equal the reference."""
    K = len(bits)
    mask_bits, entries = model.parse_table(model.build_table(mask_bits, entries), K)
    coded = model.nr_encode(bits, E, mask_bits, entries)
    if coded != list(reference):
        wrong = sum(a != b for a, b in zip(coded, reference))
        raise ValueError("K = {}, E = {}: the model's codeword differs from py3gpp's in {} of {} bits"
                         .format(K, E, wrong, E))
    return coded


# cases

@dataclass
class StandardCase:
    name: str
    job_type: int
    K: int
    E: int
    snrs: tuple
    seed: int
    verdict: int
    scramble: int | None = None
    path: int | None = None
    hardware_path: str = ""
    random_bits: bool = False
    first_alone: int | None = None

    def codeword(self, rng):
        """Table, bits, syndrome and the checked rate-matched bits of this case."""
        if self.job_type == model.JOB_NR_PBCH:
            bits, reference = pbch_chain(rng)
            if reference_codeword(bits, self.E) != reference:
                raise ValueError("{}: py3gpp's polar encoder differs from its PBCH chain".format(self.name))
        else:
            payload = [int(rng.random() * 2) for _ in range(self.K - CRC_BITS)]
            bits = dci_bits(payload, self.scramble)
            reference = reference_codeword(bits, self.E)

        mask_bits, entries = standard_table(self.K, self.E)
        syndrome = expected_syndrome(self.K, self.scramble)
        if table_syndrome(bits, entries) != syndrome:
            raise ValueError("{}: the table's CRC columns miss the syndrome".format(self.name))
        coded = checked_codeword(bits, self.E, mask_bits, entries, reference)
        return mask_bits, entries, bits, syndrome, coded


DCI_K = dci_1_0_si_rnti_bits() + CRC_BITS

CASES = [
    StandardCase("nr_3gpp_pbch_k56_e864", model.JOB_NR_PBCH, 56, 864, (-10.0,), 1, model.VERDICT_PASS),
    StandardCase("nr_3gpp_pbch_k56_e864_path2", model.JOB_NR_PBCH, 56, 864, (-13.5,), 93,
                 model.VERDICT_PASS, path=2),
    StandardCase("nr_3gpp_pdcch_k63_al4_e432", model.JOB_NR_PDCCH, DCI_K, 432, (-4.0,), 2,
                 model.VERDICT_PASS, SI_RNTI),
    StandardCase("nr_3gpp_pdcch_k63_al8_e864", model.JOB_NR_PDCCH, DCI_K, 864, (-7.0,), 3,
                 model.VERDICT_PASS, SI_RNTI),
    StandardCase("nr_3gpp_pdcch_k63_al16_e1728", model.JOB_NR_PDCCH, DCI_K, 1728, (-10.0,), 4,
                 model.VERDICT_PASS, SI_RNTI),
]
