.. ----------------------------------------------------------------------------
.. r02_trx_final.rst    Partition from global route to the filled GDS
.. ----------------------------------------------------------------------------

================================================
Run 02: Partition Routing, Fill and Hand-off
================================================

The partition was taken from its global route to a filled GDS at the slow
and fast corners, with a database saved after each stage. The RTL is the
one whose clock gates open during reset. Its synthesis gave 21,543 cells
(4,518 registers), 106 more than before, and the floorplan grew the die to
1,674.24 x 892.08 um.

1. Steps
========

Before detailed routing, decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) take every gap in the rows that fits the smaller one,
and the supply pins of all cells added by scripts are connected. The hook
counts the gaps left and stops the flow if any fits ``sg13g2_decap_4``.

.. code-block:: text

   [INFO DPL-0056] Placed 53404 decap cells. Total capacitance: 0.002463
   Decap: 53404 cells, 0 gaps left that fit sg13g2_decap_4

The cells hold about 2.5 nF, estimated from their gate areas. One of them
later made way for an antenna diode, and a count on the final database
found no run of fill cells as wide as ``sg13g2_decap_4``. Detailed routing
on Metal2 to Metal5, with pin access on Metal1, left 171 markers after the
first pass, 7 after the second and none after the third. Antenna repair
after global routing inserted two diodes. After detailed routing the check
found 31 nets over the ratio, which the repair cured with 27 jumpers and
four diodes. Fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2`` only,
10,888 of them) close the narrow gaps. Metal fill follows the partition's
own rules (run 03). The GDS is streamed from the final DEF with the
standard cells and one library of both SRAM layouts (section 4). Its pins
are on the kit's pin datatype, so the DRC needed no copy of them.

2. Figures by stage
===================

The table below gives the figures of each stage. Utilization counts
standard cells other than fill and decap, with the three SRAMs
(250,054 um2), over the core of 1,458,981 um2. Slack is in ns, from
estimated parasitics up to global routing and extracted ones after it.

.. table::

   ===============  ======  =========  =====  ===============  ===============  ========
   Stage            Cells   Area um2   Util   Setup slow/fast  Hold slow/fast   Overflow
   ===============  ======  =========  =====  ===============  ===============  ========
   Legal placement  25,126  485,717    50.4%  0.802 / 2.370    -0.525 / -0.214  --
   Clock tree       26,296  505,419    51.8%  0.602 / 2.198    0.215 / 0.100    --
   Global route     26,490  505,441    51.8%  0.628 / 2.248    0.209 / 0.100    1 track
   Final layout     26,494  505,463    51.8%  0.565 / 2.233    0.223 / 0.084    --
   ===============  ======  =========  =====  ===============  ===============  ========

Setup and hold TNS are zero at both corners from the clock tree on. Hold
before the tree (TNS -36.9 and -16.9 ns) is repaired by the tree step. The
final layout has 1,215,765 um of signal wire (Metal2 308,020, Metal3
407,280, Metal4 265,996, Metal5 234,470) and 204,610 vias, no router marker
and no antenna violation.

3. Sign-off
===========

The sign-off command was run on the synthesized netlist, the final DEF and
the filled GDS, in two parts. Every item of slack, clocks, electrical,
placement, macros, grid, routing and antenna passed. Each group failed only
on its row in the pending list, which names a fault that no longer occurs.

.. table::

   ========================  ==============================================
   Figure                    Value
   ========================  ==============================================
   Setup slack               0.541 ns (func, slow), 24.9 ns (shift)
   Hold slack                0.070 ns (func and shift, fast)
   Clock latency and skew    1.364 ns, 0.132 ns (slow)
   Port register skew        0.068 ns (slow), limit 0.5 ns
   Clock slew                53 ps (typical), limit 150 ps
   Slew, load and fanout     no pin over its limit at any corner
   Routing                   0 opens in 26,336 signal nets, 0 shorts
   ========================  ==============================================

The worst setup path now runs from ``rst_core_n`` to the enable of a clock
gate in the BIST engine, since the gates open in reset.

4. Physical checks
==================

The kit's DRC ran on the filled GDS with ``--mp=8``, its main and extra
rules and the density rules, in 50 minutes, nearly all of them in the extra
rules, which run on one core. It left three markers:

.. code-block:: text

   Rule M2.c1: 2 error(s)
   Violated rules are : {'TM2.c', 'M2.c1'}

TM2.c is the TopMetal2 density, which the partition leaves to the top
(run 03). The two M2.c1 markers (Metal2 endcap enclosure of Via1) lie in
the SRAMs' row decoder (``RM_IHPSG13_2P_ROWDEC6``), in the echo-canceller
coefficient SRAM and in the mirrored feedback-filter SRAM, on a via of the
kit's own layout with no shape of the partition near it. The kit's 256x32
SRAM alone passes every rule. Two copies of it, one mirrored as in the
partition and nothing else, give the same markers in the deck's deep mode
and none in its flat mode, so they come from the deep mode's handling of
the macro in two orientations, not from the geometry.

The stream-out first read both SRAM layouts into one layout. They share 88
leaf cells by name, of the same geometry, and a cell read again has its
shapes added to the first copy, so every shared cell was drawn twice
(``RM_IHPSG13_2P_CTRL`` held 489 instances instead of 270). The copies
coincide, so DRC was clean on that GDS, but an extraction would find every
device of those cells twice. The two SRAMs are now joined into one library
first (``flow/common/gds_library.py``), which keeps each shared cell once
after checking that the copies match.

LVS with the kit's SRAM netlists, on the first GDS of the earlier RTL,
failed in three leaf cells of the SRAMs (``RSC_IHPSG13_WLDRVX8``, two of
its four transistors extracted; ``RSC_IHPSG13_CDLYX1_DUMMY``, resistor
pins; ``RSC_IHPSG13_DFPQD_MSAFFX2P``, ``VDD!`` against ``VDD``), and the
deck then skipped the SRAMs and the partition itself. The 256x16 SRAM alone against its own netlist fails in
the same three cells. LVS therefore takes the SRAMs as black boxes: a copy
of the GDS keeps only their pins and labels, and their netlists only their
ports. On that copy the netlists match, in 54 minutes:

.. code-block:: text

   INFO : Congratulations! Netlists match.
   | Outcome          | Comparison mode: PASS (netlists match).

The comparison covers the 79,897 standard, decap and antenna cells with
devices (fill cells have none), the 26,663 nets between them and the
partition's 119 pins. An empty black box is dissolved into its parent, so
the comparison does not show which SRAM pin a net reaches. The router's
trace in sign-off, which finds no open and no short, covers that.

The table below gives the checks of the final GDS.

.. table::

   ==========================  =========================================
   Check                       Result
   ==========================  =========================================
   Router markers              0
   ``check_antennas``          0 violations
   KLayout DRC, main rules     0 markers
   KLayout DRC, extra rules    2 (M2.c1, inside the SRAMs, deep mode)
   KLayout DRC, density        1 (TM2.c, TopMetal2 left to the top)
   LVS, SRAMs as black boxes   match
   LVS, kit's SRAM netlists    fails in three SRAM leaf cells
   ==========================  =========================================

5. Not checked
==============

Power, IR drop, the testbench on the final netlist, equivalence of the final
netlist and the remaining sign-off groups were not run in this round. Timing
here is the flow's and the sign-off command's own. The kit's antenna deck
(``--antenna``) was not run.
