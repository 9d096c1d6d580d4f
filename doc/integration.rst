.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ----------------------------------------------------------------------------

==========================================
Itacare-SRU DSP Core: Integration Notes
==========================================

1. Block and Views
==================

``itacare`` is a hard block with four placements of the transceiver
partition ``trx`` inside it. It runs on three clocks, is fed at twelve taps
on TopMetal2 and is tested through 24 scan chains and a memory BIST behind
its register port. These notes give what the chip needs from the routed
layouts of release 3.1.1 (run 25), which serve a 140 MHz and a 160 MHz grade
(section 11). Their tables of the layout, clocks, supply, scan chains and
spare cells are printed by ``make integration-figures``, which reads a build
folder and the sign-off runs of both levels.

The block is delivered as the views below. ``make views`` builds the top
through its final stage and collects them into ``build/views``. None of them
is committed, and each is rebuilt from the committed sources. The abstract,
pin list and timing models are written from the routed database. Each timing
model is built in a session with one corner loaded, from the functional
constraints without their driving cells and with that corner's parasitics
as the top's sign-off run extracted them, so ``make views`` follows
``make signoff``.
The models cover the functional modes, whose arcs are the same at both
grades. For the scan modes the netlist is read with its parasitics under the
shift or capture constraints.

The constraints are one self-contained SDC for each mode and corner. Each
port budget counts from the block's mean clock arrival at its registers, and
that arrival is written into the port delays (the late arrival in ``-max``
values, the early one in ``-min`` values). The block's clock ports therefore
take an ideal edge with no source latency, and the clocks are propagated
through the block's own tree. ``make views-check`` reads every view back in
a fresh session for each mode and corner and holds the port slacks of the
timing model and of the netlist to those of the top's sign-off run.

.. table::

   =====================  ==============================================  =========================================
   View                   File                                            Contents
   =====================  ==============================================  =========================================
   Filled GDS             ``build/views/itacare.gds``                     Top merged with the partition and SRAMs
   Netlist                ``build/views/itacare.v``                       Routed netlist, partitions as blocks,
                                                                          antenna diodes kept to match the SPEF
   Parasitics             ``build/views/itacare_{slow,typ,fast}.spef``    Sign-off extraction of each corner
                          ``build/views/itacare.spef``                    The flow's own extraction
   Constraints            ``build/views/itacare_<mode>_<corner>.sdc``     Self-contained, one for each of func,
                                                                          func160, shift and capture at each
                                                                          corner
   Abstract               ``build/views/itacare.lef``                     Outline, pins, obstructions on every layer
   Timing models          ``build/views/itacare_{slow,typ,fast}.lib``     Functional mode, one corner each, built
                                                                          with that corner's parasitics
   Pin list               ``build/views/itacare_pins.csv``                Pin, direction, layer, centre, edge
   =====================  ==============================================  =========================================

2. Outline
==========

The die is a 3:2 rectangle. Its northeast corner holds a 400 um square
keep-out for the clock synthesizer's PLL, in which the block has no cells,
signal wires or straps. Fill may be added there. The layout's placement
blockage reaches 10 um beyond the keep-out on its west and south sides. The
floorplan check found the keep-out clear of cells, signal wires and straps.
The partition is placed at 52.3% utilization of its core. The outline and
the partitions' placements are given below, from the routed DEF of both
levels.

.. table::

   ============================  ======================================================================
   Item                          Value
   ============================  ======================================================================
   Die                           3,416.16 x 2,277.24 um (1.500:1)
   Partition outline             1,658.40 x 888.30 um
   Keep-out                      x 3,016.16 to 3,416.16, y 1,877.24 to 2,277.24 um
   Northeast placement blockage  x 3,006.16 to 3,416.16, y 1,867.24 to 2,277.24 um (410.00 x 410.00 um)
   ``u_trx_n0``                  origin (29.76, 1,267.56) um, N
   ``u_trx_n1``                  origin (29.76, 339.36) um, FS
   ``u_trx_c0``                  origin (1,728.00, 958.02) um, FN
   ``u_trx_c1``                  origin (1,728.00, 29.82) um, S
   ============================  ======================================================================

3. Pins
=======

Signal pins stand on the die edge by interface, so that each meets its
counterpart in the chip. The AFE pins of each partition stand level with
it, on Metal3. The clock synthesizer's pins stand on the north edge just
west of the keep-out, and everything else on the south edge, all on Metal4.
The table gives each group's edge and its span along that edge, from the
routed DEF. The pin list view gives every pin.

.. table::

   =============  =====  =====  ======  =====================================  ===================
   Pins           Count  Edge   Layer   Span along the edge (um)               Meets
   =============  =====  =====  ======  =====================================  ===================
   ``afe_n0_*``   28     West   Metal3  y 1,672.02 to 1,751.40                 Network AFE, pair 0
   ``afe_n1_*``   28     West   Metal3  y 743.82 to 823.20                     Network AFE, pair 1
   ``afe_c0_*``   28     East   Metal3  y 1,362.48 to 1,441.86                 Customer AFE, pair 0
   ``afe_c1_*``   28     East   Metal3  y 434.28 to 513.66                     Customer AFE, pair 1
   ``phase_*``    13     North  Metal4  x 2,965.92 to 2,996.16                 Clock synthesizer
   ``clk_core``   1      North  Metal4  x 2,963.52                             Clock synthesizer
   ``clk_host``   1      South  Metal4  x 1,305.60                             Host
   ``clk_scan``   1      South  Metal4  x 1,519.68                             Tester
   ``rst_*``      2      South  Metal4  x 1,308.00 to 1,648.32                 Board resets
   ``host_*``     83     South  Metal4  x 1,310.40 to 1,517.28                 Host
   ``scan_*``     49     South  Metal4  x 1,522.08 to 1,645.44                 Tester
   ``test_mode``  1      South  Metal4  x 1,524.48                             Tester
   =============  =====  =====  ======  =====================================  ===================

4. Clocks
=========

4.1 Clock Entry
---------------

``clk_core`` (140 or 160 MHz) enters on the north edge, 52.6 um west of the
keep-out, where the synthesizer's output meets it. ``clk_host`` (25 MHz,
asynchronous to ``clk_core``) and ``clk_scan`` (25 MHz) enter on the south
edge. In test mode (``test_mode`` = 1) ``clk_scan`` drives both trees
through the two clock selects. The clocks and modes are as given in the
specification, section 2. The clock pins are placed as below, from the
routed DEF.

.. table::

   ============  =====  ======  ====================
   Pin           Edge   Layer   Centre (um)
   ============  =====  ======  ====================
   ``clk_core``  north  Metal4  (2,963.52, 2,276.88)
   ``clk_host``  south  Metal4  (1,305.60, 0.36)
   ``clk_scan``  south  Metal4  (1,519.68, 0.36)
   ============  =====  ======  ====================

4.2 Insertion Delay and Skew
----------------------------

The chip's clock tree is to be balanced to the mean arrival below, which is
the block's insertion delay from its clock pin. Every port budget (AFE
ports 2.9 ns, phase command 3.2 ns, register port 20 ns) counts from that
mean, so the budgets hold as specified once the chip's launching and
capturing registers are balanced to it. The spread is that of the arrivals
at the registers on port paths, which the chip must allow for as skew. The
arrivals are those that the sign-off timing runs of run 25 measure for the
port budgets, with the extracted parasitics and without the 5% OCV derates.

.. table::

   ============  =======  ======  =========  =========  ==============  =============  ===========  ===========
   Clock         Mode     Corner  Registers  Mean (ns)  Port registers  Earliest (ns)  Latest (ns)  Spread (ns)
   ============  =======  ======  =========  =========  ==============  =============  ===========  ===========
   ``clk_core``  func     slow    3090       3.498      13              3.378          3.411        0.033
   ``clk_core``  func     fast    3090       1.521      13              1.477          1.483        0.006
   ``clk_core``  func160  slow    3090       3.498      13              3.378          3.411        0.033
   ``clk_core``  func160  fast    3090       1.521      13              1.477          1.483        0.006
   ``clk_host``  func     slow    124        1.132      76              1.123          1.138        0.015
   ``clk_host``  func     fast    124        0.452      76              0.445          0.455        0.010
   ``clk_host``  func160  slow    124        1.132      76              1.123          1.138        0.015
   ``clk_host``  func160  fast    124        0.452      76              0.445          0.455        0.010
   ``clk_scan``  shift    slow    3214       4.895      97              4.754          5.428        0.674
   ``clk_scan``  shift    fast    3214       2.083      97              2.031          2.273        0.241
   ``clk_scan``  capture  slow    3214       4.895      97              4.754          5.428        0.674
   ``clk_scan``  capture  fast    3214       2.083      97              2.031          2.273        0.241
   ============  =======  ======  =========  =========  ==============  =============  ===========  ===========

In shift and capture the scan clock reaches the host tree through delay
cells that bring it to the core tree's mean, and the ``host_rdata``
registers are the latest port registers.

The top's ``clk_core`` port registers are those of ``phase_*``. The
registers behind the AFE ports stand inside the partitions, below the
partitions' own clock pins, and their timing model carries that part of
the delay. Their arrivals, in the table below, add the arrival at each
partition's clock pin (measured on the top's routed netlist) to the
partition's own arrivals from its sign-off run. Capture mode uses the
partition's functional run, which differs only in period. The last two
columns give the worst slack of the AFE port paths in the top's sign-off
timing run.

.. table::

   =======  ======  =========================  =======================  ===============  =============  =============  ===========  ===========  ====================  ===================
   Mode     Corner  Clock pins, earliest (ns)  Clock pins, latest (ns)  Inner mean (ns)  AFE registers  Earliest (ns)  Latest (ns)  Spread (ns)  AFE setup slack (ns)  AFE hold slack (ns)
   =======  ======  =========================  =======================  ===============  =============  =============  ===========  ===========  ====================  ===================
   func     slow    2.219                      2.332                    1.563            70             3.723          4.031        0.308        1.232                 0.721
   func     fast    0.982                      1.010                    0.661            70             1.618          1.708        0.090        2.876                 0.277
   func160  slow    2.219                      2.332                    1.563            70             3.723          4.031        0.308        0.340                 0.721
   func160  fast    0.982                      1.010                    0.661            70             1.618          1.708        0.090        1.984                 0.277
   shift    slow    3.603                      3.716                    1.563            70             5.107          5.415        0.308        26.832                0.603
   shift    fast    1.540                      1.567                    0.661            70             2.176          2.266        0.090        28.569                0.230
   capture  slow    3.603                      3.716                    1.563            70             5.107          5.415        0.308        26.832                0.603
   capture  fast    1.540                      1.567                    0.661            70             2.176          2.266        0.090        28.569                0.230
   =======  ======  =========================  =======================  ===============  =============  =============  ===========  ===========  ====================  ===================

``u_trx_n0`` and ``u_trx_c0`` receive the clock first and ``u_trx_n1`` and
``u_trx_c1`` last. The AFE registers stand 0.23 to 0.53 ns after the top's
mean at the slow corner in the functional modes. The partition's timing
model carries that offset, and the AFE budgets are met with it against the
top's mean, as the slack columns show.

5. Resets
=========

``rst_core_n`` and ``rst_host_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The core reset has one synchronizer in each top region
(``u_test.u_rst_sw`` in the southwest, ``u_rst_ne`` in the northeast), and
the two release within one ``clk_core`` cycle of each other, in either order.
The partitions take the synchronized reset on their own ``rst_core_n`` pins.
The chip may assert and release the two resets in any order, and a reset of
one domain leaves the other running.

The SRAMs have no reset. After every release of the core reset each level
clears its SRAMs in a pass of 256 ``clk_core`` cycles, and until that pass
ends no port accepts a transfer. The table below gives what the ports do
after each reset.

.. table::

   ==============  ==================================================================================
   Reset           Ports after the release
   ==============  ==================================================================================
   ``rst_core_n``  For the 256-cycle clear pass, receive strobes are ignored, ``afe_*_tx_data`` is
                   held at zero and register requests wait. A host request raised during the reset
                   is then performed as a new one.
   ``rst_host_n``  The host side returns to idle. A request the core had already taken completes
                   and its acknowledge is not shown on ``host_ack``. A new request is taken two to
                   three ``clk_host`` cycles after the release, once the old acknowledge has fallen.
   ==============  ==================================================================================

The partitions are idle after reset (CONTROL enable is 0) and send no
samples until the host enables them. The full rules of the register port
are given in the interface specification, section 4.

6. Supply
=========

The block routes signals up to TopMetal1 and uses TopMetal2 for power.
Each rail (``VDD``, ``VSS``) must be fed at its six taps on the TopMetal2
edge rails, three on the north edge and three on the south edge, clear of
the keep-out. The taps stand at a sixth, a half and five sixths of each
edge rail's span. The table gives the centre of each tap from the routed
DEF, and the current that it carries at the workload's power.

The currents come from the top's sign-off drop analysis of these layouts
in run 25, at 140 MHz, which counts the power of the partitions and of the SRAMs. They
are estimates only in that the SRAMs' power rests on their Liberty models
and is drawn at their pins, with no internal grid.

.. table::

   ====  =====  =========  ====================  ============
   Rail  Edge   Layer      Centre (um)           Current (mA)
   ====  =====  =========  ====================  ============
   VDD   north  TopMetal2  (502.69, 2,269.83)    13.04
   VDD   north  TopMetal2  (1,508.08, 2,269.83)  11.62
   VDD   north  TopMetal2  (2,513.47, 2,269.83)  13.66
   VDD   south  TopMetal2  (569.36, 19.41)       14.34
   VDD   south  TopMetal2  (1,708.08, 19.41)     14.92
   VDD   south  TopMetal2  (2,846.80, 19.41)     14.91
   VSS   north  TopMetal2  (502.69, 2,257.83)    11.29
   VSS   north  TopMetal2  (1,508.08, 2,257.83)  11.54
   VSS   north  TopMetal2  (2,513.47, 2,257.83)  14.84
   VSS   south  TopMetal2  (569.36, 7.41)        14.19
   VSS   south  TopMetal2  (1,708.08, 7.41)      15.82
   VSS   south  TopMetal2  (2,846.80, 7.41)      14.82
   ====  =====  =========  ====================  ============

The workload's power in that run, which the currents add up to, is given
below.

.. table::

   ==================================  ========
   Item                                Value
   ==================================  ========
   Power at the workload               99.02 mW
   Current per rail                    82.52 mA
   Macro power (partitions and SRAMs)  95.37 mW
   Sign-off static drop, top           0.45%
   ==================================  ========

The static drop limit of 2% at 1.25 times the workload's power is shared
between the top (1.1%) and the partitions (0.5%) at the workload's power.
The sign-off analysis of each level holds its own share, with 0.45% at the
top and 0.075% in the partition. The flat analysis (``make flat-drop``)
solves the merged grid of the top and the four placed partitions, fed at
the twelve taps alone. At 1.25 times the workload's power (1.25 x
99.02 mW) it gives 0.59% on ``VDD`` and on ``VSS`` against the 2%
limit, and 0.47% on both at the workload's power. The two levels' own
figures add to 0.52%, above the flat figure, so the split between the
levels holds. The worst cells are clock buffers in ``u_trx_c0``. The drops
by place at 1.25 times the power are given below, where "pins" is the
partition's supply pins. The SRAMs are taken at their pins, with no
internal grid, so these figures are estimates too.

.. table::

   =============  ========  =======  ========  =======
   Where          VDD (mV)  VDD (%)  VSS (mV)  VSS (%)
   =============  ========  =======  ========  =======
   top            6.71      0.56     6.64      0.55
   u_trx_c0       7.10      0.59     7.12      0.59
   u_trx_c0 pins  6.76      0.56     6.79      0.57
   u_trx_c1       6.25      0.52     6.42      0.54
   u_trx_c1 pins  6.18      0.51     6.29      0.52
   u_trx_n0       6.22      0.52     6.66      0.55
   u_trx_n0 pins  5.93      0.49     6.36      0.53
   u_trx_n1       6.46      0.54     6.84      0.57
   u_trx_n1 pins  6.13      0.51     6.49      0.54
   =============  ========  =======  ========  =======

7. Test
=======

Test mode is entered with ``test_mode`` at 1. It selects ``clk_scan`` for
both trees and holds both synchronized resets inactive, so scan patterns
control every register. ``scan_en`` at 1 shifts, and at 0 with
``test_mode`` at 1 captures. The chip must hold ``test_mode`` and
``scan_en`` at 0 in functional operation. The chains are given below, from
the routed DEF of both levels. ``scan_out[k]`` ends the chain that
``scan_in[k]`` starts.

.. table::

   ==================  ==============================  =============================
   Ports               Chains                          Registers, highest port first
   ==================  ==============================  =============================
   ``scan_in[3:0]``    Top                             801, 804, 804, 804
   ``scan_in[8:4]``    ``u_trx_n0``, ``scan_in[4:0]``  909, 910, 910, 910, 910
   ``scan_in[13:9]``   ``u_trx_n1``, ``scan_in[4:0]``  909, 910, 910, 910, 910
   ``scan_in[18:14]``  ``u_trx_c0``, ``scan_in[4:0]``  909, 910, 910, 910, 910
   ``scan_in[23:19]``  ``u_trx_c1``, ``scan_in[4:0]``  909, 910, 910, 910, 910
   ==================  ==============================  =============================

Shift runs at the ``clk_scan`` period of 40 ns (25 MHz) that the shift
constraints set and that sign-off timed. The longest chain (910 registers)
therefore loads one pattern in 36.40 us.

Memory BIST runs in functional mode, on ``clk_core``, and is controlled
through the top register MBIST (address 0x002). Writing bit 0 as 1 starts
the engines of all four partitions and of the four jitter buffers, which run
March C- on every SRAM. Each partition first stops at its next symbol
boundary. MBIST bit 1 reads busy, bit 2 done and bit 3 fail, and bits 11 to
4 give the fail flag of each engine (``u_trx_n0``, ``u_trx_n1``,
``u_trx_c0``, ``u_trx_c1``, then jitter buffers 0 to 3). After the run the
SRAMs are cleared, and the partitions return to idle with enable cleared,
so the host must enable them again.

8. Spare Cells
==============

Spare-cell groups stand on a grid in the two top regions, one in each AFE
strip and on a grid inside the partition, so that a metal-only change finds
a spare within 150 um of every cell. Every spare input is tied through a
tie cell, and each group holds one scan flip-flop (``sdfrbpq_1``). The table
gives the groups from the routed DEF of both levels, the partition's in its
own coordinates. They repeat in each of its four placements.

.. table::

   =========================  ======  =====================================================================================================  =========  ==============================================
   Place                      Groups  Cells                                                                                                  Tie cells  Extent (um)
   =========================  ======  =====================================================================================================  =========  ==============================================
   Northeast region           14      a21oi_2 14, buf_4 14, inv_4 14, mux2_2 14, nand2_2 16, nor2_2 14, o21ai_1 14, sdfrbpq_1 14, xor2_1 14  142        x 1,808.16 to 2,939.52, y 1,969.38 to 2,181.06
   Southwest region           18      a21oi_2 18, buf_4 18, inv_4 18, mux2_2 18, nand2_2 20, nor2_2 18, o21ai_1 18, sdfrbpq_1 18, xor2_1 18  182        x 103.68 to 1,606.56, y 71.82 to 238.14
   AFE strip of ``u_trx_c0``  1       a21oi_2 1, buf_4 1, inv_4 1, mux2_2 1, nand2_2 1, nor2_2 1, o21ai_1 1, sdfrbpq_1 1, xor2_1 1           10         x 3,394.56 to 3,403.20, y 1,357.02 to 1,413.72
   AFE strip of ``u_trx_c1``  1       a21oi_2 1, buf_4 1, inv_4 1, mux2_2 1, nand2_2 1, nor2_2 1, o21ai_1 1, sdfrbpq_1 1, xor2_1 1           10         x 3,394.56 to 3,402.72, y 427.14 to 480.06
   AFE strip of ``u_trx_n0``  1       a21oi_2 1, buf_4 1, inv_4 1, mux2_2 1, nand2_2 1, nor2_2 1, o21ai_1 1, sdfrbpq_1 1, xor2_1 1           10         x 4.80 to 19.68, y 1,666.98 to 1,719.90
   AFE strip of ``u_trx_n1``  1       a21oi_2 1, buf_4 1, inv_4 1, mux2_2 1, nand2_2 1, nor2_2 1, o21ai_1 1, sdfrbpq_1 1, xor2_1 1           10         x 4.32 to 19.68, y 737.10 to 786.24
   Each partition             45      a21oi_2 45, buf_4 45, inv_4 45, mux2_2 45, nand2_2 45, nor2_2 45, o21ai_1 45, sdfrbpq_1 45, xor2_1 32  437        x 80.64 to 1,582.56, y 86.94 to 801.36
   =========================  ======  =====================================================================================================  =========  ==============================================

The spare-distance check of run 25 found every cell within 150 um of a
spare (worst 120.1 um at the top, 117.2 um in the partition) and every
spare input tied, with a spare area of 2.14% (8,760 of 409,031 um2) at the
top and 2.09% (10,576 of 506,564 um2) in the partition.

9. What Was Run
===============

The outline, pin, clock, supply, scan and spare-cell tables were printed by
``make integration-figures`` from the build of the release 3.1.1 run (run
25, part b, commit ``06a0a4b``), which signed the layouts off under
``--release``. The pin table adds the column of what each group meets. The
partition's routed DEF equals release 3.1's (run 24) by checksum; the top's
differs from release 3.1's only in the two outer edge rails, their vias and
taps (section 13). The runs behind the figures are given below.

.. table::

   ==============================  ==============================================  ===========================================
   Figures or check                Source                                          Result
   ==============================  ==============================================  ===========================================
   Outline, pins, scan chains,     Routed DEF of both levels, run 25               As in sections 2, 3, 7 and 8
   spare groups
   Clock arrivals, top             Sign-off timing runs of run 25, every mode,     Section 4.2
                                   slow and fast corners
   Clock arrivals, partition pins  A timing session for each mode and corner on    Section 4.2
                                   the routed top with the sign-off parasitics
   Tap currents, workload power    Top's sign-off power and drop, run 25           Section 6, 99.02 mW at the top,
                                                                                   23.84 mW a partition
   Static drop, own level          Sign-off drop of each level, run 25             0.45% (top), 0.075% (partition)
   Flat drop                       ``make flat-drop`` in ``make signoff``, run 25  0.59% (``VDD`` and ``VSS``) at 1.25
                                                                                   times the power, pass; 0.47% at the
                                                                                   workload's power
   160 MHz power and drop          The 160 MHz steps of ``make signoff``, run 25   Section 11
   Hand-off views                  ``make views`` and ``make views-check`` on the  VIEWS PASS, 162 port groups within 2% of
                                   build of run 25                                 the period at three corners, func160
                                                                                   included
   Project checks                  ``make signoff``, run 25                        Run record 25
   ==============================  ==============================================  ===========================================

The following was not run or is not final:

* A drop analysis with the SRAMs' internal grids. Every drop figure and the
  tap currents take the SRAMs at their pins, with their Liberty power.
* The top's own sign-off drop at 160 MHz. The 160 MHz runs check power
  alone, and the flat drop stands for both levels at that grade.

10. Release 1.1
===============

Release 1.1 changes the top by a metal-only ECO and leaves the partition,
the outline, the pins and every cell's place as released. The views that
``make views`` builds are those of release 1.1: they are taken from the
ECO's database (``build/flow/itacare/results/ihp-sg13g2/itacare/eco``) and
the parasitics of the ECO level's sign-off run. The figures of this section
come from the release 1.1 run, run 13 (``runs/r13_eco_signoff.rst``).

10.1 Changed Register
---------------------

FRAME_STATUS[d] (top address 0x008 + d) gains bit 1, ``sync_lost``, which
the host clears by writing 1 to it. The interface specification, sections
3.4 and 4.3, gives the field and the outcome of every case. Software that
wrote FRAME_STATUS in release 1.0, where writes were dropped, now clears the
flag when bit 1 of its data is 1. A write of FRAME_STATUS[0] or [1] is
acknowledged six core cycles after its request instead of one, since the
northeast bus stage decodes it; every other access keeps its timing.

10.2 Spares Used and Left
-------------------------

The ECO used 69 spare cells of the top and none of the partition's. Each
used cell keeps its place, and its tie connections were replaced by the
patch's nets. The table counts the spares of each kind from the ECO
stage's plan (``build/eco/stage/plan.txt``) against the groups of
section 8.

.. table::

   ==================  =====================================================================  ==========  ==========
   Place               Used                                                                   Used cells  Left cells
   ==================  =====================================================================  ==========  ==========
   Northeast region    sdfrbpq_1 2, nand2_2 7, inv_4 4, nor2_2 2, o21ai_1 5, mux2_2 1,        25          78
                       a21oi_2 1, buf_4 3
   Southwest region    sdfrbpq_1 2, nand2_2 9, inv_4 10, nor2_2 4, o21ai_1 9, mux2_2 1,       44          89
                       a21oi_2 2, buf_4 7
   AFE strips          none                                                                   0           29
   Each partition      none                                                                   0           390
   ==================  =====================================================================  ==========  ==========

The unused spares of the top are 1.68% of its cell area, under the 2% that
the specification asks for, since a metal-only change uses spares and
cannot add them. The project lists this as an open item of release 1.1.
Every cell of the top is still within 150 um of an unused spare.

10.3 Masks Changed
------------------

Only the top's routing layers Metal1 to Metal5, the vias between them and
their fill changed. The base layers, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are as released, and the partition's layout is the released one.
The sign-off frozen check compares the ECO's layout with the rebuilt
release layout.

10.4 Scan Chains
----------------

Each flag is stitched into the nearest top chain of the core clock. The
floorplan check of run 13 read the top's chains as 693, 695, 695 and 691
registers, against 693, 693, 693 and 691 in release 1.0, in the check's
order; two chains took two flags each, and every chain flushes exactly
(scan flush of the ECO's netlist). The partitions' chains are unchanged.
The longest chain is still a partition's (904 registers), so the load time
of section 7 holds.

11. Speed Grades
================

One GDS serves two grades of core clock. The outline, pins, supply taps,
scan chains and function are the same in both, and the host clock is
25 MHz in both. The grade is chosen by the chip's clock and by one register
write. The table gives what differs.

.. table::

   ===========================  ====================================  ====================================
   Item                         140 MHz grade                         160 MHz grade
   ===========================  ====================================  ====================================
   ``clk_core`` period          7.142 ns                              6.250 ns
   Constraints                  ``itacare_func_<corner>.sdc``         ``itacare_func160_<corner>.sdc``
   Symbol period                98.18 core cycles                     112.2 core cycles
   LOOP_TIMING (0x007)          0x00C80062, its reset value, need     0x00E40070, written before
                                not be written                        ``loop_enable`` is set
   Setup slack, slow corner     Top +1.130 ns, partition +0.539 ns,   Top +0.238 ns, partition +0.016 ns,
                                flat +0.925 ns                        flat +0.033 ns
   Hold slack, fast corner      Top +0.157 ns, partition +0.074 ns,   The same
                                flat +0.087 ns
   AFE ports, slow corner       Setup +1.232 ns                       Setup +0.340 ns
   setup slack
   Phase command, slow corner   Setup +2.325 ns                       Setup +1.433 ns
   setup slack
   Power at the workload        Top 99.02 mW, each partition          Top 113.03 mW, each partition
                                23.84 mW                              27.22 mW (upper bounds)
   Flat drop at 1.25 times      0.59% (``VDD``), 0.59% (``VSS``)      0.68% (``VDD``), 0.68% (``VSS``)
   the power
   ===========================  ====================================  ====================================

The port budgets are the same in nanoseconds at both grades: AFE ports
2.9 ns in and out, phase command 3.2 ns, register port 20 ns on the host
clock, each from the block's mean clock arrival, which is the same at both
grades (section 4.2). The hold slack does not depend on the period. The
160 MHz power comes from the workload with its strobes 98.18 cycles apart,
which at 160 MHz is 14% more symbols a second than the line carries, so
both figures are upper bounds. The register's fields and their derivation
are in the interface specification, section 3.5.

The figures come from run 25: the sign-off timing of both levels with the
extracted parasitics, ``make flat-timing``, the sign-off power runs in
``func`` and in ``func160`` (the top's counting each partition at that
partition's run), and ``make flat-drop`` fed with each grade's power.

12. Release 3.1
===============

Release 3.1 drops into the place of release 3.0 in a chip. Its die, its
partition's outline and every pin of both levels equal release 3.0's in the
routed DEFs (compared pin by pin against a rebuild of release 3.0 on the
same machine), and the power grid and supply taps are unchanged. The clock
arrivals of section 4.2 and the timing views are new, since both levels are
laid out again. A chip that balanced its tree to release 3.0's mean arrival
at the top's registers (3.192 ns at the slow corner) must balance it again
to 3.498 ns.

The changes seen at the ports are given in the interface specification and
in the specification. A CONTROL or MU write takes effect at the next symbol
start (interface specification, section 3.2). SYMBOL_CYCLES counts a
delayed symbol from its strobe's capture. A frame regenerator goes in sync
only at a position whose frame passes the CRC, and leaves sync after four
bad CRCs in a row (specification, section 4.3).

13. Release 3.1.1
=================

Release 3.1.1 drops into the place of release 3.1 in a chip, with one
change at its pins: the six supply taps on the outer TopMetal2 edge rails
stand 3 um nearer the die edge. The south ``VSS`` taps are centred at
y = 7.41 um (release 3.1: 10.41 um) and the north ``VDD`` taps at
y = 2,269.83 um (release 3.1: 2,266.83 um); their x and size are
unchanged, and the south ``VDD`` and north ``VSS`` taps stay where they
were. A chip whose supply connects to release 3.1's taps must move those
six connections with them (section 6). The cells, signal wires, signal
pins and timing are release 3.1's.
