# Itacare-SRU DSP core

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator in IHP SG13G2 at
140 MHz. It regenerates up to 5,696 kb/s of payload per pair in both
directions on TC-PAM32 at 1,426 kbaud. A transceiver partition (`trx`: echo
canceller, FFE, DFE and Tomlinson-Harashima precoder, 16-state trellis
decoder, transmit path) is hardened once and placed four times in the top
(`itacare`: timing loop, frame regenerators, jitter buffers, memory BIST, test
control and the host register port). The design is **not signed off**: the
partition is routed and filled, the top is through global routing only.

![Partition after routing and fill](runs/images/trx_final.png)

## Targets and results

The figures below were measured on the RTL of commit `b140a18` (the last RTL
change) with the flow of commit `07b33a5` and the testbench of commit `315ddcd`. The run that gave each
figure is named; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz (7.142 ns) | partition routed: setup +0.541 ns, hold +0.070 ns (fast); top at global route: setup +0.946 ns, hold -0.014 ns (fast) | r02, r04 |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | bench |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | bench |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact (`FIGURE payload_kbps`) | bench |
| Partition size | 18,000 cells planned | 21,437 cells synthesized, 26,494 routed | r01, r02 |
| Top size | 12,000 cells planned | 10,986 cells synthesized | r04 |
| Partition utilization | 52% +- 2, routed | 51.8% | r02 |
| Partition outline | from the measured area | 1,674.24 x 892.08 um | r02 |
| Die | 3:2 with 400 um keep-out | 3,445.92 x 2,297.40 um | r04 |
| Spare cells | 2%, every cell within 150 um | partition 2.09%, 117 um worst; top fails (one band per region) | scripts |
| Scan chains | at most 1,000 registers | partition 5 x 902 to 904; top 4 x 676 to 677 | r02, r04 |
| Static drop | 1.1% top, 0.5% partition | not measured | |
| DRC on the filled GDS | clean | partition: 3 markers (TopMetal2 density, 2 inside the SRAM decoder) | r02, r03 |
| LVS | clean | partition matches with the SRAMs as black boxes | r02 |
| Mutants | 85% all, 70% control | partition 29/30 and 16/20; top 21/30 and 12/20 | r05 |

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-true
reference model and its vectors; the full RTL of both levels at
`FBF_TAPS` = 80; a bit-for-bit comparison of the partition RTL with the model
(`tests/rtl_model`); the self-checking testbench, whose eleven runs pass at
both levels from all-zero and all-ones starts; the partition's mutant bars;
the partition flow to a filled GDS with its timing, electrical, clock,
placement, grid, routing and antenna checks passing in `signoff`.

Open: the top does not route (the centre channel overflows by 4,892 tracks,
design review R12); the top's mutant bars; coverage; the whole `signoff` run
at either level; static drop; the BIST run on the final netlist; the top's
hand-off views. The suite's runs take about 80 s against the 40 s guideline.
Every open sign-off item is listed in `signoff/pending`. RTL freeze has not
been declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `trx/` partition, `top/` top level |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-true Python model; `gen_vectors.py` writes `tests/cases/` |
| `tests/` | Vectors, model tests, RTL-to-model comparison, the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and fill scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | Floorplan and scan targets, scan flush, spare-cell distance |
| `runs/` | Run table (`table.rst`) and run records |
| `tools/` | Tool include, synthesis script, hooks, tool versions and steps |

## Tools

The flow needs the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, KLayout,
Verilator and the IHP SG13G2 PDK, and the `signoff` command, which is the
project's sign-off. `.ci/run` installs the Python test runner.

## Commands

| Command | Does |
|---|---|
| `make ci` | The landing checks: sign-off lock, design, bench and mutants at both levels, partition flow through placement, equivalence of its netlist with the RTL, early sign-off at both levels, floorplan check, model and script tests |
| `make final-trx drc-trx lvs-trx` | The partition to a filled GDS, with the kit's DRC and LVS |
| `make global-route-itacare` | The top through global routing |
| `make signoff` | Every level to GDS, then `signoff run` and the project's own checks; it stops today at the top's detailed routing |
