# -----------------------------------------------------------------------------
# top.py    Timing loop, frame regenerator and jitter buffer models
# -----------------------------------------------------------------------------

from .coding import crc6_nibble
from .fixed import sat, wrap

# -----------------------------------------------------------------------------
# Frame format
# -----------------------------------------------------------------------------

FRAME_NIBBLES = 2852
PAYLOAD_FIRST = 2
PAYLOAD_LAST = 2849
PAYLOAD_NIBBLES = PAYLOAD_LAST - PAYLOAD_FIRST + 1
SYNC_HIGH = 0xB
SYNC_LOW = 0x1
IDLE_NIBBLE = 0xF
CANDIDATES = 16
CRC_FAILURES_TO_LEAVE = 4


class FrameTransmitter:
    """Builds frames around payload nibbles taken from a source."""

    def __init__(self, payload):
        self.payload = payload
        self.position = 0
        self.crc = 0
        self.section_error = 0
        self.pass_through = 0
        self.frame_overhead = (0, 0)
        self.corrupt_crc = False

    def next(self):
        position = self.position
        self.position = (position + 1) % FRAME_NIBBLES

        if position == 0:
            self.frame_overhead = (self.section_error, self.pass_through)
            self.section_error = 0
            return SYNC_HIGH
        if position == 1:
            return SYNC_LOW
        if position <= PAYLOAD_LAST:
            if position == PAYLOAD_FIRST:
                self.crc = 0
            nibble = self.payload()
            self.crc = crc6_nibble(self.crc, nibble)
            return nibble

        crc = crc6_nibble(self.crc, (self.frame_overhead[0] << 1) | self.frame_overhead[1], 2)
        if self.corrupt_crc:
            crc ^= 0x01
        if position == PAYLOAD_LAST + 1:
            return (self.frame_overhead[0] << 3) | (self.frame_overhead[1] << 2) | (crc >> 4)
        self.corrupt_crc = False
        return crc & 0xF

    def restart(self):
        self.position = 0

# -----------------------------------------------------------------------------
# Jitter buffer
# -----------------------------------------------------------------------------


class JitterBuffer:
    def __init__(self, start_level=128, size=256):
        self.start_level = start_level
        self.size = size
        self.words = []
        self.started = False
        self.overflows = 0
        self.underflows = 0

    def write(self, word):
        if len(self.words) >= self.size:
            self.overflows += 1
            return
        self.words.append(word & 0xFFFF)

    def read(self):
        if not self.started and len(self.words) >= self.start_level:
            self.started = True
        if not self.started:
            return None
        if not self.words:
            self.underflows += 1
            return None
        return self.words.pop(0)

    def fill(self):
        return len(self.words)

# -----------------------------------------------------------------------------
# Frame regenerator
# -----------------------------------------------------------------------------


class FrameReceiver:
    """Hunts for the frame in the received nibbles and checks its CRC."""

    def __init__(self, buffer):
        self.buffer = buffer
        self.in_sync = False
        self.candidates = []
        self.position = 0
        self.previous = None
        self.misses = 0
        self.crc_failures = 0
        self.losses = 0
        self.crc_errors = 0
        self.crc = 0
        self.received_crc = 0
        self.overhead = 0
        self.packed = 0
        self.packed_count = 0
        self.section_error = 0
        self.pass_through = 0
        self.count = 0
        self.sync_events = []
        self.sync_lost = 0

    def receive(self, nibble):
        previous = self.previous
        self.previous = nibble
        match = previous == SYNC_HIGH and nibble == SYNC_LOW
        self.count += 1

        if not self.in_sync:
            self._hunt(nibble, match)
            return

        self.position += 1
        if self.position == FRAME_NIBBLES:
            self.position = 0
        position = self.position

        if position == 1:
            if match:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == 2:
                    self._leave()
            return
        if position == 0:
            return

        if position <= PAYLOAD_LAST:
            if position == PAYLOAD_FIRST:
                self.crc = 0
                self.packed_count = 0
            self.crc = crc6_nibble(self.crc, nibble)
            self.packed = ((self.packed << 4) | nibble) & 0xFFFF
            self.packed_count += 1
            if self.packed_count % 4 == 0:
                self.buffer.write(self.packed)
            return

        if position == PAYLOAD_LAST + 1:
            self.overhead = nibble >> 2
            self.crc = crc6_nibble(self.crc, self.overhead, 2)
            self.received_crc = (nibble & 0x3) << 4
            return

        self.received_crc |= nibble
        self.pass_through = self.overhead & 1
        if self.received_crc == self.crc:
            self.crc_failures = 0
            return
        self.crc_errors += 1
        self.section_error = 1
        self.crc_failures += 1
        if self.crc_failures == CRC_FAILURES_TO_LEAVE:
            self._leave()

    def _leave(self):
        self.in_sync = False
        self.losses += 1
        self.sync_lost = 1
        self.sync_events.append(("loss", self.count - 1))
        self.candidates = []

    def clear_sync_lost(self):
        """Host write of FRAME_STATUS with bit 1 set.

        A loss in the cycle of the write wins, so the caller clears before it
        passes on the nibble of that cycle.
        """
        self.sync_lost = 0

    def stop(self):
        """frame_enable at 0: sync and candidates are dropped, no loss is counted."""
        self.in_sync = False
        self.candidates = []
        self.misses = 0
        self.crc_failures = 0
        self.position = 0

    def _hunt(self, nibble, match):
        # No candidate opens at a nibble where one was judged, so that sync
        # words repeated by the payload cannot hold the candidates.
        kept = []
        judged = False
        confirmed = False
        for candidate in self.candidates:
            candidate.age += 1
            if candidate.age == FRAME_NIBBLES:
                judged = True
                confirmed = confirmed or (match and candidate.crc_good())
                continue
            candidate.take(nibble)
            kept.append(candidate)
        if confirmed:
            self.in_sync = True
            self.misses = 0
            self.crc_failures = 0
            self.position = 1
            self.candidates = []
            self.sync_events.append(("sync", self.count - 1))
            return
        self.candidates = kept
        if match and not judged and len(self.candidates) < CANDIDATES:
            self.candidates.append(Candidate())


class Candidate:
    """Frame position opened by a sync word, with the CRC of the frame that follows."""

    def __init__(self):
        self.age = 0
        self.crc = 0
        self.received_crc = 0

    def take(self, nibble):
        position = self.age + 1
        if position <= PAYLOAD_LAST:
            self.crc = crc6_nibble(self.crc, nibble)
        elif position == PAYLOAD_LAST + 1:
            self.crc = crc6_nibble(self.crc, nibble >> 2, 2)
            self.received_crc = (nibble & 0x3) << 4
        elif position == FRAME_NIBBLES - 1:
            self.received_crc |= nibble

    def crc_good(self):
        return self.crc == self.received_crc


class FrameRegenerator:
    """One direction of a pair: receive side, jitter buffer, transmit side."""

    def __init__(self, start_level=128):
        self.buffer = JitterBuffer(start_level)
        self.receiver = FrameReceiver(self.buffer)
        self.nibbles = []
        self.transmitter = FrameTransmitter(self._payload)

    def _payload(self):
        if not self.nibbles:
            word = self.buffer.read()
            if word is None:
                word = 0xFFFF
            self.nibbles = [(word >> shift) & 0xF for shift in (12, 8, 4, 0)]
        return self.nibbles.pop(0)

    def receive(self, nibble):
        self.receiver.receive(nibble)
        if self.receiver.section_error:
            self.transmitter.section_error = 1
            self.receiver.section_error = 0
        self.transmitter.pass_through = self.receiver.pass_through

    def transmit(self):
        return self.transmitter.next()

# -----------------------------------------------------------------------------
# Timing loop
# -----------------------------------------------------------------------------

LOOP_GAIN_RESET = 0x00200063
LOOP_TIMING_RESET = 0x00C80062
TICK_CYCLES = 98
USABLE_CYCLES = 200
PHASE_BITS = 24
COMMAND_SHIFT = 12
FREQUENCY_SHIFT = 8


def loop_fields(gain):
    return gain & 0x1F, (gain >> 5) & 0x1F, (gain >> 16) & 0x3F


def loop_timing_fields(word):
    """Tick period and usable window of a LOOP_TIMING word, in core cycles."""
    return word & 0xFF, (word >> 16) & 0x1FF


class TimingLoop:
    """Shared loop, in phase LSBs (4,096 of them to a command step)."""

    def __init__(self, gain=LOOP_GAIN_RESET, tick_cycles=TICK_CYCLES, usable_cycles=USABLE_CYCLES):
        self.kp, self.ki, self.limit = loop_fields(gain)
        self.tick_cycles = tick_cycles
        self.usable_cycles = usable_cycles
        self.frequency = 0
        self.phase = 0
        self.seen = [None, None]
        self.windows = [1, 1]
        self.last_update = 0

    def see(self, pair, cycle):
        """Open the pair's usable window with the window in force.

        A window of 0 acts as 1, so the pair's own error always counts.
        """
        self.seen[pair] = cycle
        self.windows[pair] = max(1, self.usable_cycles)

    def usable(self, cycle):
        return sum(1 for seen, window in zip(self.seen, self.windows)
                   if seen is not None and cycle - seen < window)

    def _advance(self, step):
        bound = self.limit << COMMAND_SHIFT
        step = max(-bound, min(bound, step))
        self.phase = wrap(self.phase + step, PHASE_BITS)
        return (self.phase >> COMMAND_SHIFT) & 0xFFF

    def ted(self, cycle, pair, error, seen=None):
        """Update from one timing error, return the phase command.

        seen is the cycle that starts the pair's usable window, where it
        differs from the cycle of the update.
        """
        seen = cycle if seen is None else seen
        if self.seen[pair] != seen:
            self.see(pair, seen)
        shift = self.usable(cycle) - 1
        scaled = error << COMMAND_SHIFT
        self.frequency = sat(self.frequency + ((scaled >> self.ki) >> shift), PHASE_BITS)
        self.last_update = cycle
        return self._advance(((scaled >> self.kp) + (self.frequency >> FREQUENCY_SHIFT)) >> shift)

    def tick(self, cycle):
        """Local tick while no pair is usable, or None when not due."""
        if self.usable(cycle) or cycle - self.last_update < self.tick_cycles:
            return None
        self.last_update = cycle
        return self._advance(self.frequency >> FREQUENCY_SHIFT)
