#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_x_check.py    Four-state reset check in poppy
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests" / "reset_x"

BENCHES = {"itacare": "itacare_reset_tb", "trx": "trx_reset_tb"}
SOURCE_FOLDERS = {"itacare": ["common", "trx", "top"], "trx": ["common", "trx"]}
SRAMS = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    files = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    files += [srams / f"{name}.v" for name in SRAMS]
    files.append(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return files


def scan_width(sources, top):
    module = re.compile(r"^\s*module\s+" + re.escape(top) + r"\b")
    width = re.compile(r"\b(?:input|output)\b[^;]*?(?:\[(\d+)\s*:\s*0\])?\s*\\?scan_in\b")
    inside = False
    for source in sources:
        for line in Path(source).read_text(errors="replace").splitlines():
            if module.match(line):
                inside = True
            elif inside and re.match(r"^\s*endmodule\b", line):
                inside = False
            elif inside:
                match = width.search(line)
                if match:
                    return int(match.group(1)) + 1 if match.group(1) else 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Control outputs after reset, in four states")
    parser.add_argument("--level", choices=sorted(BENCHES), default="itacare")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder with common, trx and top")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist in place of the RTL, once a file (top and partition for itacare)")
    parser.add_argument("--out", type=Path, help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clear-cycles", type=int, default=300)
    parser.add_argument("--run-cycles", type=int, default=300)
    parser.add_argument("--core-clock-after-reset", action="store_true",
                        help="hold clk_core through the power-on reset and start it after the release")
    parser.add_argument("--threads", type=int, default=4, help="simulation and build threads")
    args = parser.parse_args()

    if args.core_clock_after_reset and args.level != "itacare":
        parser.error("--core-clock-after-reset needs the top's synchronizers, so it takes --level itacare")

    bench = BENCHES[args.level]
    kind = "netlist" if args.netlist else "rtl"
    out = (args.out or ROOT / "build" / "checks" / "reset_x" / f"{args.level}_{kind}").resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Sources
    if args.netlist:
        design = [path.resolve() for path in args.netlist]
    else:
        design = []
        for folder in SOURCE_FOLDERS[args.level]:
            design += sorted((args.rtl / folder).resolve().glob("*.sv"))
    missing = [str(path) for path in kit_models() + design if not path.is_file()]
    if missing or not design:
        print("FAIL  reset_x: missing sources: " + (", ".join(missing) or "no design files"))
        return 1

    width = scan_width(design, args.level)
    if width is None:
        print(f"FAIL  reset_x: no scan_in port found on {args.level}")
        return 1

    harness = [HARNESS / "reset_x_probe.sv", HARNESS / f"{bench}.sv"]
    file_list = out / "files.f"
    lines = ["+define+FUNCTIONAL"] + [str(path) for path in kit_models() + design + harness]
    file_list.write_text("\n".join(lines) + "\n")

    # Simulation
    command = ["poppy", "sim", "-f", str(file_list), "--top", bench, "-nospecify",
               "-G", f"SCAN_WIDTH={width}", "--seed", str(args.seed),
               "--threads", str(args.threads), "--build-threads", str(args.threads),
               f"+clear_cycles={args.clear_cycles}", f"+run_cycles={args.run_cycles}"]
    if args.core_clock_after_reset:
        command.append("+core_clock_after_reset")
    log = out / "sim.log"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, check=False)
    text = log.read_text(errors="replace")

    # Verdict
    expected = len(re.findall(r"^\s*reset_x_probe\b", (HARNESS / f"{bench}.sv").read_text(), re.M))
    probes = re.findall(r"^RESET_X (known|unknown|unsampled)\s+(\S+)(.*)$", text, re.M)
    bad = [(state, name, rest.strip()) for state, name, rest in probes if state != "known"]
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)]
    ended = "RESET_X end at" in text

    print(f"reset_x  level {args.level}  source {kind}  scan chains {width}")
    for state, name, rest in probes:
        print(f"  {state:<9} {name:<26} {rest.strip()}")
    failures = []
    if result.returncode != 0:
        failures.append(f"simulator exit {result.returncode}")
    if not ended:
        failures.append("the run did not reach its end")
    if len(probes) != expected:
        failures.append(f"{len(probes)} of {expected} signals reported")
    if bad:
        failures.append(f"{len(bad)} signals unknown or unsampled after reset")
    for line in errors[:20]:
        print("  " + line.strip())
    if failures:
        print(f"FAIL  reset_x {args.level} {kind}: " + "; ".join(failures) + f" (log {log})")
        return 1
    print(f"PASS  reset_x {args.level} {kind}: {len(probes)} signals known after reset (log {log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
