# -----------------------------------------------------------------------------
# trx.py    Bit-true transceiver partition model, symbol by symbol
# -----------------------------------------------------------------------------

import numpy as np

from .coding import (Descrambler, Scrambler, TrellisEncoder, ViterbiDecoder,
                     receive_tap, transmit_tap)
from .fixed import sat, sat16, wrap, wrap14, wrap_array

# -----------------------------------------------------------------------------
# Sizes and register defaults
# -----------------------------------------------------------------------------

ECHO_TAPS = 90
FFE_TAPS = 16
SAMPLE_LINE = FFE_TAPS + 1
HISTORY_WORDS = 256
PRECODER_BASE = 128

LOCK_THRESHOLD_RESET = 0x0040
ERROR_LEVEL_RESET = 0x7FFF
FFE_MAIN_RESET = 0x400000

ENABLE = 1 << 0
DATA_MODE = 1 << 1
ADAPT_FFE = 1 << 2
ADAPT_ECHO = 1 << 3
ADAPT_FBF = 1 << 4
TED_ENABLE = 1 << 5

SHAPING_TAPS = (
    (-1, 19, -79, 281, 913, -143, 41, -6),
    (-4, 40, -150, 627, 627, -150, 40, -4),
    (-6, 41, -143, 913, 281, -79, 19, -1),
    (0, 0, 0, 1024, 0, 0, 0, 0),
)


def mu_fields(mu):
    return mu & 0x1F, (mu >> 5) & 0x1F, (mu >> 10) & 0x1F


def mu_word(ffe, echo, fbf):
    return (fbf << 10) | (echo << 5) | ffe


MU_RESET = mu_word(ffe=12, echo=5, fbf=6)


def slice_level(y):
    return max(-31, min(31, 2 * (y >> 9) + 1))

# -----------------------------------------------------------------------------
# Shaping filter
# -----------------------------------------------------------------------------


class ShapingFilter:
    """Four-times interpolator fed with one symbol value at each phase 0."""

    def __init__(self):
        self.values = [0] * 8

    def enter(self, value):
        self.values = [value] + self.values[:7]
        samples = []
        for taps in SHAPING_TAPS:
            total = sum(tap * past for tap, past in zip(taps, self.values))
            samples.append(sat(total >> 13, 12))
        return samples

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------


class Symbol:
    __slots__ = ("x", "xc", "z", "y", "d", "e", "ted", "ted_valid", "lock",
                 "level", "value", "rx_nibble")


class Partition:
    def __init__(self, customer=False, fbf_taps=80):
        self.customer = customer
        self.taps = fbf_taps

        self.control = 0
        self.mu = MU_RESET
        self.lock_threshold = LOCK_THRESHOLD_RESET
        self.error_level = ERROR_LEVEL_RESET
        self.symbol_count = 0

        # coefficients, all cleared except the FFE main tap
        self.ffe = np.zeros(FFE_TAPS, dtype=np.int64)
        self.ffe[0] = FFE_MAIN_RESET
        self.line = np.zeros(SAMPLE_LINE, dtype=np.int64)
        self.echo = np.zeros(ECHO_TAPS, dtype=np.int64)
        self.history = np.zeros(HISTORY_WORDS, dtype=np.int64)
        self.pointer = 0
        self.dfe = np.zeros(fbf_taps + 1, dtype=np.int64)
        self.decisions = np.zeros(fbf_taps + 1, dtype=np.int64)
        self.precoder = np.zeros(fbf_taps, dtype=np.int64)

        # registers between symbols
        self.echo_replica = 0
        self.partial_sum = 0
        self.feedback_sum = 0
        self.last_error = 0
        self.last_y = 0
        self.last_d = 0

        self.scrambler = Scrambler(transmit_tap(customer))
        self.encoder = TrellisEncoder()
        self.descrambler = Descrambler(receive_tap(customer))
        self.decoder = ViterbiDecoder()

    # -------------------------------------------------------------------------
    # Register view
    # -------------------------------------------------------------------------

    def set_control(self, value):
        # The decoder and descrambler restart whenever strobes are not taken
        # in data mode, so every entry into data mode refills 32 symbols.
        if (value & (ENABLE | DATA_MODE)) != (ENABLE | DATA_MODE):
            self.decoder = ViterbiDecoder()
            self.descrambler = Descrambler(receive_tap(self.customer))
        self.control = value

    def write_precoder(self, words):
        for index, word in enumerate(words[:self.taps]):
            self.precoder[index] = wrap(word, 32)

    def echo_words(self):
        return [int(value) & 0xFFFFFFFF for value in self.echo]

    def ffe_words(self):
        return [(int(value) & 0xFFFFFF) << 8 for value in self.ffe]

    def fbf_words(self):
        words = []
        for coefficient, decision in zip(self.dfe, self.decisions):
            words.append(((int(coefficient) & 0x3FFFFFF) << 6) | (int(decision) & 0x3F))
        return words

    def lock(self):
        return self.error_level < self.lock_threshold

    # -------------------------------------------------------------------------
    # One symbol
    # -------------------------------------------------------------------------

    def step(self, x, tx_nibble):
        data_mode = bool(self.control & DATA_MODE)
        mu_ffe, mu_echo, mu_fbf = mu_fields(self.mu)
        error = self.last_error
        out = Symbol()
        out.x = x

        # receive result
        xc = sat16(x - self.echo_replica)
        z = ((int(self.ffe[0]) >> 8) * xc + self.partial_sum) >> 12
        if data_mode:
            y = wrap14(z)
            d = slice_level(y)
            e = y - 256 * d
        else:
            y = sat16(z - self.feedback_sum)
            d = slice_level(y)
            e = sat16(y - 256 * d)
        out.xc, out.z, out.y, out.d, out.e = xc, z, y, d, e

        # timing error and lock
        out.ted = sat16((y * self.last_d - self.last_y * d) >> 5)
        self.error_level += (abs(e) - self.error_level) >> 6
        out.lock = self.lock()
        out.ted_valid = (not self.customer and bool(self.control & ENABLE)
                         and data_mode and bool(self.control & TED_ENABLE)
                         and out.lock)

        # FFE pass
        self.line[1:] = self.line[:-1]
        self.line[0] = xc
        if self.control & ADAPT_FFE:
            update = (error * self.line[1:FFE_TAPS + 1]) >> mu_ffe
            self.ffe = wrap_array(self.ffe - update, 24)
        self.partial_sum = int(np.dot(self.ffe[1:] >> 8, self.line[:FFE_TAPS - 1]))

        # echo pass
        now = self.pointer
        recent = self.history[(now - np.arange(ECHO_TAPS)) % HISTORY_WORDS]
        older = self.history[(now - 2 - np.arange(ECHO_TAPS)) % HISTORY_WORDS]
        replica = sat16(int(np.dot(self.echo >> 16, recent)) >> 14)
        if self.control & ADAPT_ECHO:
            self.echo = wrap_array(self.echo + ((error * older) >> mu_echo), 32)

        # DFE pass, activation only
        feedback = 0
        if not data_mode:
            old = self.decisions
            new = np.concatenate(([d], old[:-1]))
            feedback = sat16(int(np.dot(self.dfe[:self.taps] >> 10, new[:self.taps])))
            if self.control & ADAPT_FBF:
                update = (error * old[1:self.taps + 1]) >> mu_fbf
                self.dfe[:self.taps] = wrap_array(self.dfe[:self.taps] + update, 26)
            self.decisions = new

        # transmit symbol and precoder
        level = self.encoder.encode(self.scrambler.nibble(tx_nibble))
        if data_mode:
            past = self.history[(now - np.arange(self.taps)) % HISTORY_WORDS]
            precoded = int(np.dot(self.precoder >> 16, past)) >> 8
            value = wrap14(256 * level - precoded)
        else:
            value = 256 * level
        out.level, out.value = level, value

        # history write at the end of the symbol
        self.pointer = (now + 1) % HISTORY_WORDS
        self.history[self.pointer] = value

        self.echo_replica = replica
        self.feedback_sum = feedback
        self.last_error = e
        self.last_y = y
        self.last_d = d
        self.symbol_count += 1

        # decoder
        out.rx_nibble = None
        if data_mode:
            nibble = self.decoder.step(y)
            if nibble is not None:
                out.rx_nibble = self.descrambler.nibble(nibble)
        return out
