# Itacare-SRU DSP core

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator in IHP SG13G2 at
140 MHz. It regenerates up to 5,696 kb/s of payload per pair in both
directions on TC-PAM32 at 1,426 kbaud. A transceiver partition (`trx`: echo
canceller, FFE, DFE and Tomlinson-Harashima precoder, 16-state trellis
decoder, transmit path) is hardened once and placed four times in the top
(`itacare`: timing loop, frame regenerators, jitter buffers, memory BIST, test
control and the host register port).

**Release 1.1** (commit `9632cd1`, design and layout flow of commit `f2c0423`) adds
a sticky sync-loss flag, bit 1 of FRAME_STATUS, by a metal-only ECO on the
routed top of release 1.0 with spare cells alone. `make signoff THREADS=8
SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--record` on a clean checkout of
`f2c0423` rebuilt every level and gave `SIGNOFF PASS` for the partition (31
checks) and the release top (32 checks) under the release bars, and for the
ECO top (32 checks, and 33 under `--release` in a later run on the same
build); every project check passed but the ECO top's unused spare share,
1.67% against 2%, which is listed open (run 13). **Release
1.0.1** (commit `822a8ac`) is release 1.0's design with `make setup`, so that
`make signoff` runs on a fresh machine. **Release 1.0** (commit `5266a89`) is
signed off at both levels (run 10). The figures below name the run and
commit that made them.

![Top of release 1.0 after routing and fill](runs/images/itacare_final.png)

## Targets and results

The figures below are release 1.0's and come from its release run (run 10,
`runs/r10_release.rst`); run 13 rebuilt the same layouts with equal figures,
and release 1.1's own are in its section. Run 10 was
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

## Release 1.1

Release 1.1 is commit `9632cd1`. Its design, patches and layout flow are
those of commit `f2c0423`, on which run 13 (`runs/r13_eco_signoff.rst`)
ran; the commits after it add the ECO level's recorded figures (`ac61f88`),
the mask comparison (`make mask-diff`), a fix of `make views` that let it
find the ECO's database (`9632cd1`), and documents. None of them changes an
input of a layout.

The change: FRAME_STATUS[d] (0x008 + d) gains bit 1, `sync_lost`, set by
every loss of sync of direction d, also once the loss counter has
saturated, and cleared by a host write with bit 1 = 1 or by `rst_core_n`
(interface specification, sections 3.4 and 4.3; specification, section 8).
Release 1.0's `rtl/`, `tb/`, `model/` and flow scripts are unchanged, so
make still rebuilds the released top; the RTL, bench and model changes are
patches in `eco/`, which `make eco-sources` applies to a copy under
`build/eco`. `make eco-itacare` is the ECO stage on the routed release top:
it maps the synthesized patch onto spare cells, reroutes the changed nets
with every other wire held, refills the changed layers and writes its own
database, netlist, DEF, filled GDS and pictures of the changed area.

| Item | Release 1.1 (run 13, commit `f2c0423`) |
|---|---|
| Partition | `SIGNOFF PASS`, 31 checks, under `--release`; unchanged from release 1.0 |
| Release top | `SIGNOFF PASS`, 32 checks, under `--release`; figures equal to release 1.0's |
| ECO top | `SIGNOFF PASS`, 32 checks with `--record` (the level's first record); on the same build after commit `ac61f88`, `SIGNOFF PASS` with 33 checks (record 18 of 18) both without flags and under `--release` |
| Frozen check | 0 cells added, removed, resized or moved; 198 nets rerouted; ports, pins, pin order, outline, placement, base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged |
| Masks changed | Metal1 to Metal5, Via1 to Via4, and the fill of Metal2 to Metal5 (`make mask-diff` on the GDS); every other layer and every cell as released |
| Spares used | 69 of the top's spare cells (northeast 25, southwest 44: four `sdfrbpq_1` flags, 55 gates, 10 buffers); none of the partition's |
| Spares left | northeast 78, southwest 89, AFE strips 29, each partition 390 cells; 1.67% of the top's cell area, worst distance 130.8 um |
| Timing, ECO top | setup +0.483 ns (func, slow; release +1.071), hold +0.064 ns (shift and capture, fast; release +0.065), every mode and corner with 5% OCV |
| Timing across both levels | functional setup +0.441 ns (slow), hold +0.093 ns (fast) |
| Equivalence | ECO netlist equal to the synthesized patched RTL: 94 outputs, 2,774 registers, 956 SRAM inputs |
| Bench | all 10 runs pass on the patched RTL, and on its synthesized netlist and the ECO's netlist from three random starts and all ones; memory BIST passes on the final netlist |
| Unit test | `tests/eco_flag`: 2,310,344 cycles, 266 losses (52 in a clearing cycle), the flag equal to the patched model in every cycle; fails with the flag set from the counter's increment condition, and with a clear that beats a loss |
| Faults | a clear left unconnected fails the bench on the ECO's netlist; a moved cell fails the frozen check |
| Drop, power | sign-off drop 0.593%, flat drop 0.74% and 0.79%, 131.06 mW |
| Scan | 4 top chains of 693, 695, 695 and 691 registers (release 693, 693, 693, 691), all flush exactly |
| Hand-off views | built from the ECO's database by `make views`; `make views-check`: 123 port groups agree with the ECO level's sign-off within 2% of the period at three corners |

Open in release 1.1:

- The unused spare share of the top is 1.67%, under the 2% that the
  specification asks for, since a metal-only change uses spares and
  cannot add them (plan review, finding E3). It stands in `signoff/pending`
  (`spares:itacare_eco:unused_share`) with its figure, and `make signoff`
  reports it as OPEN. The sign-off command's release bars do not count
  this project row as open: the ECO level also gave `SIGNOFF PASS` (33
  checks) under `--release` on the build of run 13, so `make signoff
  SIGNOFF_FLAGS=--release` holds all three levels to the release bars.
  Run 13 itself gave the ECO level `--record` in place of `--release`,
  since it wrote the level's first record.
- The functional setup margin fell from +1.071 ns to +0.483 ns: the worst
  path runs from `u_host.bus_addr[6]` through the patch's decode in spare
  gates to a flag. The spare choice is by wire length, not by timing.
- A loss in the same cycle as its clear is shown only by the unit test; the
  top-level bench does not place the two in one cycle, and with that case
  planted wrong it still passes.
- The sign-off draw of mutants placed none in the new logic; the new
  logic's planted faults are those of the unit test and the sign-off
  fault above.
- The bench takes about 130 s against the 40 s guideline; `traffic` grew
  from 3.64 to 6.33 ms of simulated time with the flag phase.
- The whole `make signoff` was not run again on a clean clone of the
  commits after `f2c0423`; the ECO level's sign-off and `make mask-diff`
  were run on run 13's build after commit `ac61f88`.
- Under `--release` the sign-off command leaves out the kit's extra DRC
  rules on a level of over 10,000 cells (so at the partition and the release
  top in run 13); the ECO level's runs without `--release` ran them and
  passed.

## Release 1.0.1

Release 1.0.1 is commit `822a8ac`: the design of commit `5266a89`, with
`make setup`, which looks up every program that `make signoff` and the
landing checks run and installs the pinned Python packages of
`requirements.txt`; `make signoff` and `.ci/run` start with it. On a fresh
machine `make signoff` had failed the top's faults check for want of
pytest. The layouts do not change, so no level was rebuilt for 1.0.1: in a
fresh environment without pytest, the top's faults check passed 9 of 9
after `make setup` (run 11, `runs/r11_fresh_machine.rst`), and run 13
rebuilt both levels from a clean checkout with figures equal to release
1.0's.

## Release 1.0

Release 1.0 is commit `5266a89`. What is signed off: both levels,
from RTL to a filled, DRC- and LVS-clean GDS, by `signoff run --release`
with nothing pending, and every project check of `make signoff` on the same
layouts (spare distance, scan flush, four-state reset, floorplan, supply
taps, unreset host registers, flat timing, flat drop). Its hand-off views
are rebuilt with `make views VIEW_RESULTS=build/flow/itacare/results/ihp-sg13g2/itacare/base
SIGNOFF_TOP=build/signoff/itacare` after `make signoff` (they take each
corner's parasitics from the top's sign-off run; without the two settings
`make views` builds release 1.1's) and read back with `make views-check`
under the same settings; the integration notes are `doc/integration.rst`.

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

`signoff/pending` was empty for release 1.0. It now holds one row, the
ECO top's unused spare share of release 1.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, with floorplan, clocking, power grid and testbench), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `trx/` partition, `top/` top level |
| `tb/` | Self-checking top-level testbench |
| `eco/` | Release 1.1: RTL, bench and model patches, the spare-cell patch's netlist source and its connection points |
| `model/` | Bit-true Python model; `gen_vectors.py` writes `tests/cases/` |
| `tests/` | Vectors, model and timing-loop tests, RTL-to-model comparisons, memory BIST unit test, planted faults, tests of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, fill and view scripts; `flow/eco/` the ECO stage |
| `signoff/` | Sign-off configuration, locked limits, planted faults and the pending list |
| `scripts/` | Floorplan, scan, spare-cell, supply-tap and unreset-register checks; timing and drop across both levels; worst paths; views read-back; integration figures; GDS mask comparison |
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
| `make signoff THREADS=8` | `make setup`, then every level to GDS (partition, release top, ECO top), then `signoff run` at all three levels and the project's own checks on the release top and the ECO top, with a summary in `build/signoff/summary.txt`; a check that ends OPEN found a shortfall that `signoff/pending` lists. `SIGNOFF_FLAGS=--release` or `--record` go to every sign-off run, `ECO_SIGNOFF_FLAGS` (by default `SIGNOFF_FLAGS`) to the ECO level's alone. The layouts depend on the thread count, and the recorded runs used eight |
| `make eco-sources`, `make synth-eco`, `make eco-itacare` | Release 1.1: the patches of `eco/` applied to a copy of the sources in `build/eco/src`; the patch synthesized from spare-cell kinds; the ECO stage on the routed release top, with pictures of the changed area in `build/eco/stage` |
| `make mask-diff` | The GDS layers that the ECO changed against the release top; fails on a layer outside Metal1 to Metal5, their vias and fill, or a cell added, removed or moved |
| `make views` | The hand-off views of release 1.1 in `build/views`, from the ECO's database and the ECO level's sign-off parasitics, after `make signoff` |
| `make views-check` | The views read back in fresh sessions at each corner: abstract against pin list, then port slacks of the Liberty model and of the netlist with its parasitics under the self-contained constraints, held to the top's sign-off figures within 2% of each clock period |
| `make power-estimate POWER_LEVEL=trx` (or `itacare`) | The workload's power of a placed (`POWER_STAGE=3_place`) or clock-tree (`4_cts`) database before sign-off: the bench's workload run on the netlist in the simulator, its SAIF on the database with placement parasitics at the typical corner, written by instance in `build/power`; the top adds its own logic to four times the partition's estimate (run 14) |
| `make power-breakdown POWER_DIR=...` | Power by kind and by unit, with the share of gated register clock pins, from a folder of the estimate or of the sign-off power check (`POWER_NETLIST` names the netlist of a sign-off folder) |
| `make flat-timing` | Timing across both levels in every mode at the slow and fast corners; fails on negative slack |
| `make flat-drop` | Static drop of the merged grid of the top and its four partitions, fed at the twelve taps, at 1.25 times the workload's power |
| `make worst-paths`, `make datapath-timing` | The three worst paths of each level, mode and corner from the sign-off reports; the partition's worst register-to-register and SRAM paths |
| `make integration-figures` | The tables of the integration notes from a build and its sign-off runs |
| `make final-itacare` | Both levels to a filled GDS, the top merged with the partition |
| `make drc-trx lvs-trx` | The kit's DRC and LVS decks on the partition's GDS |
