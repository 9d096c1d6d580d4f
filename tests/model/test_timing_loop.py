# -----------------------------------------------------------------------------
# test_timing_loop.py    Timing detector gain and closed-loop tracking
# -----------------------------------------------------------------------------

import numpy as np
import pytest

from model import convergence, line, top, trx

# -----------------------------------------------------------------------------
# Resampled line
# -----------------------------------------------------------------------------

# The line model is symbol-spaced, so the far end's pulse is taken as the
# transmit shaping filter's quarter-symbol response, interpolated between
# its points by a Hann-windowed sinc.
INTERPOLATION_SPAN = 16
TED_SYMBOLS = 2500
TED_SETTLE = 500
TED_OFFSET = 32


def shaping_points():
    points = {}
    for phase, taps in enumerate(trx.SHAPING_TAPS):
        for index, tap in enumerate(taps):
            points[4 * (index - 4) + phase + 1] = tap / 1024.0
    return points


def shaping_pulse(times):
    times = np.asarray(times, dtype=float)
    pulse = np.zeros(times.shape)
    for quarter, value in shaping_points().items():
        offset = 4 * times - quarter
        window = np.where(np.abs(offset) < INTERPOLATION_SPAN,
                          0.5 + 0.5 * np.cos(np.pi * offset / INTERPOLATION_SPAN), 0.0)
        pulse += value * np.sinc(offset) * window
    return pulse


def resampled_line(port, symbols, delay, seed):
    """Line samples taken delay symbols late (positive is later)."""
    far = line.FarEnd(port, True)
    values = np.array([far.next_value() for _ in range(symbols)], dtype=float)
    channel = np.concatenate(([256], line.CHANNEL[port])).astype(float)
    lags = np.arange(-4, 4 + len(channel))
    pulse = np.zeros(len(lags))
    for index, tap in enumerate(channel):
        pulse += tap * shaping_pulse(lags - index + delay)
    received = np.convolve(values, pulse)[-lags[0]:-lags[0] + symbols]
    noise = np.random.default_rng(seed).normal(0.0, line.NOISE_RMS, symbols) * 1024
    samples = (np.round(received + noise).astype(np.int64) + 512) >> 10
    return np.clip(samples, -8192, 8191)


def mean_ted(offset):
    """Mean detector output with the sampling phase offset in command steps."""
    symbols = TED_SYMBOLS
    samples = resampled_line("n0", symbols, offset / 4096.0, seed=100)
    partition = trx.Partition()
    partition.write_precoder(line.precoder_words("n0", partition.taps))
    partition.set_control(convergence.ADAPT_ALL | trx.DATA_MODE)
    records = line.run_partition(partition, samples, convergence.own_transmit(symbols))
    assert all(record.lock for record in records[TED_SETTLE:])
    return float(np.mean([record.ted for record in records[TED_SETTLE:]]))

# -----------------------------------------------------------------------------
# Detector gain
# -----------------------------------------------------------------------------


# Detector gain in ted units per command step, late sampling negative
TED_GAIN = -0.90


def test_ted_gain_matches_specification():
    gain = (mean_ted(TED_OFFSET) - mean_ted(-TED_OFFSET)) / (2 * TED_OFFSET)
    assert gain == pytest.approx(TED_GAIN, rel=0.1)

# -----------------------------------------------------------------------------
# Closed loop
# -----------------------------------------------------------------------------

SYMBOL_CYCLES = 140e6 / 1.426e6
LOOP_DELAY = 16
TED_NOISE = 11.0
SYMBOLS = 3000
LOCK_BOUND = 16
LOCK_SYMBOLS = 500
RESIDUAL_SYMBOLS = 1000
RESIDUAL_RMS = 3.0
RESIDUAL_PEAK = 12
SHORTEST_INTERVAL = 96


def closed_loop(offset_ppm, initial_error, loop_class=top.TimingLoop, seed=1):
    """Both network pairs sampled at the loop's command.

    The far end's symbol period is shorter by offset_ppm. Each pair's error
    reaches the loop LOOP_DELAY cycles after its sample, well inside the
    symbol, so the command is in force for the next sample.
    """
    loop = loop_class()
    rng = np.random.default_rng(seed)
    far_period = SYMBOL_CYCLES * (1 - offset_ppm * 1e-6)
    command = 0
    last = 0
    errors, instants, limited = [], [], 0
    for symbol in range(SYMBOLS):
        instant = symbol * SYMBOL_CYCLES + command / 4096.0 * SYMBOL_CYCLES
        error = (instant - symbol * far_period) / SYMBOL_CYCLES * 4096 + initial_error
        error = (error + 2048) % 4096 - 2048
        errors.append(error)
        instants.append(instant)

        cycle = int(instant) + LOOP_DELAY
        for pair in range(2):
            ted = int(np.clip(round(TED_GAIN * error + rng.normal(0.0, TED_NOISE)), -32768, 32767))
            result = loop.ted(cycle + pair, pair, ted, seen=cycle)
            move = (result - last + 2048) % 4096 - 2048
            limited += abs(move) == loop.limit and loop.phase % 4096 == 0
            command += move
            last = result
    return np.array(errors), np.diff(instants), limited, loop


@pytest.mark.parametrize("offset_ppm", [100, -100])
@pytest.mark.parametrize("initial_error", [1024, -1024])
def test_loop_tracks_offset_after_phase_step(offset_ppm, initial_error):
    errors, intervals, limited, loop = closed_loop(offset_ppm, initial_error)
    outside = np.nonzero(np.abs(errors) > LOCK_BOUND)[0]
    locked = outside[-1] + 1 if len(outside) else 0

    assert limited >= 8
    assert locked <= LOCK_SYMBOLS
    residual = errors[-RESIDUAL_SYMBOLS:]
    assert np.sqrt(np.mean(residual ** 2)) <= RESIDUAL_RMS
    assert np.abs(residual).max() <= RESIDUAL_PEAK
    assert intervals.min() >= SHORTEST_INTERVAL
    held_ppm = -loop.frequency / 256.0 / 4096 / 4096 * 1e6
    assert held_ppm == pytest.approx(offset_ppm, rel=0.05)
