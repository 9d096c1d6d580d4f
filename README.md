# Itacare-SRU DSP core

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator in IHP SG13G2.
It regenerates up to 5,696 kb/s of payload per pair in both directions on
TC-PAM32 at 1,426 kbaud. A transceiver partition (`trx`: echo canceller,
FFE, DFE and Tomlinson-Harashima precoder, 16-state trellis decoder,
transmit path) is hardened once and placed four times in the top
(`itacare`: timing loop, frame regenerators, jitter buffers, memory BIST,
test control and the host register port). One layout serves a 140 MHz and
a 160 MHz core clock.

**Release 3.1.1** is commit `06a0a4b`. It is release 3.1 with the top's
TopMetal2 edge rails mended: in each pair the outer rail now stands 5 um
from the inner one, where release 3.1's stood 2 um apart and broke layout
rule TM2.bR, which the kit's deck does not find between two wide lines. The
rails are moved on release 3.1's routed top, so its cells, signal wires,
signal pins and timing are release 3.1's; six supply taps move 3 um towards
the die edge. Its release run, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` on a clean checkout of `06a0a4b` with an empty
build, gave `SIGNOFF PASS` at both levels in every mode with every project
check passing, in 73 minutes, and the hand-off views were built and read
back on its build (run 25 part b, `runs/r25_release_3_1_1.rst`). The
commits after `06a0a4b` change documents and add `make edge-pictures`; no
RTL, constraint, test or layout script. Earlier releases are listed at the
end of this file.

![Top of release 3.1 after routing and fill (run 23), which release 3.1.1 keeps; the picture leaves out the top metals](runs/images/itacare_final_3_1.png)

![South edge of release 3.1.1 at x = 1,638 to 1,778 um: TopMetal2 edge rails (pink) 5 um apart over the TopMetal1 straps (cyan), run 25](runs/images/itacare_edge_3_1_1_south.png)

## Targets and results

The figures below are release 3.1.1's, from its release run (run 25 part
b). `runs/signoff.csv` holds the figures that run 23 recorded on release
3.1's layouts, and run 25's record check found both levels within 2% of
them; every figure but the drops equals release 3.1's (run 24).
The locked limits state the 140 MHz specification and bind the mode
`func`. The 160 MHz grade is the mode `func160` of the project's own
configuration, with the same limits in nanoseconds and the partition's
budgets split again (specification, section 11.2).

| Target | Specification | 140 MHz (`func`) | 160 MHz (`func160`) | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels, every mode | partition: PASS, 31 checks (record 17 of 17); top: PASS, 32 checks (record 18 of 18); both under `--release`; every project check passes | judged in the same runs, with the slack, clock and constraint checks of `func160` | r25 |
| Core clock, slow corner | setup at least +0.25 ns (140 MHz) or not negative (160 MHz), hold not negative, 5% OCV | partition: setup +0.539 ns, hold +0.074 ns; top: setup +1.130 ns, hold +0.157 ns | partition: setup +0.016 ns, hold +0.074 ns; top: setup +0.238 ns, hold +0.157 ns | r25 |
| Timing across both levels | the same, slow and fast corners | setup +0.925 ns (slow), hold +0.087 ns (fast) | setup +0.033 ns (slow), hold +0.087 ns (fast) | r25 |
| Scan modes | hold not negative | partition +0.074 ns, top +0.157 ns, flat +0.079 ns (shift and capture) | the same | r25 |
| Partition outline | release 2.0.1's: 1,658.40 x 888.30 um | 21,503 cells synthesized, 506,564 um2 of cells | same layout | r25 |
| Top die | release 2.0.1's: 3,416.16 x 2,277.24 um, 3:2, 400 um keep-out | as released; 13,853 cells synthesized, 409,031 um2 of cells | same layout | r25 |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | 95 cycles (160 MHz clock-plan test) | r25, tests |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | 16 cycles (160 MHz clock-plan test) | r25, tests |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact | 5,696 kb/s (160 MHz clock-plan test, RTL) | r25, tests |
| Frame alignment | sync at the true position for payload that changes from frame to frame | true position in sync from five frame phases of a payload that repeats the sync word, and from random payload; payload that repeats every frame or every few frames can hold a false position (specification, section 4.3) | RTL only | `tests/frame_align` |
| Power, workload | partition at most 27.39 mW, top at most 117.95 mW | partition 23.84 mW, top 99.02 mW | partition 27.22 mW, top 113.03 mW with each partition counted at 27.22 mW; upper bounds, since the workload keeps 140 MHz strobe spacing | r25 |
| Static drop, own levels | 1.1% top, 0.5% partition | top 0.45%, partition 0.075% | not run (power-only runs) | r25 |
| Static drop, merged grid | 2% at 1.25 times the workload | 0.59% (VDD), 0.59% (VSS) | 0.68% (VDD), 0.68% (VSS) | r25 |
| Spare cells | 2%, every cell within 150 um, inputs tied | partition 2.09%, 117.2 um worst; top 2.14%, 120.1 um worst; every spare input tied | same | r25 |
| Scan chains | at most 1,000 registers, flush | partition 5 x 909 to 910; top 4 x 801 to 804; all flush exactly | same | r25 |
| Reset | every output known after reset, four-state | partition 8 signals and top 36 signals known (the top's 32 output groups and the four partitions' reset pins), in the `top-reset` and `trx-reset` steps | same | r25 |
| DRC and LVS on the filled GDS | clean | partition and top: DRC and LVS clean; the top's DRC also runs the project's deck for TM2.bR, the space beside TopMetal2 lines wider than 5 um, which the kit's deck misses between two such lines | same GDS | r25 |
| Memory BIST | passes on the final netlist | passes on the final netlists of both levels | BIST run of the 160 MHz clock-plan test (RTL) | r25, tests |
| Coverage | 90% of lines and branches | partition 98.00% and 96.69%; top 98.09% and 96.63% | same RTL | r25 |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 15 of 20; top 28 of 30 and 18 of 20 | same RTL | r25 |
| Hand-off views | read back, port slack within 2% of the period | 162 port groups agree at three corners (`make views` and `make views-check` on run 25's build: VIEWS PASS) | `func160` constraints in the views | r25 |

## Changes in release 3.1.1

| Fault | Mend | Check | Reference |
|---|---|---|---|
| The top's TopMetal2 edge rails, 7 um wide, ran 2 um apart along the south edge and the north edge up to the keep-out, against the 5 um that rule TM2.bR asks beside lines wider than 5 um over more than 50 um | Before metal fill, on the routed database, the outer rail of each pair moves 3 um towards the die edge with its TopVia2 vias and three taps (`flow/itacare/rail_gap.tcl`); the south `VSS` taps now stand at y = 7.41 um and the north `VDD` taps at y = 2,269.83 um | The top's sign-off runs the project's deck `signoff/topmetal2_wide_space.drc`, which fails it on release 3.1's top at (1,708.08, 14.91) and (1,508.08, 2,262.33) and passes it on release 3.1.1's; `tests/scripts/test_topmetal2_wide_space.py` | specification, section 13; integration notes, section 13 |

The kit's rule measures the space from all TopMetal2 to the part wider than
5 um with KLayout's default shielding, so a wide line's own edge hides the
gap to another wide line; on release 3.1's top the kit's TopMetal2 table
reports nothing in deep or flat mode. The project's deck sees every edge
pair, and five of its ten test layouts fail with that option taken out. The
power grid still draws the pairs 2 um apart, the grid on which release 3.1
was placed and routed: drawn 5 um apart, it placed the top anew with 8.9%
more wire and the record check failed (run 25 part a). To rebuild the
release, check out `06a0a4b` and run `make signoff THREADS=8
SIGNOFF_FLAGS=--release`, then `make views` and `make views-check`.

## Changes in release 3.1

Each fault below breaks a rule of the requirements or of the specification
with legal input, and each has a test that fails on release 3.0's RTL and
passes on release 3.1's (specification, section 12).

| Fault | Mend | Test | Reference |
|---|---|---|---|
| A payload carrying `0xB1` at a fixed place kept a regenerator at a false frame position for good | Each of the 16 candidates computes the CRC of its frame and sets sync only with a good CRC; no candidate opens at a nibble where one was judged; four bad CRCs in a row leave sync | `tests/frame_align`: the true position in sync from five frame phases of `0xB1nn` payload and from random payload, the payload delivered after it | specification, section 4.3 |
| `ted_valid` and the FFE followed a CONTROL or MU write in mid-symbol | TED enable, FFE adaptation and the FFE step size registered at the symbol start, like data mode and the other passes' | `tests/symbol_mode`, groups `ted` and `ffe` | specification, section 3.7 |
| Whether a short exit from data mode restarted the decoder depended on its cycle | An exit is held until the symbol in flight has completed in its strobe's mode, then restarts the path metrics, symbol count and descrambler | `tests/symbol_mode`, group `decoder` | specification, section 3.8 |
| SYMBOL_CYCLES counted a delayed symbol from its start | A delayed symbol counts from the cycle in which its strobe was captured (101 for strobes 90 cycles apart, 96 for 95) | `tests/symbol_mode`, group `symbol_cycles` | specification, section 3.11; interface specification, section 3.2 |
| Layout at 6.25 ns | Partition: repair after the tree keeps 0.25 ns in hand, the rebuffer chains of the repair at placement are rebuilt, and each SRAM takes its clock one buffer higher; top: the same SRAM clocks and two delay cells ahead of each `host_rdata` register for scan-mode hold | trials a to h of run 23 | run 23, sections 3 and 4 |

The workload's figures hold: sync at the second true sync word, 95 cycles a
symbol at the nominal strobe interval, 16 cycles of loop delay and
5,696 kb/s. The landing checks run the four groups of `tests/symbol_mode`,
the five short cases of `tests/frame_align` and the old alignment rule as a
planted fault. `make long-tests` runs the two longest hunts and each half
of the new rule alone (four runs, 30 minutes). To rebuild the release,
check out `0aed461` and run `make signoff THREADS=8
SIGNOFF_FLAGS=--release`, then `make views` and `make views-check`.

## Open in release 3.1.1

- TM2.bR between two wide TopMetal2 lines is checked by the project's own
  deck, since the kit's deck misses that case. No other rule of the kit's
  deck was examined for such a gap.
- The edge rails reach their 5 um gap only in the stage before metal fill,
  while the power grid draws them 2 um apart. The top's placement turns on
  small changes of the grid: drawn 5 um apart, it placed the top anew with
  8.9% more wire, +0.067 ns of hold at the top and +0.014 ns across both
  levels in the scan modes (run 25 part a).
- The partition's setup slack at 6.25 ns is +0.016 ns (release 3.0:
  +0.183 ns).
- The top is 13,853 cells after synthesis, over the 12,000 of the plan and
  under the 24,000 ceiling. The frame regenerators' CRCs add about 560
  cells each, and the top's cell area is 409,031 um2 against release 3.0's
  355,927 um2.
- Payload that repeats every frame, or every few frames, can hold a frame
  regenerator at a false position (specification, section 4.3). With
  payload words `0xB1nn` the hunt takes up to 132 frames in the model, and
  a line error in the first frame after the first true sync word puts sync
  at the fourth sync word.
- STATUS `clear_busy` can never be read as 1, since register requests wait
  through the clear pass.
- The mode-hold test reads internal signals of the partition (`sym_start`,
  the FFE's taps and sample line, the decoder's restart flag), so a rename
  there breaks it.
- The landing checks took 37 minutes on `48aabee` alone on the machine
  (251 passed, 9 expected failures), and 58 minutes on `06a0a4b` beside
  run 25 at a lower priority, against the 20-minute aim. The mutants' repeats of the
  testbench set most of it, and the testbench takes 82 s (top) and 96 s
  (partition) against the 40 s guideline.
- `make long-tests` last ran on `493a924` (4 runs passed), which has
  the RTL and tests of release 3.1.1; it was not run on `06a0a4b`.
- The locked testbench's coefficient-access run fails at 6.25 ns on its
  host-phase choice and stays in `tests/clock160` as an expected failure.
  The directed coefficient-access run of the same test stands in for it.
- The 160 MHz clock-plan test runs on the RTL only, and its power figures
  are upper bounds, since the workload keeps its 140 MHz strobe spacing.
  The top's own static drop at 160 MHz was not run. The flat drop stands
  for both levels at that grade.
- The synchronizer MTBF (specification, section 11.6) was measured on
  release 3.0's top and not again. It leaves out clock skew between the
  stages, derates and the fast corner. Measures 1 to 3 of section 11.4 were
  not built.
- The host inputs' hold in the scan modes rests on fixed delay cells, and
  so does that of the `host_rdata` registers.
- The metal-only ECO stage (`make eco-stage`, `flow/eco/`,
  `scripts/eco_plan.py`, `scripts/eco_layers.py`, `make mask-diff`) ran at
  release 1.1 (commit `9632cd1`, run 13). Its mended scripts have not been
  run on a layout since, and their tests run with `make eco-tests`, outside
  the landing checks.
- Synthesis infers only 4 clock gates at the top, and the power estimate
  (`make power-estimate`) reads registers 1.6 times low against sign-off.
- The sign-off's mutant draw leaves 7 survivors in the partition and 4 at
  the top, within the bars, listed in run 24's record (run 25 left the same ones). Nine of them (all
  but mutant 110 of each level) are planted faults of a test under
  `tests/` that fails on them. Only three of the nine (the partition's 26,
  97 and 109) are seen at a port or register; the others are seen at SRAM
  pins, in a BIST unit test's SRAM fault model, by a clock gate's edge
  count or, for the reset synchronizer, with the core clock held through
  reset. The two left are argued equivalent in the specification, section
  7.2, not proved; two lemmas of the transmit filter's argument were proved
  by k-induction outside the repository.
- The memory BIST unit test lists eight intra-word coupling faults that
  solid-word March C- cannot detect.
- Design review finding C3 shows in no simulation. A structural check of
  the final netlist holds it.
- Every drop figure takes the SRAMs at their pins, with their Liberty power
  and no internal grid.

`signoff/pending` is empty.

## Earlier releases

Each earlier release is rebuilt from its own commit. What it changed is in
the specification's section of that release, and its rebuild command, its
figures' runs and what was open in it are in `runs/releases.rst`.

| Release | Commit | Release run | What it changed |
|---|---|---|---|
| 3.1 | `0aed461` | run 24 | Four port faults mended, both levels laid out again (specification, section 12); its top breaks TM2.bR at the edge rails |
| 3.0 | `af63831` | run 22 | 160 MHz speed grade on release 2.0.1's outline, pins and function (specification, section 11) |
| 2.0.1 | `8d14c53` | run 18 | Top's die back at the 3:2 outline (specification, section 10) |
| 2.0 | `a24a3de` | run 17 | Workload power lowered by 21.3% in the partition and 24.4% at the top (specification, section 9) |
| 1.1 | `9632cd1` | run 13 | Sticky sync-loss flag by a metal-only ECO (specification, section 8) |
| 1.0.1 | `822a8ac` | none (run 11 checked `make setup`) | `make setup` added; release 1.0's layouts |
| 1.0 | `5266a89` | run 10 | First release, signed off at both levels |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, with floorplan, clocking, power grid and testbench), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `trx/` partition, `top/` top level |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-true Python model; `gen_vectors.py` writes `tests/cases/` |
| `tests/` | Vectors, model and timing-loop tests, RTL-to-model comparisons, memory BIST unit test, planted faults, tests of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing, fill and view scripts; `flow/eco/` the steps of a metal-only ECO |
| `signoff/` | Sign-off configuration, the project's own DRC deck (TM2.bR), locked limits, planted faults and the pending list |
| `scripts/` | Floorplan, scan, spare-cell, supply-tap and unreset-register checks; timing and drop across both levels; worst paths; views read-back; integration figures; GDS mask comparison; edge rail pictures |
| `runs/` | Run table (`table.rst`), run records, earlier releases (`releases.rst`) and the recorded sign-off figures |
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

`make sync-mtbf`, which neither of them runs, needs `ngspice` and OpenSTA's
`sta` on `PATH`. The Python packages that the project imports (pytest,
NumPy and KLayout's module) are pinned in `requirements.txt`. `make setup` looks up every program
above, names each one that is missing and fails, and then installs the
packages with pip. `make signoff` and `.ci/run` start with it, so a machine
on which the landing checks have never run needs nothing more.

## Commands

| Command | Does |
|---|---|
| `make setup` | The programs of the table above looked up on `PATH`, then the packages of `requirements.txt` installed with pip; fails naming each missing program |
| `make ci` | The landing checks: sign-off lock, design, bench, mutants and coverage at both levels, the partition placed, equivalence of its placed netlist with the RTL, the top synthesized, early sign-off at both levels, floorplan check, model and script tests (the BIST unit test, the mode-hold test and the short frame alignment cases among them) |
| `make long-tests` | The runs of the frame alignment test marked long: the two longest hunts and each half of the alignment rule alone as planted faults (about 30 minutes) |
| `make eco-tests` | The tests of the metal-only ECO scripts (spare mapping and layer comparison), which the landing checks leave out |
| `make signoff THREADS=8` | `make setup` and the partition to GDS with its views, then the steps side by side: the partition's `signoff run` and its own checks while the top is laid out and checked (spares, scan flush, four-state reset, floorplan, supply taps, unreset host registers, flat timing), then the top's `signoff run` beside a power-only run of the top and the flat drop, and the 160 MHz grade's power-only runs of the partition and then the top (which counts each partition at the partition's 160 MHz figure) and its flat drop. Each step's verdict, start and time go to `build/signoff/steps`, and the summary to `build/signoff/summary.txt`; a step that ends OPEN found a shortfall that `signoff/pending` lists. The two sign-off runs take `SIGNOFF_CORES` (8) cores and the side steps `SIDE_THREADS` (4) threads. `SIGNOFF_FLAGS=--release` or `--record` go to the two sign-off runs, never to the power-only run. The record check holds the figures within 2% of `runs/signoff.csv`, which the recorded runs wrote at eight cores |
| `make eco-stage ECO_PATCH=... ECO_POINTS=... ECO_REGIONS=...` | A metal-only ECO on the routed top: the patch logic synthesized from spare-cell kinds, mapped onto unused spares, the changed nets rerouted with every other wire held, the changed layers refilled, its own database, netlist, DEF, GDS and pictures of the changed area in `build/eco/stage` |
| `make mask-diff MASK_BEFORE=... MASK_AFTER=...` | The GDS layers that a metal-only ECO changed against the released top (by default the top's final GDS and the ECO's); fails on a layer outside Metal1 to Metal5, their vias and fill, or a cell added, removed or moved |
| `make views` | The hand-off views of the top in `build/views`, from its final database and its sign-off parasitics, after `make signoff` |
| `make views-check` | The views read back in fresh sessions at each corner: abstract against pin list, then port slacks of the Liberty model and of the netlist with its parasitics under the self-contained constraints, held to the top's sign-off figures within 2% of each clock period |
| `make power-estimate POWER_LEVEL=trx` (or `itacare`) | The workload's power of a placed (`POWER_STAGE=3_place`) or clock-tree (`4_cts`) database before sign-off: the bench's workload run on the netlist in the simulator, its SAIF on the database with placement parasitics at the typical corner, written by instance in `build/power`; the top adds its own logic to four times the partition's estimate (run 14) |
| `make power-breakdown POWER_DIR=...` | Power by kind and by unit, with the share of gated register clock pins, from a folder of the estimate or of the sign-off power check (`POWER_NETLIST` names the netlist of a sign-off folder) |
| `make flat-timing` | Timing across both levels in every mode at the slow and fast corners; fails on negative slack |
| `make flat-drop` | Static drop of the merged grid of the top and its four partitions, fed at the twelve taps, at 1.25 times the workload's power |
| `make worst-paths`, `make datapath-timing` | The three worst paths of each level, mode and corner from the sign-off reports; the partition's worst register-to-register and SRAM paths |
| `make integration-figures` | The tables of the integration notes from a build and its sign-off runs |
| `make edge-pictures` | Pictures of the top's two edge rail pairs around their middle taps, the top metals shown, from the routed DEF (`EDGE_DEF`) into `EDGE_PREFIX` |
| `make endpoints LEVEL=trx` (or `itacare`) | Every failing setup endpoint of a level at the slow corner at `ENDPOINT_PERIOD` (6.250 ns by default), on its placed DEF or a routed one with `ENDPOINT_SPEF`, grouped by cause (SRAM read, SRAM input, multiplier, timing loop, crossing, partition port, control fanout) |
| `make sync-mtbf SYNC_NETLIST=...` | Resolution constant and window of the synchronizer flop from circuit simulation at the slow and typical corners, the cells between each synchronizer's stages traced in the routed top and timed, and each synchronizer's MTBF at 7.142 and 6.250 ns (about five minutes) |
| `make final-itacare` | Both levels to a filled GDS, the top merged with the partition |
| `make drc-trx lvs-trx` | The kit's DRC and LVS decks on the partition's GDS |
