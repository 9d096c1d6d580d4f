# -----------------------------------------------------------------------------
# coding.py    Scramblers, trellis code, PAM32 mapping, CRC-6, PRBS-23
# -----------------------------------------------------------------------------

import numpy as np

# -----------------------------------------------------------------------------
# Scramblers
# -----------------------------------------------------------------------------

# Tap index of the x^-18 or x^-5 term, the x^-23 term being bit 22.
DOWNSTREAM = 17
UPSTREAM = 4

REGISTER_MASK = (1 << 23) - 1


class Scrambler:
    def __init__(self, tap):
        self.tap = tap
        self.state = 0

    def bit(self, value):
        out = value ^ ((self.state >> self.tap) & 1) ^ ((self.state >> 22) & 1)
        self.state = ((self.state << 1) | out) & REGISTER_MASK
        return out

    def nibble(self, value):
        out = 0
        for shift in (3, 2, 1, 0):
            out = (out << 1) | self.bit((value >> shift) & 1)
        return out


class Descrambler:
    def __init__(self, tap):
        self.tap = tap
        self.state = 0

    def bit(self, value):
        out = value ^ ((self.state >> self.tap) & 1) ^ ((self.state >> 22) & 1)
        self.state = ((self.state << 1) | value) & REGISTER_MASK
        return out

    def nibble(self, value):
        out = 0
        for shift in (3, 2, 1, 0):
            out = (out << 1) | self.bit((value >> shift) & 1)
        return out


def receive_tap(customer):
    return UPSTREAM if customer else DOWNSTREAM


def transmit_tap(customer):
    return DOWNSTREAM if customer else UPSTREAM

# -----------------------------------------------------------------------------
# Trellis code and mapper
# -----------------------------------------------------------------------------


def next_state(state, b0):
    s0 = state & 1
    s1 = (state >> 1) & 1
    s2 = (state >> 2) & 1
    s3 = (state >> 3) & 1
    return (s0 << 3) | (s3 << 2) | ((s2 ^ b0) << 1) | (s1 ^ s0)


def previous_state(state, b0):
    n0 = state & 1
    n1 = (state >> 1) & 1
    n2 = (state >> 2) & 1
    n3 = (state >> 3) & 1
    return (n2 << 3) | ((n1 ^ b0) << 2) | ((n0 ^ n3) << 1) | n3


class TrellisEncoder:
    def __init__(self):
        self.state = 0

    def encode(self, nibble):
        b0 = nibble & 1
        coset = (b0 << 1) | (self.state & 1)
        self.state = next_state(self.state, b0)
        index = ((nibble >> 1) << 2) | coset
        return 2 * index - 31


def level_index(level):
    return (level + 31) >> 1

# -----------------------------------------------------------------------------
# Viterbi decoder
# -----------------------------------------------------------------------------

DEPTH = 32
METRIC_BITS = 12

PREDECESSOR = np.array([[previous_state(s, b) for s in range(16)] for b in (0, 1)])
BRANCH_COSET = np.array([[(b << 1) | (s >> 3) for s in range(16)] for b in (0, 1)])


def coset_point(yw, coset):
    """Nearest point of a coset modulo 64 symbol units.

    Returns the branch metric and the three uncoded bits. The distance lies in
    [-1024, 1024) in Q8.8, so a sample exactly between two points takes the
    upper one.
    """
    offset = yw - 256 * (2 * coset + 1)
    step = (offset + 1024) >> 11
    distance = offset - 2048 * step
    metric = min(abs(distance) >> 3, 127)
    level = 8 * step + 2 * coset + 1
    level = ((level + 32) & 63) - 32
    return metric, level_index(level) >> 2


class ViterbiDecoder:
    def __init__(self):
        self.metrics = np.zeros(16, dtype=np.int64)
        self.decisions = []
        self.uncoded = []
        self.count = 0

    def step(self, yw):
        branch = np.zeros(4, dtype=np.int64)
        uncoded = [0, 0, 0, 0]
        for coset in range(4):
            branch[coset], uncoded[coset] = coset_point(yw, coset)

        # previous minimum taken off the branch sums
        floor = self.metrics.min()
        zero = self.metrics[PREDECESSOR[0]] + branch[BRANCH_COSET[0]] - floor
        one = self.metrics[PREDECESSOR[1]] + branch[BRANCH_COSET[1]] - floor
        choice = (one < zero).astype(np.int64)
        metrics = np.where(choice == 1, one, zero)
        assert metrics.max() < (1 << METRIC_BITS)
        self.metrics = metrics

        self.decisions.append(choice)
        self.uncoded.append(uncoded)
        if len(self.decisions) > DEPTH + 1:
            self.decisions.pop(0)
            self.uncoded.pop(0)
        self.count += 1
        if self.count <= DEPTH:
            return None

        # trace back to the symbol DEPTH symbols before the newest
        state = int(np.argmin(self.metrics))
        for back in range(DEPTH + 1):
            position = len(self.decisions) - 1 - back
            b0 = int(self.decisions[position][state])
            coset = (b0 << 1) | (state >> 3)
            if back == DEPTH:
                return (self.uncoded[position][coset] << 1) | b0
            state = previous_state(state, b0)

# -----------------------------------------------------------------------------
# CRC-6 and PRBS-23
# -----------------------------------------------------------------------------


def crc6_bit(crc, bit):
    feedback = bit ^ ((crc >> 5) & 1)
    crc = (crc << 1) & 0x3F
    if feedback:
        crc ^= 0x03
    return crc


def crc6_nibble(crc, nibble, bits=4):
    for shift in range(bits - 1, -1, -1):
        crc = crc6_bit(crc, (nibble >> shift) & 1)
    return crc


class Prbs23:
    def __init__(self, seed=REGISTER_MASK):
        assert seed & REGISTER_MASK
        self.state = seed & REGISTER_MASK

    def bit(self):
        out = ((self.state >> 22) ^ (self.state >> 17)) & 1
        self.state = ((self.state << 1) | out) & REGISTER_MASK
        return out

    def nibble(self):
        value = 0
        for _ in range(4):
            value = (value << 1) | self.bit()
        return value
