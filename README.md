# Itacare-SRU DSP core

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator in IHP SG13G2 at
140 MHz. It regenerates up to 5,696 kb/s of payload per pair in both
directions on TC-PAM32 at 1,426 kbaud. A transceiver partition (`trx`: echo
canceller, FFE, DFE and Tomlinson-Harashima precoder, 16-state trellis
decoder, transmit path) is hardened once and placed four times in the top
(`itacare`: timing loop, frame regenerators, jitter buffers, memory BIST, test
control and the host register port).

**Release 1.0** is signed off at both levels: `make signoff THREADS=8
SIGNOFF_FLAGS=--release` on a clean checkout of commit `5266a89`
rebuilt both levels to GDS and gave `SIGNOFF PASS` for the partition (31
checks) and for the top (32 checks) under the release bars, with
`signoff/pending` empty and every project check passing (run 10). The
README's figures come from that run; open items that the sign-off command
does not judge are listed under the release section.

![Top after routing and fill](runs/images/itacare_final.png)

## Targets and results

The figures below come from the release run (run 10, `runs/r10_release.rst`):
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit `5266a89`, judged by `signoff run` at both levels and by the
project's own scripts. `runs/signoff.csv` holds the figures that the
sign-off command recorded, and the record check found the release run's
figures within 2% of them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition: PASS, 31 checks; top: PASS, 32 checks, both under `--release` | r10 |
| Core clock, slow corner | 140 MHz (7.142 ns) | partition: setup +0.463 ns, hold +0.061 ns; top: setup +1.071 ns, hold +0.065 ns, over every mode and corner | r10 |
| Timing across both levels | every mode, slow and fast | functional setup +0.508 ns (slow), hold +0.093 ns (fast); shift and capture hold +0.093 ns (fast) | r10 |
| Partition outline | at most 1,480,000 um2 | 1,663.68 x 888.30 um, 1,477,847 um2, 52.3% utilized | r10 |
| Top die | 3:2, at most 7,860,000 um2, 400 um keep-out | 3,426.72 x 2,284.38 um, 7,827,931 um2 | r10 |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | r10 |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | r10 |
| Timing-loop tracking | at least 100 ppm either way, strobes 96 cycles apart or more | 1,950 ppm range; locks at +-100 ppm after a phase step that engages the limit, shortest strobe interval 96.64 cycles (model test) | r10 |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact (`FIGURE payload_kbps`) | r10 |
| Partition size | 18,000 cells planned | 21,540 cells synthesized, 26,605 placed; 504,821 um2 of cells | r10 |
| Top size | 12,000 cells planned | 11,391 cells synthesized, 18,844 placed; 344,819 um2 of cells (regions 44.2% and 33.4% utilized) | r10 |
| Spare cells | 2%, every cell within 150 um | partition 2.09%, 116.7 um worst; top 2.11%, 124.7 um worst | r10 |
| Scan chains | at most 1,000 registers | partition 5 x 902 to 904; top 4 x 691 to 693; all flush exactly | r10 |
| Static drop, own levels | 1.1% top, 0.5% partition | top 0.593%, with each partition's 30.43 mW at its pins; partition 0.065% | r10 |
| Static drop, merged grid | 2% at 1.25 times the workload | 0.74% (VDD), 0.79% (VSS); 0.59% and 0.63% at the workload's power | r10 |
| Power, workload | not specified | 131.0 mW in all, 30.43 mW in each partition | r10 |
| DRC on the filled GDS | clean | clean at both levels (main and density rules) | r10 |
| LVS | clean | clean at both levels, SRAMs as the kit's black boxes | r10 |
| Memory BIST | passes on the final netlist; fail path tested | passes at both levels from three random starts and all ones; unit test with planted SRAM faults: 87 detected, 8 listed misses | r10 |
| Coverage | 90% of lines and branches | partition 97.9% and 97.4%; top 98.2% and 97.6% | r10 |
| Mutants | 85% of 30, 70% of 20 in control | partition 29 and 16; top 26 and 18 | r10 |
| Hand-off views | read back, port slack within 2% of the period | 123 port groups agree at three corners, abstract pins equal the pin list (`make views-check`) | r10 |

## Release 1.0

Release 1.0 is commit `5266a89`. What is signed off: both levels,
from RTL to a filled, DRC- and LVS-clean GDS, by `signoff run --release`
with nothing pending, and every project check of `make signoff` on the same
layouts (spare distance, scan flush, four-state reset, floorplan, supply
taps, unreset host registers, flat timing, flat drop). The hand-off views
are rebuilt with `make views` after `make signoff` (they take each corner's
parasitics from the top's sign-off run) and read back with
`make views-check`; the integration notes are `doc/integration.rst`.

Open, none of it judged by the sign-off command:

- The testbench's runs take 70 to 90 s against the 40 s guideline
  (`frame_errors` and `workload` alone take about 50 s); merging three runs
  of the top's list into `traffic` cut the simulated time by 15%.
- Mutant survivors within the bars: five at the top show at no port for the
  reasons in the specification, section 7.2 (argued, not proved), and two
  BIST compares need a memory fault, which the BIST unit test covers.
- Review finding C3 shows in no simulation; a structural check of the final
  netlist holds it (`doc/design_review.rst`).
- The flat drop takes the SRAMs at their pins, with their Liberty power and
  no internal grid. One strap cut across an edge rail does not fail it.
- The memory BIST unit test lists eight intra-word coupling faults that
  solid-word March C- cannot detect.

`signoff/pending` is empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, with floorplan, clocking, power grid and testbench), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `trx/` partition, `top/` top level |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-true Python model; `gen_vectors.py` writes `tests/cases/` |
| `tests/` | Vectors, model and timing-loop tests, RTL-to-model comparisons, memory BIST unit test, planted faults, tests of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, fill and view scripts |
| `signoff/` | Sign-off configuration, locked limits, planted faults and the pending list |
| `scripts/` | Floorplan, scan, spare-cell, supply-tap and unreset-register checks; timing and drop across both levels; worst paths; views read-back; integration figures |
| `runs/` | Run table (`table.rst`), run records and the recorded sign-off figures |
| `tools/` | Tool include, synthesis script, hooks, tool versions and steps |

## Tools

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `make signoff` and the landing checks run these programs
from `PATH`:

| Program | Used by |
|---|---|
| the four tools of `tools/README.rst` | synthesis, layout, simulation, equivalence |
| `signoff` | both levels' sign-off runs, the landing checks |
| `openroad` | layout pictures, read-back of the hand-off views |
| `yosys` | the flow's netlist import, scan flush |
| `klayout` | GDS merge, DRC and LVS |
| `verilator`, `perl`, `g++` | scan flush, memory BIST and timing-loop tests |
| `python3` (3.11 or later) | the project's scripts and tests |
| `make`, `bash`, `time`, `patch`, `timeout`, `sha256sum`, `realpath`, `cmp`, `awk`, `sed`, `grep`, `tee`, `tr`, `cut` | recipes of the `Makefile` and the flow |

The Python packages that the project imports (pytest, NumPy and KLayout's
module) are pinned in `requirements.txt`. `make setup` looks up every program
above, names each one that is missing and fails, and then installs the
packages with pip. `make signoff` and `.ci/run` start with it, so a machine
on which the landing checks have never run needs nothing more.

## Commands

| Command | Does |
|---|---|
| `make setup` | The programs of the table above looked up on `PATH`, then the packages of `requirements.txt` installed with pip; fails naming each missing program |
| `make ci` | The landing checks: sign-off lock, design, bench and mutants at both levels, the partition placed, equivalence of its placed netlist with the RTL, the top synthesized, early sign-off at both levels, floorplan check, model and script tests (the BIST unit test among them) |
| `make signoff THREADS=8` | `make setup`, then every level to GDS, then `signoff run` at both levels and the project's own checks, with a summary in `build/signoff/summary.txt`; `SIGNOFF_FLAGS=--release` or `--record` go to both sign-off runs. The layouts depend on the thread count, and the recorded runs used eight |
| `make views` | The hand-off views of the top in `build/views`, after `make signoff` |
| `make views-check` | The views read back in fresh sessions at each corner: abstract against pin list, then port slacks of the Liberty model and of the netlist with its parasitics under the self-contained constraints, held to the top's sign-off figures within 2% of each clock period |
| `make flat-timing` | Timing across both levels in every mode at the slow and fast corners; fails on negative slack |
| `make flat-drop` | Static drop of the merged grid of the top and its four partitions, fed at the twelve taps, at 1.25 times the workload's power |
| `make worst-paths`, `make datapath-timing` | The three worst paths of each level, mode and corner from the sign-off reports; the partition's worst register-to-register and SRAM paths |
| `make integration-figures` | The tables of the integration notes from a build and its sign-off runs |
| `make final-itacare` | Both levels to a filled GDS, the top merged with the partition |
| `make drc-trx lvs-trx` | The kit's DRC and LVS decks on the partition's GDS |
