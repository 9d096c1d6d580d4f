# Itacare-SRU DSP core

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator in IHP SG13G2 at
140 MHz. It regenerates up to 5,696 kb/s of payload per pair in both
directions on TC-PAM32 at 1,426 kbaud. A transceiver partition (`trx`: echo
canceller, FFE, DFE and Tomlinson-Harashima precoder, 16-state trellis
decoder, transmit path) is hardened once and placed four times in the top
(`itacare`: timing loop, frame regenerators, jitter buffers, memory BIST, test
control and the host register port).

The partition is **signed off** (`SIGNOFF PASS`, run 07). The top is routed,
filled and merged with the partition into one GDS, and is **not signed off**:
its open items are listed below and in `signoff/pending`.

![Top after routing and fill](runs/images/itacare_final.png)

## Targets and results

The figures below come from commit `91412a1` (flow and constraints; the RTL
is that of commit `b140a18`, the testbench that of commit `315ddcd`), built
by `make final-itacare` and judged by `signoff run` on both levels (run 07)
and by the project's own scripts. Each figure names its run; run records are
in `runs/`, and `runs/signoff.csv` holds the recorded sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | partition: setup +0.144 ns, hold +0.066 ns; top: setup +1.083 ns, hold +0.112 ns, every mode | r07 |
| Timing across both levels | every mode, slow and fast | functional setup +0.570 ns (slow), hold +0.094 ns (fast); shift and capture hold +0.092 ns (fast) | r07, `make flat-timing` |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | bench |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | bench |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact (`FIGURE payload_kbps`) | bench |
| Partition size | 18,000 cells planned | 21,540 cells synthesized; 500,900 um2 of cells routed | r07 |
| Top size | 12,000 cells planned | 332,257 um2 of cells routed, delay cells for test-mode hold included | r06 |
| Partition utilization | 52% +- 2, routed | 51.5% | r07 |
| Die | 3:2 with a 400 um keep-out | 3,447.84 x 2,298.66 um | r06 |
| Spare cells | 2%, every cell within 150 um | partition 2.02%, 117 um worst; top 2.03%, 131 um worst | r06 |
| Scan chains | at most 1,000 registers | partition 5 x 902 to 904; top 4 x 676 to 677; all flush | r06 |
| Static drop | 1.1% top, 0.5% partition | top 0.60% with each partition's 29.86 mW at its pins; partition 0.04% | r07 |
| DRC on the filled GDS | clean | partition clean (main and density rules); top: see below | r07 |
| LVS | clean | both levels clean, SRAMs as the kit's black boxes | r07 |
| Memory BIST on the final netlist | passes | passes at both levels, from random and all-ones starts | r07 |
| Coverage | 90% of lines and branches | partition 97.9% and 97.4%; top passes | r07 |
| Mutants | 26 of 30 all, 14 of 20 control | partition 29 and 16; top 21 and 12 | r05, r07 |

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-true
reference model and its vectors; the full RTL of both levels; the
self-checking testbench; the partition, which passes every sign-off check
(run 07); the top's layout to a filled GDS merged with the partition, with
its timing in every mode, clocks, electrical, power, drop, antenna, LVS,
equivalence, crossings, gate-level (BIST included) and coverage checks
passing; the timing across both levels; the hand-off views (`make views`).
RTL freeze is declared at commit `b140a18`: after it an RTL change needs a
reason from a report, a review or a failing test.

Open:

- The top's mutant bars (21 of 30 and 12 of 20 in the last whole run).
- The top's DRC on the merged GDS, whose result is given in run 07 as
  soon as it is read, and any marker it holds.
- A flat drop analysis of the merged grid was not run: the drop above adds
  the top's analysis, with each partition's power at its pins, and the
  partition's own analysis, with ideal supplies at its straps.
- The testbench's runs take about 70 s against the 40 s guideline.

Every open sign-off item is listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, with floorplan, clocking and power grid), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `trx/` partition, `top/` top level |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-true Python model; `gen_vectors.py` writes `tests/cases/` |
| `tests/` | Vectors, model tests, RTL-to-model comparison, the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, fill and view scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | Floorplan and scan targets, scan flush, spare-cell distance, timing across both levels |
| `runs/` | Run table (`table.rst`), run records and the recorded sign-off figures |
| `tools/` | Tool include, synthesis script, hooks, tool versions and steps |

## Tools

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, KLayout,
Verilator and the IHP SG13G2 PDK, and the `signoff` command, which is the
project's sign-off. `.ci/run` installs the Python test runner.

## Commands

| Command | Does |
|---|---|
| `make ci` | The landing checks: sign-off lock, design, bench and mutants at both levels, the partition to a filled GDS and its views, equivalence of its placed netlist with the RTL, early sign-off at both levels, floorplan check, model and script tests |
| `make final-itacare` | Both levels to a filled GDS, the top merged with the partition |
| `make drc-trx lvs-trx` | The kit's DRC and LVS decks on the partition's GDS |
| `make views` | The hand-off views of the top in `build/views` |
| `make flat-timing` | Timing across both levels in every mode at the slow and fast corners |
| `make signoff` | Every level to GDS, then `signoff run` at both levels and the project's own checks, with a summary in `build/signoff/summary.txt` |
