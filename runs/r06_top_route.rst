.. ----------------------------------------------------------------------------
.. r06_top_route.rst    Top routed to a filled GDS
.. ----------------------------------------------------------------------------

=========================================
Run 06: Top Routed to a Filled GDS
=========================================

Run 04 left the top with 5,386 tracks of global-routing overflow, 4,892 of
them in the centre channel. This run takes it through detailed routing,
fill and the GDS merge with the routed partition. Each step below was
judged at global route or on the routed top, and the table at the end
follows the figures.

1. Channel crossings
====================

The nets that crossed the channel at y = 1,836 um were counted by their
pins on the run 04 database (240 nets). Of these, 60 were the interface of
``u_trx_c0``: in its mirrored orientation the east-edge interface pins lay
on its west edge, 400 um below the northeast region, so every register-bus,
data and scan wire of that partition ran up the channel. The others were
the register bus to the northeast stage, configuration, BIST, the two
timing errors, and buffer chains between the regions.

Two changes were made to the partition, and none to the RTL:

- The interface pins moved to the north edge at its east corner, which in
  each of the four orientations faces the pair's region or the margin
  beside it.
- The partition's TopMetal1 straps widened from 6 to 11 um (30% density
  without fill), its TopMetal1 fill was dropped, and its abstract now opens
  TopMetal1 between the straps. The top's wires cross the partitions
  there, 23 lanes of about 25 um in each.

With these the overflow fell to 184 tracks, all in the channel between
y = 1,400 and 1,900 um. The channels hold no cells, so the vertical layers
there keep 0.95 of their tracks; the regions keep their earlier shares.
The overflow then fell to one track. Carrying the configuration over the
register bus, the fix first proposed in the review, was not needed.

2. Hold at the AFE ports
========================

At global route the transmit ports of ``u_trx_n0`` and ``u_trx_c0`` missed
hold at the fast corner:

.. code-block:: text

   afe_n0_tx_data[11] (output)             1.402    1.309   -0.093 (VIOLATED)
   afe_c0_tx_data[10] (output)             1.402    1.353   -0.049 (VIOLATED)

The partitions' registers are clocked ahead of the top's mean arrival,
which sets the port budgets, and the AFE buffers and their nets are fixed
in the die margin, out of reach of hold repair. Each transmit port now has
a delay cell (sg13g2_dlygate4sd3_1) beside its buffer, and each receive
port one of sg13g2_dlygate4sd2_1. These ports keep over 2.5 ns of setup.

3. Detailed routing
===================

The first detailed route stopped before routing on 67 row gaps that could
hold a decap cell, all in the last 10 um of the northeast rows, under the
keep-out's placement blockage. The gap count now treats hard blockages as
closed. The route then left one marker:

.. code-block:: text

   violation type: Min Width
       srcs: net:VSS
       bbox = (3047.7600, 0.0000) - (3047.8400, 2298.6600) on Layer TopMetal1

A TopMetal1 strap crossed the keep-out's west edge by 0.08 um, and its
clipped piece kept that width. A piece under the layer's minimum width is
now left out and the strap keeps its full width below the keep-out.

4. Spare cells
==============

The spare-distance script failed on the routed top:

.. code-block:: text

   worst distance            1660.1   um, afe_n0_tx_req_buffer (sg13g2_buf_4) at (4.3, 1861.7)
   cells over the limit         870   of 150 um
   FAIL  spare_distance: spare area 1.82% of cell area, under 2.0%

The AFE strips in the die margins had no spare group. Each strip now grows
five rows at each end and holds a group, whose cells join the strip's
group so that the legalizer keeps them there. The share is foretold from
the placed area with a growth of 1.30, since hold repair in the test modes
adds about a fifth.

5. Test-mode clocks
===================

A first sign-off run of the timing and layout checks on the routed top
(``--only slack,electrical,clocks,placement,macros,routing``) passed every
functional-mode item, and failed hold in shift and capture mode:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.29089 ns, u_host.cmd_wdata[18]$_DFF_P_/Q to u_host.bus_wdata[18]$_DFF_PN0_/D; 72 of 6038 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.17685 ns, afe_c0_rx_data[6] to u_trx_c0/afe_rx_data[6]; 73 of 6038 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.047716 ns, u_host.host_rdata[3]$_DFF_P_/Q to host_rdata[3]; 22 of 118 endpoints miss

Repair had copied the core clock select into the northeast region, so the
scan clock reached ``u_trx_c0`` through the southwest original alone, and
the flow never timed the scan clock, so host-to-core paths, which share
one clock in test mode, had no hold repair. Three changes followed:

- The core clock select stands on the northeast row nearest the
  ``clk_core`` pin, and both selects are kept from repair.
- After the tree the flow also reads the scan clock with its port budgets,
  exclusive of the functional clocks (``constraints/itacare_flow_test.sdc``).
- In test mode the host tree was about 2 ns (fast corner) ahead of the
  core tree, and repair first spent 6 ns of delay cells on the host-to-core
  paths, leaving 0.18 ns of their 7 ns bound. Delay cells on the host
  select's test input now bring the host tree towards the core tree's mean
  arrival; the count (seven) is the one that leaves the worse corner
  nearest, 0.42 ns at the fast corner and -0.22 ns at the slow one.

The hold margin of the top's repair is 0.25 ns. The routed top still misses
hold by up to 0.071 ns (slow) and 0.016 ns (fast) on three host inputs in
test mode, where the host tree's arrival after routing differs from its
estimate. No post-route repair stage exists yet.

6. Figures
==========

The columns follow the changes in order. Slack is in ns from the flow's own
report, on global-route parasitics up to the channel column and on
extracted parasitics after it.

.. table::

   =========================  ========  =============  =======  =========  ===========  ==========
   Figure                     Run 04    Pins, lanes    Channel  AFE delay  Routed       Test clock
   =========================  ========  =============  =======  =========  ===========  ==========
   Overflow, tracks           5,386     184            1        1          1            1
   Nets across y = 1,836 um   240       --             --       --         --           --
   Setup WNS, slow            1.060     1.031          1.033    1.058      0.972        1.101
   Hold WNS, fast             -0.005    -0.081         -0.093   0.074      0.092        -0.016
   Router markers             --        --             --       --         0            0
   Cells                      14,485    14,755         14,757   --         --           17,789
   =========================  ========  =============  =======  =========  ===========  ==========

The last column includes the scan clock in the flow's timing, so its hold
figure covers the test modes, which the columns before it did not; its
slow-corner hold is -0.071 ns. The routed top has 0 antenna violations, a
cell area of 331,573 um2, spare cells at 2.03% with every cell within
131 um of one, four scan chains of 676 to 677 registers that shift
exactly their length, and no unknown control output after reset in the
four-state check of its netlist with the partition's.

.. image:: images/itacare_final.png
   :width: 600

Not run in this record: the whole sign-off command on the top, the kit's
DRC and LVS decks on the merged GDS, and the flat drop and flat timing
analyses.
