#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py    Frame alignment of direction 0 at the top
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, ROOT)

from model import gen_vectors, line  # noqa: E402
from model.top import FRAME_NIBBLES, PAYLOAD_NIBBLES, FrameReceiver, FrameTransmitter, JitterBuffer  # noqa: E402

DEFAULT_BUILD = os.path.join(ROOT, "build", "frame_align")

# Decoded nibble k of a line leaves the decoder about this many strobes
# after line symbol k
DECODER_DELAY = 33

SETTLE_FRAMES = 4
WORDS_PER_FRAME = PAYLOAD_NIBBLES // 4

# Cases: payload (counter words 0xB1nn or random words), its seed, the frame
# nibble at which frames are switched on, the frame carrying a wrong CRC (or
# None), and the most frames from the enable to the true position in sync
CASES = {
    "counter-lead-in": ("counter", 0, -20, None, 2),
    "counter-2500": ("counter", 0, 2500, None, 12),
    "counter-1700": ("counter", 0, 1700, None, 52),
    "counter-400": ("counter", 0, 400, None, 104),
    "random-900": ("random", 1, 900, None, 2),
    "random-2200": ("random", 2, 2200, None, 2),
    "random-crc-error": ("random", 3, 1300, 1, 4),
}
DEFAULT_CASES = ("counter-lead-in", "counter-2500", "random-900", "random-2200", "random-crc-error")
LONG_CASES = ("counter-1700", "counter-400")

# Planted faults: substitutions in frame_regen.sv
FAULTS = {
    "old_alignment_rule": (
        (r"\(\|\(candidate_hit & candidate_good\)\)", "(|candidate_hit)"),
        (r"assign sync_lost      = sync_word_lost \|\| crc_lost;", "assign sync_lost      = sync_word_lost;"),
    ),
    "reopen_at_judged": (
        (r"sync_match && !candidate_judged\)", "sync_match)"),
    ),
    "no_leave_on_crc": (
        (r"assign sync_lost      = sync_word_lost \|\| crc_lost;", "assign sync_lost      = sync_word_lost;"),
    ),
}

# -----------------------------------------------------------------------------
# Lines
# -----------------------------------------------------------------------------


def payload_source(kind, seed):
    """Payload nibbles of direction 0, four to a word, first nibble in the high bits."""
    randomizer = random.Random(seed)
    count = 0
    while True:
        if kind == "counter":
            word = 0xB100 | (count & 0xFF)
        else:
            word = randomizer.getrandbits(16)
        count += 1
        for shift in (12, 8, 4, 0):
            yield (word >> shift) & 0xF


def write_line(path, samples):
    with open(path, "w") as handle:
        for value in samples:
            handle.write("%04x\n" % (int(value) & 0xFFFF))


def write_lines(folder, kind, seed, crc_frame, symbols):
    """Line samples of the four ports; returns the payload words sent on n0."""
    os.makedirs(folder, exist_ok=True)
    far = line.FarEnd("n0", True)
    source = payload_source(kind, seed)

    def nibble():
        value = next(source)
        far.payload.append(value)
        return value

    far.frame = FrameTransmitter(nibble)
    values = [far.next_value(far.next_nibble(crc_frame)) for _ in range(symbols)]
    write_line(os.path.join(folder, "line_n0.hex"),
               line.channel("n0", values, gen_vectors.NOISE_SEED["data"]))
    for port in ("n1", "c0", "c1"):
        _, samples = gen_vectors.far_end_line(port, True, symbols, gen_vectors.NOISE_SEED["data"])
        write_line(os.path.join(folder, "line_%s.hex" % port), samples)

    nibbles = far.payload
    words = [(nibbles[i] << 12) | (nibbles[i + 1] << 8) | (nibbles[i + 2] << 4) | nibbles[i + 3]
             for i in range(0, len(nibbles) - 3, 4)]
    return words, far.nibbles


def model_alignment(nibbles, first, frame_limit):
    """Frames from the first nibble to the true position in sync, and the losses before, in the model."""
    receiver = FrameReceiver(JitterBuffer())
    for index in range(first, min(len(nibbles), first + frame_limit * FRAME_NIBBLES)):
        receiver.receive(nibbles[index])
        if receiver.in_sync and (index - line.LEAD_IN) % FRAME_NIBBLES == receiver.position:
            return (index - first) / FRAME_NIBBLES, receiver.losses
    return None, receiver.losses

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------


def kit_sources():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL: PDK_ROOT is not set, the SRAM and cell models cannot be found")
    library = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    sram = os.path.join(library, "sg13g2_sram", "verilog")
    cells = os.path.join(library, "sg13g2_stdcell", "verilog")
    sources = [
        os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_256x16_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(cells, "sg13g2_udp.v"),
    ]
    for path in sources:
        if not os.path.isfile(path):
            raise SystemExit("FAIL: missing kit model %s" % path)
    return sources


def design_sources(folder, fault):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    if fault is None:
        return files
    regenerator = os.path.join(ROOT, "rtl", "top", "frame_regen.sv")
    with open(regenerator) as handle:
        text = handle.read()
    for pattern, replacement in FAULTS[fault]:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise SystemExit("FAIL: fault %s matches %d places in frame_regen.sv" % (fault, count))
    copy = os.path.join(folder, "frame_regen.sv")
    with open(copy, "w") as handle:
        handle.write(text)
    return [copy if path == regenerator else path for path in files]


def build(folder, fault, jobs):
    os.makedirs(folder, exist_ok=True)
    sources = kit_sources() + design_sources(folder, fault) + [os.path.join(HERE, "frame_align_tb.sv")]
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, "frame_align_tb")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "frame_align_tb",
        "+define+FUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
        "-CFLAGS", "-O1", "-Mdir", objects, "-o", "frame_align_tb",
    ] + sources

    # Rebuild only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary

    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: the frame alignment bench did not build, see %s" % os.path.join(folder, "build.log"))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    print("built in %.0f s" % (time.time() - start))
    return binary

# -----------------------------------------------------------------------------
# Run and checks
# -----------------------------------------------------------------------------


def contiguous(written, sent):
    """True when the written words are one stretch of the words sent."""
    if not written:
        return False
    for start in range(len(sent) - len(written) + 1):
        if sent[start] == written[0] and sent[start:start + len(written)] == written:
            return True
    return False


def check(lines, sent, enable_nibble, bound, model):
    """Failures found in the bench output, and the frames to the true position."""
    enable = None
    statuses = []
    writes = []
    end = None
    for text in lines:
        fields = text.split()
        if text.startswith("ENABLE "):
            enable = int(fields[1])
        elif text.startswith("STATUS "):
            statuses.append((int(fields[1]), int(fields[2], 16)))
        elif text.startswith("WRITE "):
            writes.append((int(fields[1]), int(fields[2], 16)))
        elif text.startswith("END "):
            end = int(fields[1])
    failures = [text for text in lines if text.startswith("ERROR")]
    if enable is None or end is None or not statuses:
        return failures + ["the bench ended without its enable, status polls or end"], None

    # The true position is the last sync, which the settle frames show free
    # of losses and CRC errors
    last = statuses[-1][1]
    if not last & 1:
        return failures + ["FRAME_STATUS[0] %08x at the end: not in sync" % last], None
    first = len(statuses) - 1
    while first > 0 and statuses[first - 1][1] & 1 and statuses[first - 1][1] >> 8 == last >> 8:
        first -= 1
    sync_strobe = statuses[first][0]
    frames = (sync_strobe - enable) / FRAME_NIBBLES
    held = (end - sync_strobe) / FRAME_NIBBLES
    if held < SETTLE_FRAMES - 1:
        failures.append("in sync for %.1f frames only, with CRC errors or losses before (FRAME_STATUS[0] %08x)"
                        % (held, last))

    written = [word for strobe, word in writes if strobe > sync_strobe]
    if len(written) < (SETTLE_FRAMES - 1) * WORDS_PER_FRAME:
        failures.append("%d payload words written in %.1f frames in sync" % (len(written), held))
    elif not contiguous(written, sent):
        wrong = sum(1 for word in written if word not in sent[:WORDS_PER_FRAME * 2])
        failures.append("payload words written in sync differ from those sent (%d of %d)" % (wrong, len(written)))
    if frames > bound:
        failures.append("last sync %.1f frames after the enable, the bound is %d" % (frames, bound))

    # The model starts at the nominal nibble, so its figure can be early by
    # the host write and late by one status poll
    model_frames, model_losses = model
    losses = (last >> 8) & 0xFF
    if model_frames is None:
        failures.append("the model is not in sync at the true position by the frame limit")
    elif losses != model_losses or not model_frames - 0.05 < frames < model_frames + 0.1:
        failures.append("%d sync losses and %.2f frames to the last sync, the model %d and %.2f to the true one"
                        % (losses, frames, model_losses, model_frames))
    print("  enable at frame nibble %d: in sync %.2f frames after it (model %.2f), %d losses before (model %d), "
          "held %.1f frames, FRAME_STATUS[0] %08x, %d words compared"
          % (enable_nibble, frames, model_frames or -1, losses, model_losses, held, last, len(written)))
    return failures, frames


def run_case(binary, folder, name):
    kind, seed, enable_nibble, crc_frame, bound = CASES[name]
    enable_symbol = line.LEAD_IN + DECODER_DELAY + enable_nibble
    frame_limit = bound + SETTLE_FRAMES + 2
    symbols = enable_symbol + (frame_limit + 2) * FRAME_NIBBLES
    lines_folder = os.path.join(folder, "lines", name)
    sent, nibbles = write_lines(lines_folder, kind, seed, crc_frame, symbols)
    model = model_alignment(nibbles, line.LEAD_IN + enable_nibble, frame_limit)

    start = time.time()
    result = subprocess.run([binary, "+lines=%s" % lines_folder, "+enable_symbol=%d" % enable_symbol,
                             "+frame_limit=%d" % frame_limit, "+settle_frames=%d" % SETTLE_FRAMES],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=7200)
    with open(os.path.join(folder, name + ".log"), "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    failures, frames = check(lines, sent, enable_nibble, bound, model)
    if result.returncode != 0:
        failures.append("the bench exited with %d" % result.returncode)
    print("%s: %s in %.0f s" % (name, "pass" if not failures else "FAIL", time.time() - start))
    for text in failures:
        print("  " + text)
    return not failures, frames


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Runs the frame alignment bench on the top")
    parser.add_argument("--build", default=DEFAULT_BUILD, help="build folder")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case, repeated (default: all but %s)" % ", ".join(LONG_CASES))
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a fault in a copy of the RTL")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs, at most 3")
    options = parser.parse_args(arguments)
    folder = os.path.join(os.path.abspath(options.build), options.fault or "clean")
    binary = build(folder, options.fault, max(1, min(options.jobs, 3)))

    failed = [name for name in options.case or DEFAULT_CASES if not run_case(binary, folder, name)[0]]
    if failed:
        print("FAIL: frame alignment in %s" % ", ".join(failed))
        return 1
    print("PASS: frame alignment")
    return 0


if __name__ == "__main__":
    sys.exit(main())
