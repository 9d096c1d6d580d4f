# Itacare-SRU DSP core

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator in IHP SG13G2.
It regenerates up to 5,696 kb/s of payload per pair in both directions on
TC-PAM32 at 1,426 kbaud. A transceiver partition (`trx`: echo canceller,
FFE, DFE and Tomlinson-Harashima precoder, 16-state trellis decoder,
transmit path) is hardened once and placed four times in the top
(`itacare`: timing loop, frame regenerators, jitter buffers, memory BIST,
test control and the host register port). One layout serves a 140 MHz and
a 160 MHz core clock.

**The head** is release 3.0 with four faults at its ports
mended: a frame regenerator kept a false frame position for good when the
payload carried the sync word at a fixed place, two units took mode bits or step sizes in
mid-symbol, a short exit from data mode restarted the decoder or not by the
cycle in which it fell, and SYMBOL_CYCLES left out the wait of a delayed
symbol. Both levels are laid out anew from the RTL, with no ECO. Its run,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
`d12ed5d` with an empty build, gave `SIGNOFF PASS` at both levels in every
mode with every project check passing, in 74 minutes, and the hand-off
views were built and read back on its build (run 23, part j). The commits
after `d12ed5d` change tests and documents only. No run under `--release`
has been made of the head, so it is not a release.

**Release 3.0** (commit `af63831`) adds a 160 MHz speed grade on release
2.0.1's outline, pins and function. Its release run, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` on a clean checkout of `af63831` with an empty
build, gave `SIGNOFF PASS` at both levels in every mode, `func160` included,
with every project check passing, and reached its summary in 108 minutes;
the hand-off views were built and read back on the same build (run 22).

**Release 2.0.1** (commit `8d14c53`) is release 2.0's
design with the top's die back at the 3:2 outline (3,416.16 x 2,277.24 um);
its release run gave `SIGNOFF PASS` at both levels (run 18). **Release
2.0** (commit `a24a3de`) lowered the workload's power by 21.3% in the
partition and by 24.4% at the top against release 1.1; its release run
(run 17) was stopped after the top's verdict. **Release 1.1** (commit
`9632cd1`) added a sticky sync-loss flag by a metal-only ECO (run 13).
**Release 1.0.1** (commit `822a8ac`) is release 1.0's design with `make
setup`. **Release 1.0** (commit `5266a89`) is signed off at both levels
(run 10). Each section below names the run and commit that made its
figures; how an earlier release is rebuilt is in its section.

![Top of the head after routing and fill (run 23)](runs/images/itacare_final_3_1.png)

## Targets and results

The figures below are the head's. They come from its sign-off run (run 23,
part j, `runs/r23_port_faults.rst`) on a clean checkout of `d12ed5d`;
the commits after it change tests and documents only. `runs/signoff.csv`
holds the figures that this run recorded at both levels. Release 3.0's
figures are in its release run's record (run 22). The locked limits state
the 140 MHz specification and bind the mode `func`. The 160 MHz grade is
the mode `func160` of the project's own configuration, with the same limits
in nanoseconds and the partition's budgets split again (specification,
section 11.2).

| Target | Specification | 140 MHz (`func`) | 160 MHz (`func160`) | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels, every mode | partition: PASS, 30 checks; top: PASS, 31 checks; both under `--record`; every project check passes | judged in the same runs, with the slack, clock and constraint checks of `func160` | r23 j |
| Core clock, slow corner | setup at least +0.25 ns (140 MHz) or not negative (160 MHz), hold not negative, 5% OCV | partition: setup +0.539 ns, hold +0.074 ns; top: setup +1.130 ns, hold +0.157 ns | partition: setup +0.016 ns, hold +0.074 ns; top: setup +0.238 ns, hold +0.157 ns | r23 j |
| Timing across both levels | the same, slow and fast corners | setup +0.925 ns (slow), hold +0.087 ns (fast) | setup +0.033 ns (slow), hold +0.087 ns (fast) | r23 j |
| Scan modes | hold not negative | partition +0.074 ns, top +0.157 ns, flat +0.079 ns (shift and capture) | the same | r23 j |
| Partition outline | release 2.0.1's: 1,658.40 x 888.30 um | 21,503 cells synthesized, 506,564 um2 of cells | same layout | r23 j |
| Top die | release 2.0.1's: 3,416.16 x 2,277.24 um, 3:2, 400 um keep-out | as released; 13,853 cells synthesized, 409,031 um2 of cells | same layout | r23 j |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | 95 cycles (160 MHz clock-plan test) | r23 j, tests |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | 16 cycles (160 MHz clock-plan test) | r23 j, tests |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact | 5,696 kb/s (160 MHz clock-plan test, RTL) | r23 j, tests |
| Frame alignment | sync at the true position for payload that changes from frame to frame | true position in sync from five frame phases of a payload that repeats the sync word, and from random payload; payload that repeats every frame or every few frames can hold a false position (specification, section 4.3) | RTL only | `tests/frame_align` |
| Power, workload | partition at most 27.39 mW, top at most 117.95 mW | partition 23.84 mW, top 99.02 mW | partition 27.22 mW, top 113.03 mW with each partition counted at 27.22 mW; upper bounds, since the workload keeps 140 MHz strobe spacing | r23 j |
| Static drop, own levels | 1.1% top, 0.5% partition | top 0.45%, partition 0.075% | not run (power-only runs) | r23 j |
| Static drop, merged grid | 2% at 1.25 times the workload | 0.59% (VDD), 0.59% (VSS) | 0.67% (VDD), 0.68% (VSS) | r23 j |
| Spare cells | 2%, every cell within 150 um, inputs tied | partition 2.09%, 117.2 um worst; top 2.14%, 120.1 um worst; every spare input tied | same | r23 j |
| Scan chains | at most 1,000 registers, flush | partition 5 x 909 to 910; top 4 x 801 to 804; all flush exactly | same | r23 j |
| Reset | every output known after reset, four-state | partition 8 and top 32 output groups known | same | r23 j |
| DRC and LVS on the filled GDS | clean | partition and top: DRC and LVS clean | same GDS | r23 j |
| Memory BIST | passes on the final netlist | passes on the final netlists of both levels | BIST run of the 160 MHz clock-plan test (RTL) | r23 j, tests |
| Coverage | 90% of lines and branches | partition 98.00% and 96.69%; top 98.09% and 96.63% | same RTL | r23 j |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 15 of 20; top 28 of 30 and 18 of 20 | same RTL | r23 j |
| Hand-off views | read back, port slack within 2% of the period | 162 port groups agree at three corners (`make views` and `make views-check` on part j's build: VIEWS PASS) | `func160` constraints in the views | r23 j |

## Port fault mends (the head)

The head mends four faults found at the ports of release 3.0. Each breaks a
rule of the requirements or of the specification with legal input, and each
has a test that fails on release 3.0's RTL and passes on the head's.

| Fault | Mend | Test | Reference |
|---|---|---|---|
| A payload carrying `0xB1` at a fixed place kept a regenerator at a false frame position for good | Each of the 16 candidates computes the CRC of its frame and sets sync only with a good CRC; no candidate opens at a nibble where one was judged; four bad CRCs in a row leave sync | `tests/frame_align`: the true position in sync from five frame phases of `0xB1nn` payload and from random payload, the payload delivered after it | specification, section 4.3 |
| `ted_valid` and the FFE followed a CONTROL or MU write in mid-symbol | TED enable, FFE adaptation and the FFE step size registered at the symbol start, like data mode and the other passes' | `tests/symbol_mode`, groups `ted` and `ffe` | specification, section 3.7 |
| Whether a short exit from data mode restarted the decoder depended on its cycle | An exit is held until the symbol in flight has completed in its strobe's mode, then restarts the path metrics, symbol count and descrambler | `tests/symbol_mode`, group `decoder` | specification, section 3.8 |
| SYMBOL_CYCLES counted a delayed symbol from its start | A delayed symbol counts from the cycle in which its strobe was captured (101 for strobes 90 cycles apart, 96 for 95) | `tests/symbol_mode`, group `symbol_cycles` | specification, section 3.11; interface specification, section 3.2 |
| Layout at 6.25 ns | Partition: repair after the tree keeps 0.25 ns in hand, the rebuffer chains of the repair at placement are rebuilt, and each SRAM takes its clock one buffer higher; top: the same SRAM clocks and two delay cells ahead of each `host_rdata` register for scan-mode hold | trials a to h of run 23 | run 23, sections 3 and 4 |

The workload's figures hold: sync at the second true sync word (with the
frame mend alone, every bench log of the locked testbench equals release
3.0's, sync at the same strobes), 95 cycles a symbol
at the nominal strobe interval, 16 cycles of loop delay and 5,696 kb/s. The
landing checks run the four groups of `tests/symbol_mode`, the five short
cases of `tests/frame_align` and the old alignment rule as a planted fault;
`make long-tests` runs the two longest hunts and each half of the new rule
alone (four runs, 30 minutes, passed on the head). To rebuild the head's
layouts and sign-off, check out `d12ed5d` and run `make signoff THREADS=8`,
then `make views` and `make views-check`.

No layout of the head comes from an ECO. The metal-only ECO stage (`make
eco-stage`, `flow/eco/`, `scripts/eco_plan.py`, `scripts/eco_layers.py`,
`make mask-diff`) stays in the tree outside the build and the landing
checks; it ran at release 1.1 (commit `9632cd1`, run 13), and its mended
scripts have not been run on a layout since. Their tests run with `make
eco-tests`.

Open at the head:

- No run under `--release` was made, so the head is not a release.
- With payload words `0xB1nn` the hunt can take many frames: the model's
  worst over hunts started at every 50th nibble is 132 frames, and the
  longest test case 99.88 frames. A line error in the first frame after the
  first true sync word puts sync at the fourth sync word.
- The top's frame regenerators add about 560 cells each for their CRCs;
  the top's cell area after routing is 409,031 um2 against release 3.0's
  355,927 um2, and its cell count (13,853 synthesized) is over the 12,000 of the
  plan, under the 24,000 ceiling.
- The partition's setup slack at 6.25 ns is +0.016 ns, against +0.183 ns in
  release 3.0.
- STATUS `clear_busy` can never be read as 1, since register requests wait
  through the clear pass.
- The mode-hold test reads internal signals of the partition (`sym_start`,
  the FFE's taps and sample line, the decoder's restart flag), so a rename
  there breaks it.
- The integration notes and the specification's results (sections 11.7
  and 11.8) give release 3.0's figures (run 22), not the head's.
- The landing checks took 50 minutes on the head against the
  20-minute aim; the mutants' repeats of the testbench set most of it.
- Carried over from release 3.0: the items listed below under release 3.0.

## Release 3.0

Release 3.0 is commit `af63831`, and it is rebuilt from that commit; its
figures are in its release run's record (run 22). It is a 160 MHz speed
grade of release 2.0.1 for line cards whose synthesizer gives 160 MHz. The outline, pins, power grid and function are
release 2.0.1's, so one GDS drops into the same place in a chip at either
grade (specification, section 11; integration notes, section 11).

| Change | What changed | Reference |
|---|---|---|
| Mode `func160` | Both levels' constraints take the core period from `CORE_PERIOD` (7.142 ns, or 6.250 ns); sign-off judges `func160` after `func` at both levels; crossing bounds set again from their schemes | specification, section 11.2 |
| Layouts at 6.25 ns | Synthesis, placement, clock tree, repair and recovery timed at 6.25 ns (`flow/common/grade.mk`); the partition's core held at release 2.0.1's rows and sites | specification, section 11.4; run 20 |
| Partition budgets | Split again for 6.25 ns (AFE 3.2 ns, register read data 4.8 ns, reset and strap 2.4 ns, others 3.1 ns); at 140 MHz the reset and strap take 3.0 ns, so the partition keeps its 6.25 ns time with the +0.25 ns target on top | specification, section 11.2; run 21 |
| `LOOP_TIMING` | New register at 0x007: holdover tick (reset 98 cycles) and usable window (reset 200 cycles); a 160 MHz line card writes 0x00E40070 | interface specification, section 3.5 |
| 160 MHz power and drop | Steps of `make signoff`: the partition's power run in `func160`, then the top's, which counts each partition at that figure, then the flat drop fed with both; the summary checks the partition figure that the top counted | run 21; design review S1 |
| Tests | `tests/loop_timing` (eleven planted faults); `tests/clock160`: workload, BIST, core reset, closed timing loop and 528 timed coefficient accesses at 6.25 ns, each failing on the 140 MHz values or a planted fault | specification, section 11.3 |
| Constants and MTBF | Every constant in cycles listed with its meaning at both clocks; synchronizer MTBF from circuit simulation of the flop and the routed chains (`make sync-mtbf`) | specification, sections 11.5 and 11.6 |
| Paths first | Failing endpoints of release 2.0.1's layouts at 6.25 ns grouped by cause (`make endpoints`); measures 4 and 5 made, 1 to 3 not needed | specification, section 11.4; run 20 |

The release run (run 22) took 108 minutes from the start to the summary; its
steps and their times are in the run record. Its first trials (run 21) found
five faults, each mended before it: the partition's reset and strap budget
at 140 MHz, the top's list of unread inputs, a planted fault that no longer
applied, the top's 160 MHz power, which had counted the partitions at
nothing, and the views' constraint writer. To rebuild the release, check out
`af63831` and run `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, then
`make views` and `make views-check`.

Open in release 3.0:

- The four faults at its ports that the head mends (section above).
- The locked testbench's coefficient-access run fails at 6.25 ns on its
  host-phase choice and stays in `tests/clock160` as an expected failure;
  the directed coefficient-access run of the same test stands in for it.
- The 160 MHz clock-plan test runs on the RTL only. The final netlists were
  run through the locked testbench by the sign-off command at 140 MHz.
- The 160 MHz power figures are upper bounds, since the workload keeps its
  140 MHz strobe spacing. The top's own static drop at 160 MHz was not run;
  the flat drop stands for both levels at that grade.
- Measures 1 to 3 of the specification, section 11.4, were not built, so
  their gains are estimates.
- The MTBF leaves out clock skew between the stages, derates and the fast
  corner (specification, section 11.6).
- Carried over from release 2.0.1: the host inputs' hold in the scan modes
  rests on fixed delay cells; the ECO stage was not run again with the
  mended scripts; mutant survivors in unchanged logic; the testbench takes
  about 200 s against the 40 s guideline.

## Release 2.0.1

Release 2.0.1 is commit `8d14c53`, and it is rebuilt from that commit; the
head is release 3.0. Its RTL, testbench, model, partition layout and flow
settings are release 2.0's. The top is laid out again on a 3:2 die, and
the release run is complete.

| Change | What changed | Reference |
|---|---|---|
| Die at 3:2 | The die is 3,416.16 x 2,277.24 um, two thirds of its width to within the 0.42 um row grid. The two columns' TopMetal2 lanes are lined up by moving the west column 91.56 um south, taken from the southwest region (rows 32.9% full in release 2.0, 50.8% now, against the northeast region's 46.2%), instead of moving the die's height; lanes of the four partitions agree within 0.15 um | specification, section 5.2 |
| Supply sources | The drop check's twelve sources follow the new north edge rail (`scripts/supply_sources.py`) | specification, section 6 |
| Floorplan check | Asserts the 3:2 outline within the row grid; a test shows it failing on release 2.0's die (+11.14 um) | `tests/scripts/test_check_floorplan.py` |
| `make signoff` | Runs its steps side by side with pinned threads and records each step's verdict, start and time | run 18, section 2 |
| Recorded figures | The top's rows of `runs/signoff.csv` renewed, since its cell area rose by 2.7%, beyond the record's 2% bar | run 18, part b |
| Host input hold | Why the hold repair's estimate moved after routing is traced: the `clk_scan` feed and core tree wires that set the inputs' reference are estimated slower before routing than extracted (0.296 ns). The delay cells stay | specification, section 9.7; run 19 |
| Interface | `rx_bits` holds each nibble until the next `rx_bits_valid` | interface specification, section 2 |
| ECO scripts | Small-case tests of the spare mapping and layer comparison; the four faults that they found are mended | `tests/scripts/test_eco_plan.py`, `test_eco_layers.py` |

The release run (run 18, part c) took 125 minutes from the start to the
summary. Its steps and their times are in the run record. To rebuild the
release, check out `8d14c53` and run `make signoff THREADS=8
SIGNOFF_FLAGS=--release`, then `make views` and `make views-check`.

Open in release 2.0.1:

- The top's cell area rose from 342,631 to 352,032 um2 (+2.7%) with the
  denser southwest region: fanout, slew, hold and clock buffers. Power rose
  by 0.13 mW (99.15 to 99.28 mW). It was not reduced.
- The host inputs' hold in shift and capture is still met by three fixed
  delay cells on each input. The fix that the trace points to (clock buffers
  on the `clk_scan` feed, hold repair after routing) was not tried.
- The flat drop step reads the top's power from a run of the top's
  sign-off with its power check alone (`build/signoff/itacare_power`), on
  the same layout and configuration as the full run, so that it runs beside
  the top's DRC. Both runs gave the same figure in run 18.
- The ECO stage (`make eco-stage`) was not run again with the mended
  scripts.
- Carried over from release 2.0: cell sizing after the tree and operand
  isolation saved less than estimated; synthesis infers only 4 clock gates
  at the top; the power estimate reads registers 1.6 times low; mutant
  survivors in unchanged logic; the testbench takes about 200 s against the
  40 s guideline.
- The 160 MHz speed grade of the specification (release 3.0) is not part of
  this release.

### Release 2.0.1 targets and results

Release 2.0.1's figures come from its release run (run 18,
`runs/r18_release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
on a clean checkout of commit `8d14c53`, judged by `signoff run` at both
levels and by the project's own scripts. `runs/signoff.csv` holds the
figures that the sign-off command recorded, the partition's in run 16 and
the top's in run 18 (part b), and the record check of the release run
found both levels within 2% of them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition: PASS, 31 checks (record 17 of 17); top: PASS, 32 checks (record 18 of 18, DRC 3 of 3); both under `--release`; every project check passes | r18 |
| Core clock, slow corner | 140 MHz (7.142 ns); functional setup at least +0.25 ns, hold not negative | partition: setup +0.379 ns, hold +0.061 ns; top: setup +0.687 ns, hold +0.162 ns; over every mode and corner with 5% OCV | r18 |
| Timing across both levels | every mode, slow and fast; setup at least +0.25 ns | functional setup +0.396 ns (slow), hold +0.099 ns (fast); shift and capture hold +0.082 ns (fast) | r18 |
| Partition outline | at most 1,480,000 um2, 52% utilization | 1,658.40 x 888.30 um, 1,473,157 um2, 52.3% utilized | r18 |
| Top die | 3:2, at most 7,860,000 um2, 400 um keep-out | 3,416.16 x 2,277.24 um (3:2 within the 0.42 um row grid), 7,779,416 um2; regions 46.2% (northeast) and 50.8% (southwest) utilized | r18 |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | r18 |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | r18 |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact (`FIGURE payload_kbps`) | r18 |
| Power, workload | partition at most 27.39 mW, top at most 117.95 mW | partition 23.96 mW, top 99.28 mW, each partition counted at 23.96 mW | r18 |
| Partition size | 18,000 cells planned; cell ceiling 36,000 | 20,941 cells synthesized; 502,527 um2 of cells | r18 |
| Top size | 12,000 cells planned | 11,578 cells synthesized; 352,032 um2 of cells | r18 |
| Spare cells | 2%, every cell within 150 um, inputs tied | partition 2.08%, 116.8 um worst; top 2.11%, 126.6 um worst; every spare input tied | r18 |
| Scan chains | at most 1,000 registers, flush | partition 5 x 906 to 907; top 4 x 693 to 694; all flush exactly | r18 |
| Reset | every output known after reset, four-state | partition 8 and top 32 output groups known after reset in the final netlists | r18 |
| Static drop, own levels | 1.1% top, 0.5% partition | top 0.45%, with each partition at its own 23.96 mW; partition 0.056% | r18 |
| Static drop, merged grid | 2% at 1.25 times the workload | 0.60% (VDD) and 0.61% (VSS) at 1.25 times the workload, 0.48% and 0.49% at the workload | r18 |
| DRC and LVS on the filled GDS | clean | partition: DRC and LVS clean; top: DRC and LVS clean | r18 |
| Memory BIST | passes on the final netlist | passes on the final netlists of both levels from three random starts and all ones; unit test of both engines with planted SRAM faults and March order, data and idle clock checked | r18 |
| Coverage | 90% of lines and branches | partition 97.96% and 96.61%; top 98.20% and 96.66% | r18 |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 15 of 20; top 28 of 30 and 18 of 20 | r18 |
| Hand-off views | read back, port slack within 2% of the period | 123 port groups agree at three corners, abstract pins equal the pin list (`make views-check` on the release run's build) | r18 |

## Release 2.0

Release 2.0 is commit `a24a3de`; the commits after it add documents and
run records only. It is a full-mask revision that lowers the workload's
power (specification, section 9). The locked testbench and vectors are
those of release 1.1, and the model is unchanged, since every measure is
bit-exact. To rebuild it,
check out `a24a3de` and run `make signoff THREADS=8 SIGNOFF_FLAGS=--release`,
then `make views` and `make views-check`.

| Measure | What changed | Saving in the partition |
|---|---|---|
| History reads | Port B of the echo canceller's history SRAM only writes; the update takes its sample from port A's stream, read two words ahead (180 reads a symbol fall to 89); the cycle table is unchanged | 1.75 mW (estimate 1.71) |
| Clock gates from synthesis | Every register enable of four bits or more becomes an `sg13g2_slgcp_1` gate, its test enable joined to `scan_en` by the scan swap (158 gates in the partition) | 2.64 mW of register and clock power |
| Clock gates in the RTL | Tap and stage enables in the echo canceller, feedback filter, decoder, transmit path, receive front end, sequencer, partition registers and BIST; at the top in the frame regenerators, jitter buffers, BIST control and register file | about 2.0 mW; the top's own registers 5.19 to 1.09 mW |
| Operand isolation | The FFE and feedback filter multipliers stopped in cycles whose product is unused; the echo multipliers judged and left (0.014 mW at most) | 0.02 mW (estimate 0.10) |
| Clock tree | Skew limit 0.25 ns in the partition, set from hold in `func` at the fast corner and in `shift`, judged with the hold buffers it adds | 0.16 mW |
| Cell sizing | Power recovery after the tree's repair down to 0.55 ns of setup slack | 0.015 mW (estimate 0.15 to 0.3) |

| Power, workload | Release 1.1 (run 13) | Release 2.0 (run 17) | Target |
|---|---|---|---|
| Partition (`u_trx_n0`) | 30.43 mW | 23.96 mW (-21.3%) | at most 27.39 mW |
| Other partitions, estimated | -- | `u_trx_n1` 21.93, `u_trx_c0` 22.00, `u_trx_c1` 21.89 mW against 21.94 mW for `u_trx_n0` in the same estimate (run 16) | -- |
| Top | 131.06 mW | 99.15 mW (-24.4%) | at most 117.95 mW |
| Top's own logic | 9.34 mW | 3.30 mW | -- |
| Registers behind a clock gate | partition 85.7%, top 65.0% | partition 98.2%, top 92.9% | -- |

The breakdown by kind and by unit before and after is in the
specification, section 9, and in runs 15 and 16. Two changes of the layout
came with the smaller partition. The top's die was 3,416.16 x 2,288.58 um
(1.493:1, off the 3:2 outline), its height moved so that both columns'
TopMetal2 lanes line up, and its supply taps moved with it. Each host input has three delay cells, because
the deeper gated core tree left its hold in shift and capture short after
routing (run 16).

Release 2.0's figures, from its release run (run 17,
`runs/r17_release.rst`) on a clean checkout of `a24a3de`, are below.
`runs/signoff.csv` then held the figures that run 16 recorded, and the
record check of run 17 found both levels within 2% of them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition: PASS, 31 checks; top: PASS, 32 checks; both under `--release` | r17 |
| Core clock, slow corner | 140 MHz (7.142 ns); functional setup at least +0.25 ns, hold not negative | partition: setup +0.379 ns, hold +0.061 ns; top: setup +0.735 ns, hold +0.151 ns; over every mode and corner with 5% OCV | r17 |
| Timing across both levels | every mode, slow and fast; setup at least +0.25 ns | functional setup +0.396 ns (slow), hold +0.099 ns (fast); shift and capture hold +0.099 ns (fast) | r17 |
| Partition outline | at most 1,480,000 um2, 52% utilization | 1,658.40 x 888.30 um, 1,473,157 um2, 52.3% utilized | r17 |
| Top die | 3:2, at most 7,860,000 um2, 400 um keep-out | 3,416.16 x 2,288.58 um (1.493:1), 7,818,160 um2 | r17 |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | r17 |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | r17 |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact (`FIGURE payload_kbps`) | r17 |
| Power, workload | partition at most 27.39 mW, top at most 117.95 mW | partition 23.96 mW (release 1.1: 30.43), top 99.15 mW (131.06), each partition counted at 23.96 mW | r17 |
| Partition size | 18,000 cells planned; cell ceiling 36,000 | 20,941 cells synthesized; 502,527 um2 of cells | r17 |
| Top size | 12,000 cells planned | 11,578 cells synthesized; 342,631 um2 of cells | r17 |
| Spare cells | 2%, every cell within 150 um, inputs tied | partition 2.08%, 116.8 um worst; top 2.16%, 123.4 um worst; every spare input tied | r17 |
| Scan chains | at most 1,000 registers, flush | partition 5 x 906 to 907; top 4 x 693 to 694; all flush exactly | r17 |
| Static drop, own levels | 1.1% top, 0.5% partition | top 0.45%, with each partition at its own 23.96 mW; partition 0.056% | r17 |
| Static drop, merged grid | 2% at 1.25 times the workload | 0.61% (VDD and VSS) at 1.25 times the workload, 0.49% at the workload (run 16 build, same layout) | r17 |
| DRC and LVS on the filled GDS | clean | partition: DRC and LVS clean; top: DRC and LVS clean | r17 |
| Memory BIST | passes on the final netlist | passes on the final netlists of both levels from three random starts and all ones; unit test of both engines with planted SRAM faults and March order, data and idle clock checked | r17 |
| Coverage | 90% of lines and branches | partition 97.96% and 96.61%; top passed (figure in the unfinished report) | r17 |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 15 of 20; top passed, 4 survivors in unchanged or unit-tested logic | r17 |
| Hand-off views | read back, port slack within 2% of the period | 123 port groups agree at three corners, abstract pins equal the pin list (`make views-check`) | r16 |

What run 17 did not run: it was stopped at the session's landing limit
after the top's `SIGNOFF PASS`, while `make signoff` ran the project checks
after it, so `make signoff` did not reach its summary. The top's project
checks were run by hand on the same build (spare distance, scan flush,
floorplan, supply taps, unreset host registers and flat timing passed). The
top's four-state reset check and the flat drop were not run on that build;
the flat drop passed on run 16's byte-identical layout. The hand-off views
were built and read back on run 16's build, not on run 17's.

Open in release 2.0:

- Cell sizing after the tree saved 0.015 mW against an estimate of 0.15 to
  0.3 mW, because the timing repair already sizes every cell for area where
  a path has slack. Operand isolation saved about 0.02 mW in the FFE; the
  echo canceller's multipliers were judged and left (0.014 mW at most).
- Synthesis infers only 4 clock gates at the top, since its estimate misses
  the clock in the jitter buffers before layout; the top's gates are those
  written in its RTL.
- The host inputs' hold in shift and capture is met by three fixed delay
  cells on each input (+0.151 ns at sign-off); why the hold repair's
  estimate moved by over 0.1 ns on these paths after routing was not
  traced in release 2.0 (see release 2.0.1).
- The power estimate (`make power-estimate`) reads registers 1.6 times low
  against sign-off; its factors by kind were fitted on release 1.1 alone.
  The other three partitions' figures are estimates at the clock-tree stage.
- Mutant survivors in logic that release 2.0 did not change stand as in
  release 1.1 (partition: `trx_mbist.sv:269`, `symbol_sequencer.sv:103`,
  `tx_shaping_filter.sv:185`; top: `jitter_buffer.sv:326`,
  `sync_cell.sv:17`, `feedback_filter.sv:237`). Those in changed logic
  (`trx_mbist.sv:59` and `:212`, `echo_canceller.sv:120` and `:382`,
  `trellis_decoder.sv:407`) each fail a unit test under `tests/`.
- The spare mapping and layer comparison scripts of the ECO flow
  (`scripts/eco_plan.py`, `scripts/eco_layers.py`) had no tests on small
  cases (added, and their faults mended, in release 2.0.1).
- The testbench takes about 200 s against the 40 s guideline.
- The release run did not reach its summary, and the views were not built
  on its build (see above).

## Release 1.1

Release 1.1 is commit `9632cd1`. Its design, patches and layout flow are
those of commit `f2c0423`, on which run 13 (`runs/r13_eco_signoff.rst`)
ran; the commits after it add the ECO level's recorded figures (`ac61f88`),
the mask comparison (`make mask-diff`), a fix of `make views` that let it
find the ECO's database (`9632cd1`), and documents. None of them changes an
input of a layout.

To rebuild release 1.1, check out `9632cd1` and run `make signoff THREADS=8
SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--record`, then `make views` and
`make views-check`. The rebuild differs from run 13 only in the sign-off's
lock check, which fails at each level: at that commit `tb/` is release
1.0's testbench, which the ECO patches in a copy, while the locked bench is
now the patched one of release 2.0. Release 2.0 folded the patches into the
sources and removed `eco/`, the ECO level and its targets.

The change: FRAME_STATUS[d] (0x008 + d) gains bit 1, `sync_lost`, set by
every loss of sync of direction d, also once the loss counter has
saturated, and cleared by a host write with bit 1 = 1 or by `rst_core_n`
(interface specification, sections 3.4 and 4.3; specification, section 8).
At that commit release 1.0's `rtl/`, `tb/`, `model/` and flow scripts are
unchanged, so make still rebuilds the released top; the RTL, bench and model changes are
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

Open in release 1.1 (its pending row stands in `signoff/pending` of its
own commit; the list is empty at the head):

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
1.0's. To rebuild it, check out `822a8ac` and run `make signoff THREADS=8
SIGNOFF_FLAGS=--release`; as for release 1.0, the lock check there fails
alone, since the lock now holds release 2.0's testbench.

## Release 1.0

Release 1.0 is commit `5266a89`, rebuilt from a checkout of that commit
with `make signoff THREADS=8 SIGNOFF_FLAGS=--release` (run 10 took 68
minutes). Its sign-off there differs from run 10 only in the lock check,
which compares its testbench with the one locked for release 2.0 and fails
for that reason. What is signed off: both levels,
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

`signoff/pending` was empty for release 1.0, held the ECO top's unused
spare share for release 1.1, and is empty again for releases 2.0 and 2.0.1.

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
| `make endpoints LEVEL=trx` (or `itacare`) | Every failing setup endpoint of a level at the slow corner at `ENDPOINT_PERIOD` (6.250 ns by default), on its placed DEF or a routed one with `ENDPOINT_SPEF`, grouped by cause (SRAM read, SRAM input, multiplier, timing loop, crossing, partition port, control fanout) |
| `make sync-mtbf SYNC_NETLIST=...` | Resolution constant and window of the synchronizer flop from circuit simulation at the slow and typical corners, the cells between each synchronizer's stages traced in the routed top and timed, and each synchronizer's MTBF at 7.142 and 6.250 ns (about five minutes) |
| `make final-itacare` | Both levels to a filled GDS, the top merged with the partition |
| `make drc-trx lvs-trx` | The kit's DRC and LVS decks on the partition's GDS |
