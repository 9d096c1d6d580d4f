# -----------------------------------------------------------------------------
# line.py    Far-end transmitter, channel and echo path
# -----------------------------------------------------------------------------

import numpy as np

from .coding import Prbs23, Scrambler, TrellisEncoder, receive_tap
from .fixed import sat, wrap14
from .top import FrameTransmitter, IDLE_NIBBLE
from .trx import ShapingFilter

# -----------------------------------------------------------------------------
# Line settings
# -----------------------------------------------------------------------------

PORTS = ("n0", "n1", "c0", "c1")
LEAD_IN = 40
NOISE_RMS = 2.0
ECHO_SHIFT = 10

# Channel postcursors h_1, h_2, ... in Q8.8, one set for each receive port.
CHANNEL = {
    "n0": (4, -2, 1, -1),
    "n1": (3, 2, -1, 1),
    "c0": (-4, 2, 1, -1),
    "c1": (5, -2, -1, 1),
}

# Precoder set h_1, h_2 in Q8.8 that each partition's own transmitter uses.
PRECODER = {
    "n0": (64, -32),
    "n1": (48, 16),
    "c0": (-40, 24),
    "c1": (56, -20),
}

# Echo path from a partition's transmit samples to its receive samples.
ECHO = (1, 2, 6, 9, 11, 9, 5, 2, -1, -3, -3, -3,
        -3, -2, -2, -1, -1, -1, -1, 0, 0, 0, 0, 0)

PRBS_SEED = {"n0": 0x7FFFFF, "n1": 0x5A5A5A, "c0": 0x1234AB, "c1": 0x6C3F0E}


def customer_port(port):
    return port.startswith("c")


def precoder_words(port, taps=64):
    words = [0] * taps
    for index, value in enumerate(PRECODER[port]):
        words[index] = (value << 16) & 0xFFFFFFFF
    return words

# -----------------------------------------------------------------------------
# Far-end transmitter
# -----------------------------------------------------------------------------


class FarEnd:
    """Transmitter at the far end of the line that a port receives."""

    def __init__(self, port, data_mode, lead_in=LEAD_IN):
        self.port = port
        self.data_mode = data_mode
        self.postcursors = np.array(CHANNEL[port], dtype=np.int64)
        self.prbs = Prbs23(PRBS_SEED[port])
        self.payload = []
        self.frame = FrameTransmitter(self._next_payload)
        self.scrambler = Scrambler(receive_tap(customer_port(port)))
        self.encoder = TrellisEncoder()
        self.values = np.zeros(len(self.postcursors), dtype=np.int64)
        self.lead_in = lead_in
        self.count = 0
        self.frame_starts = []
        self.levels = []
        self.nibbles = []

    def _next_payload(self):
        nibble = self.prbs.nibble()
        self.payload.append(nibble)
        return nibble

    def next_nibble(self, corrupt_frame=None):
        if self.count < self.lead_in:
            return IDLE_NIBBLE
        if self.frame.position == 0:
            if len(self.frame_starts) == corrupt_frame:
                self.frame.corrupt_crc = True
            self.frame_starts.append(self.count)
        return self.frame.next()

    def next_value(self, nibble=None):
        if nibble is None:
            nibble = self.next_nibble()
        self.count += 1
        self.nibbles.append(nibble)
        level = self.encoder.encode(self.scrambler.nibble(nibble))
        self.levels.append(level)
        if self.data_mode:
            precoded = int(np.dot(self.postcursors, self.values)) >> 8
            value = wrap14(256 * level - precoded)
        else:
            value = 256 * level
        self.values[1:] = self.values[:-1]
        self.values[0] = value
        return value

# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------


def channel(port, values, seed):
    """Line samples in AFE units (64 LSB a symbol unit), 14 bits."""
    values = np.asarray(values, dtype=np.int64)
    taps = np.concatenate(([256], CHANNEL[port])).astype(np.int64)
    received = np.convolve(values, taps)[:len(values)]
    noise = np.round(np.random.default_rng(seed).normal(0.0, NOISE_RMS, len(values)) * 1024)
    samples = (received + noise.astype(np.int64) + 512) >> 10
    return np.clip(samples, -8192, 8191)

# -----------------------------------------------------------------------------
# Echo path and partition bench
# -----------------------------------------------------------------------------


class EchoPath:
    """Echo of the partition's own transmit samples.

    The four samples of the symbol formed in symbol n are taken in the next
    strobe interval, so the echo at strobe n reaches back from v[n - 1].
    """

    def __init__(self, taps=ECHO):
        self.taps = np.array(taps, dtype=np.int64)
        self.samples = np.zeros(len(taps), dtype=np.int64)

    def take(self, samples):
        for sample in samples:
            self.samples[1:] = self.samples[:-1]
            self.samples[0] = sample

    def value(self):
        return int(np.dot(self.taps, self.samples)) >> ECHO_SHIFT


def run_partition(partition, line, tx_nibbles, echo_taps=ECHO):
    """Run a partition on line samples with its own echo added."""
    shaping = ShapingFilter()
    echo = EchoPath(echo_taps)
    pending = [0, 0, 0, 0]
    records = []
    for index, far in enumerate(line):
        x = sat(int(far) + echo.value(), 14)
        record = partition.step(x, tx_nibbles[index])

        # the new symbol's samples are taken in the next strobe interval
        echo.take(pending)
        pending = shaping.enter(record.value)
        records.append(record)
    return records
