# -----------------------------------------------------------------------------
# convergence.py    Adaptation and framing figures on the generated lines
# -----------------------------------------------------------------------------

import numpy as np

from . import gen_vectors, line, trx
from .top import FrameRegenerator, FrameTransmitter

ADAPT_ALL = trx.ENABLE | trx.ADAPT_FFE | trx.ADAPT_ECHO | trx.ADAPT_FBF | trx.TED_ENABLE


def own_transmit(symbols):
    """Nibbles of the partition's own transmitter before payload arrives."""
    frame = FrameTransmitter(lambda: 0xF)
    return [frame.next() for _ in range(symbols)]


def run(port, mode, far=None, samples=None):
    data_mode = mode != "activation"
    if samples is None:
        symbols = gen_vectors.DATA_SYMBOLS if data_mode else gen_vectors.ACTIVATION_SYMBOLS
        far, samples = gen_vectors.far_end_line(port, data_mode, symbols,
                                                gen_vectors.NOISE_SEED[mode])
    partition = trx.Partition(customer=line.customer_port(port))
    partition.write_precoder(line.precoder_words(port, partition.taps))
    partition.set_control(ADAPT_ALL | (trx.DATA_MODE if data_mode else 0))
    records = line.run_partition(partition, samples, own_transmit(len(samples)))
    return partition, records, far


def last_decision_error(records, far):
    decisions = np.array([record.d for record in records])
    wrong = np.nonzero(decisions != np.array(far.levels[:len(records)]))[0]
    return (int(wrong[-1]) if len(wrong) else -1), len(wrong)


def nibble_errors(records, far, start=0):
    """Decoded nibbles against the far end's, 32 symbols earlier."""
    errors = 0
    for index, record in enumerate(records):
        if record.rx_nibble is None or index - 32 < start:
            continue
        errors += record.rx_nibble != far.nibbles[index - 32]
    return errors


def error_rms(records, first, last):
    errors = np.array([record.e for record in records[first:last]], dtype=float)
    return float(np.sqrt(np.mean(errors ** 2)))


def first_lock(records):
    for index, record in enumerate(records):
        if record.lock:
            return index
    return -1


def frame_figures(records):
    regenerator = FrameRegenerator()
    for record in records:
        if record.rx_nibble is not None:
            regenerator.receive(record.rx_nibble)
    receiver = regenerator.receiver
    return receiver.sync_events, receiver.losses, receiver.crc_errors, regenerator.buffer.fill()

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def report():
    for mode in ("data", "activation"):
        print("%s mode, MU 0x%04x" % (mode, trx.MU_RESET))
        for port in line.PORTS:
            partition, records, far = run(port, mode)
            last, count = last_decision_error(records, far)
            length = len(records)
            print("  %s  decision errors %4d, error-free from symbol %4d, lock at %4d, "
                  "e rms %.1f (first 500) %.1f (last 500)"
                  % (port, count, last + 1, first_lock(records), error_rms(records, 0, 500),
                     error_rms(records, length - 500, length)))
            print("      echo h_k[31:16] k=0..15: %s"
                  % " ".join(str(int(value) >> 16) for value in partition.echo[:16]))
            print("      ffe c_k Q4.20: %s"
                  % " ".join("%.4f" % (int(value) / 2 ** 20) for value in partition.ffe[:6]))
            if mode == "data":
                sync, losses, crc, fill = frame_figures(records)
                print("      nibble errors after symbol 64: %d, frame events %s, CRC errors %d, "
                      "buffer fill %d" % (nibble_errors(records, far, 64), sync, crc, fill))
            else:
                taps = len(line.CHANNEL[port]) + 2
                print("      dfe b_k[25:10] k=1..%d: %s  channel: %s"
                      % (taps, " ".join(str(int(value) >> 10) for value in partition.dfe[:taps]),
                         " ".join(str(value) for value in line.CHANNEL[port])))

    far, samples = gen_vectors.errors_line(gen_vectors.ERRORS_PORT)
    partition, records, far = run(gen_vectors.ERRORS_PORT, "errors", far=far, samples=samples)
    sync, losses, crc, fill = frame_figures(records)
    print("errors scenario on %s: frame events %s, sync losses %d, CRC errors %d"
          % (gen_vectors.ERRORS_PORT, sync, losses, crc))


if __name__ == "__main__":
    report()
