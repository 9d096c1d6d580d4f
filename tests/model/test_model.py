# -----------------------------------------------------------------------------
# test_model.py    Self-test of the reference model and its vectors
# -----------------------------------------------------------------------------

import filecmp
import os
import shutil

import numpy as np
import pytest

from model import coding, convergence, gen_vectors, line, top, trx
from model.fixed import wrap14

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")


def differing_files(first, second):
    # other tests keep their own inputs in subfolders of the cases
    names = sorted({name for folder in (first, second) for name in os.listdir(folder)
                    if name.endswith(".hex")})
    match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
    return mismatch + errors

# -----------------------------------------------------------------------------
# Coding
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("tap", [coding.DOWNSTREAM, coding.UPSTREAM])
def test_descrambler_inverts_scrambler(tap):
    rng = np.random.default_rng(1)
    nibbles = [int(value) for value in rng.integers(0, 16, 500)]
    scrambler = coding.Scrambler(tap)
    descrambler = coding.Descrambler(tap)
    assert [descrambler.nibble(scrambler.nibble(value)) for value in nibbles] == nibbles


def test_trellis_decoder_returns_nibbles_32_symbols_late():
    rng = np.random.default_rng(2)
    nibbles = [int(value) for value in rng.integers(0, 16, 400)]
    encoder = coding.TrellisEncoder()
    decoder = coding.ViterbiDecoder()
    decoded = []
    for nibble in nibbles:
        level = encoder.encode(nibble)
        noise = int(rng.integers(-60, 61))
        decoded.append(decoder.step(wrap14(256 * level + noise)))
    assert decoded[:32] == [None] * 32
    assert decoded[32:] == nibbles[:len(nibbles) - 32]


def test_coset_point_wraps_modulo_64():
    assert coding.coset_point(256 * 31, 3) == (0, 7)
    assert coding.coset_point(-256 * 31, 0) == (0, 0)
    assert coding.coset_point(256 * 32 - 1, 0) == (32, 0)

# -----------------------------------------------------------------------------
# Partition arithmetic
# -----------------------------------------------------------------------------


def test_slicer_levels():
    assert trx.slice_level(0) == 1
    assert trx.slice_level(-1) == -1
    assert trx.slice_level(511) == 1
    assert trx.slice_level(512) == 3
    assert trx.slice_level(20000) == 31
    assert trx.slice_level(-20000) == -31


def test_shaping_phase_3_is_on_time():
    shaping = trx.ShapingFilter()
    values = [7936, -256, 4096, -7936, 768, 0, 2560, -1280, 256, 1024]
    for index, value in enumerate(values):
        samples = shaping.enter(value)
        if index >= 3:
            assert samples[3] == values[index - 3] >> 3


def test_partition_decodes_data_line():
    far, samples = gen_vectors.far_end_line("n0", True, 1500, gen_vectors.NOISE_SEED["data"])
    partition, records, far = convergence.run("n0", "data", far=far, samples=samples)
    assert convergence.last_decision_error(records, far) == (-1, 0)
    assert convergence.nibble_errors(records, far) == 0
    assert records[31].rx_nibble is None and records[32].rx_nibble is not None


def test_register_defaults():
    partition = trx.Partition()
    assert partition.mu == 0x18AC
    assert trx.mu_fields(partition.mu) == (12, 5, 6)
    assert partition.ffe_words()[0] == 0x40000000


def test_dfe_history_reaches_last_word():
    far, samples = gen_vectors.far_end_line("n0", False, 200, gen_vectors.NOISE_SEED["activation"])
    partition = trx.Partition()
    partition.set_control(trx.ENABLE | trx.ADAPT_FBF)
    records = line.run_partition(partition, samples, [0xF] * len(samples))
    decisions = [record.d for record in records]
    taps = partition.taps
    assert [int(value) for value in partition.decisions] == decisions[:-taps - 2:-1]
    assert partition.dfe[taps - 1] != 0


def test_decoder_restarts_outside_data_mode():
    far, samples = gen_vectors.far_end_line("n0", True, 200, gen_vectors.NOISE_SEED["data"])
    partition = trx.Partition()
    partition.write_precoder(line.precoder_words("n0", partition.taps))
    partition.set_control(trx.ENABLE | trx.DATA_MODE)
    nibbles = convergence.own_transmit(len(samples))
    first = [partition.step(int(x), nibbles[index]).rx_nibble
             for index, x in enumerate(samples[:100])]
    partition.set_control(trx.DATA_MODE)
    assert partition.descrambler.state == 0 and partition.decoder.count == 0
    partition.set_control(trx.ENABLE | trx.DATA_MODE)
    second = [partition.step(int(x), nibbles[100 + index]).rx_nibble
              for index, x in enumerate(samples[100:])]
    assert first[31] is None and first[32] is not None
    assert second[:32] == [None] * 32 and second[32] is not None

# -----------------------------------------------------------------------------
# Framing
# -----------------------------------------------------------------------------


def frames(corrupt_frame=None, count=4):
    payload = coding.Prbs23()
    transmitter = top.FrameTransmitter(payload.nibble)
    nibbles = []
    for frame in range(count):
        transmitter.corrupt_crc = frame == corrupt_frame
        nibbles += [transmitter.next() for _ in range(top.FRAME_NIBBLES)]
    return nibbles


def test_frame_receiver_syncs_and_checks_crc():
    regenerator = top.FrameRegenerator()
    for nibble in frames():
        regenerator.receive(nibble)
    assert regenerator.receiver.in_sync
    assert regenerator.receiver.crc_errors == 0


def test_frame_receiver_flags_wrong_crc():
    regenerator = top.FrameRegenerator()
    for nibble in frames(corrupt_frame=2):
        regenerator.receive(nibble)
    assert regenerator.receiver.crc_errors == 1
    assert regenerator.transmitter.section_error == 1


def test_timing_loop_halves_gain_for_two_pairs():
    single = top.TimingLoop()
    single.ted(0, 0, 64)
    double = top.TimingLoop()
    double.ted(0, 1, 0)
    double.ted(10, 0, 64)
    assert single.phase == 32768 + 128
    assert double.phase == (32768 + 64) >> 1


def test_timing_loop_limit_counts_command_steps():
    loop = top.TimingLoop()
    assert loop.ted(0, 0, 32767) == 32
    assert loop.ted(98, 0, -32768) == 0
    assert loop.phase == 0

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------


def test_vectors_match_generator(tmp_path):
    gen_vectors.generate(str(tmp_path))
    assert differing_files(CASES, str(tmp_path)) == []


def test_vector_comparison_catches_a_changed_sample(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    path = copy / "line_n0_data.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[-1] = "%04x\n" % (int(lines[-1], 16) ^ 1)
    path.write_text("".join(lines))
    assert differing_files(CASES, str(copy)) == ["line_n0_data.hex"]
