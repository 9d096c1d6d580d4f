# Itacare-SRU DSP core

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator in IHP SG13G2 at
140 MHz. It regenerates up to 5,696 kb/s of payload per pair in both
directions on TC-PAM32 at 1,426 kbaud. A transceiver partition (`trx`: echo
canceller, FFE, DFE and Tomlinson-Harashima precoder, 16-state trellis
decoder, transmit path) is hardened once and placed four times in the top
(`itacare`: timing loop, frame regenerators, jitter buffers, memory BIST, test
control and the host register port).

Both levels are **signed off**: `make signoff THREADS=8` on a clean
checkout of commit `e296ad7` rebuilt both levels to GDS and gave
`SIGNOFF PASS` for the partition (30 checks) and for the top (31 checks),
with every project check passing, in 55 minutes (run 07). Open items that
the sign-off command does not judge are listed below.

![Top after routing and fill](runs/images/itacare_final.png)

## Targets and results

The figures below come from the layouts built at commit `839fba8` (RTL of
commit `b140a18`, testbench of commit `ed99a0f`) by `make final-itacare`,
judged by `signoff run` at both levels and by the project's own scripts
(run 07). Run records are in `runs/`; `runs/signoff.csv` holds the figures
that the sign-off command recorded.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition: PASS, 29 checks; top: PASS, 30 checks | r07 |
| Core clock, slow corner | 140 MHz (7.142 ns) | partition: setup +0.144 ns, hold +0.066 ns; top: setup +1.083 ns, hold +0.112 ns, over every mode and corner | r07 |
| Timing across both levels | every mode, slow and fast | functional setup +0.570 ns (slow), hold +0.094 ns (fast); shift and capture hold +0.094 ns (fast) | r07 |
| Symbol work | at most 96 cycles | 95 cycles (`FIGURE symbol_cycles`) | r07 |
| Timing-loop delay | at most 30 cycles | 16 cycles (`FIGURE loop_latency_cycles`) | r07 |
| Payload rate | at least 5,696 kb/s | 5,696 kb/s on all four directions, bit-exact (`FIGURE payload_kbps`) | r07 |
| Partition size | 18,000 cells planned | 21,540 cells synthesized, 26,445 placed; 500,900 um2 of cells | r07 |
| Top size | 12,000 cells planned | 10,936 cells synthesized, 17,982 placed; 333,077 um2 of cells | r07 |
| Partition utilization | 52% +- 2, routed | 51.5% | r07 |
| Die | 3:2 with a 400 um keep-out | 3,447.84 x 2,298.66 um | r07 |
| Spare cells | 2%, every cell within 150 um | partition 2.02%, 117 um worst; top 2.02%, 126 um worst | r07 |
| Scan chains | at most 1,000 registers | partition 5 x 902 to 904; top 4 x 676 to 677; all flush exactly | r07 |
| Static drop | 1.1% top, 0.5% partition | top 0.60%, with each partition's 29.86 mW at its pins; partition 0.04% | r07 |
| Power, workload | not specified | 127.8 mW in all, 29.86 mW in each partition | r07 |
| DRC on the filled GDS | clean | clean at both levels (main and density rules) | r07 |
| LVS | clean | clean at both levels, SRAMs as the kit's black boxes | r07 |
| Memory BIST on the final netlist | passes | passes at both levels, from three random starts and all ones | r07 |
| Coverage | 90% of lines and branches | partition 97.9% and 97.4%; top 98.6% and 98.1% | r07 |
| Mutants | 26 of 30 all, 14 of 20 control | partition 29 and 16; top 26 and 15 | r07 |

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-true
reference model and its vectors; the full RTL of both levels; the
self-checking testbench; both levels to a filled, DRC- and LVS-clean GDS,
signed off by `signoff run`; the project's own checks on the final layouts
(spare distance, scan flush, four-state reset, floorplan, timing across both
levels); the hand-off views (`make views`: GDS, LEF, Liberty for three
corners, netlist, SPEF, SDC and pin list). RTL freeze is declared at commit
`b140a18`: after it an RTL change needs a reason from a report, a review or
a failing test.

Open:

- A flat drop analysis of the merged grid was not run. The drop above adds
  the top's analysis, with each partition's power at its pins, and the
  partition's own analysis, with ideal supplies at its straps (0.64% in
  all), so the 1.1% and 0.5% split is neither confirmed nor moved.
- The testbench's runs take about 70 to 80 s against the 40 s guideline.
- Nine mutant survivors at the top, within the bars: two need a memory
  fault during BIST, which the bench cannot inject through the ports; the
  others (a reset synchronizer's first stage, a transmit nibble load, a
  regenerator's first nibble, three host-access and enable conditions and a
  memory enable in reset) show at no port in the runs; see run 07.

`signoff/pending` is empty: nothing that the sign-off command judges is
open.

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
| `make views-check` | The views read back in fresh sessions at each corner: abstract against pin list, then port slacks of the Liberty model and of the netlist with its parasitics under the self-contained constraints, held to the top's sign-off figures (`SIGNOFF_TOP`, default `build/signoff/itacare`) within 2% of each clock period |
| `make flat-timing` | Timing across both levels in every mode at the slow and fast corners |
| `make signoff THREADS=8` | Every level to GDS, then `signoff run` at both levels and the project's own checks, with a summary in `build/signoff/summary.txt`; the layouts depend on the thread count, and the recorded run used eight |
