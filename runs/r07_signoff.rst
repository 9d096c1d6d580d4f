.. ----------------------------------------------------------------------------
.. r07_signoff.rst    Whole sign-off runs at both levels
.. ----------------------------------------------------------------------------

=================================
Run 07: Whole Sign-Off Runs
=================================

The routed levels of run 06 went through the whole sign-off command for the
first time. After the fixes below, the whole runs on the layouts built at
commit ``839fba8`` give SIGNOFF PASS at both levels, and their figures are
recorded in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS trx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS itacare: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff THREADS=8`` on a clean checkout of commit ``e296ad7`` then
rebuilt both levels (their DEFs equal to those above, byte for byte),
compared the figures with the record, and passed every check in 55 minutes:

.. code-block:: text

   SIGNOFF PASS trx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS itacare: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  python3 scripts/spare_distance.py ... (both levels)
   PASS  python3 scripts/scan_flush.py ... (both levels)
   PASS  python3 tools/reset_x_check.py ... (both levels)
   PASS  python3 scripts/check_floorplan.py ...
   PASS  make flat-timing

1. Partition, first whole run
=============================

The first run passed every check that reads the layout, the netlist or the
bench, apart from three:

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (837.12, 446.04) in trx
   error run: yosys exited with 1: ... Cannot add cell `\spare_core_0_0_a21oi_2_4_tie' because a signal with the same name was already created

The last came from a run before the spare tie nets were renamed (run 06).
``test_mode`` is a static input of the partition's interface with no logic
behind it, since the top's clock selects carry test mode, and is listed
under ``[[allow]]`` with that reason. The partition left TopMetal2 to the
top's supply straps, so its own GDS held none.

2. TopMetal2 lanes
==================

The partition now fills TopMetal2 itself, to 36%, in bands between nine
lanes of 26 um, and the top's VDD and VSS straps cross it in the lanes
(``flow/common/top_metal2_lanes.tcl``). The lanes repeat at a ninth of the
partition's height plus one channel (103.555 um), so that both partitions
of a column see the straps at the same places, and stand symmetric about
the partition's middle, so that mirrored partitions do too. The two
columns' lane phases differ by 0.75 um, and the top's strap pairs stand
midway. The abstract closes TopMetal2 over the bands alone.

A first placement of the pairs, with the grid generator's offset taken as a
strap's edge instead of its centre, left each pair 0.36 um off its lane in
the west column and the generator dropped the VSS straps over both west
partitions, which the supply check found:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 2 part(s) with 0 cell and 2 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

With the pairs centred, both rails reach all four partitions.

3. Top, first whole run
=======================

The top's first whole run failed on the items below, each since fixed:

.. code-block:: text

   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_3_0
   fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": host_wdata[22], ...
   fail nets: 3 nets break an antenna rule: _0174_ on Metal4 at u_trx_c1/reg_wdata[4] (ratio 220.13, at most 200.00), ...
   fail hold/capture/slow_1p08V_125C: -0.12883 ns (at least 0), scan_in[1] to u_host.bus_addr[14]$_DFF_PN0_/SCD
   error run: the parasitics do not fit the layout (instance afe_c0_rx_data\[0\]_buffer:A not found)

- The lock-up latch and the write-data bits 31 to 22, which no register
  reads, are listed under ``[[allow]]`` with their reasons.
- Antenna repair to a 30% margin left two of the nets at 204 and 206, since
  the flow's check does not count the partition's own Metal4 behind its
  pins. Every partition input that the top drives over a long wire now has
  a diode on the nearest row of a region (164 diodes).
- The scan ports had a hold exception for every clock. It now names the
  functional clocks, and the flow adds hold budgets on the scan clock.
- The AFE port cells had brackets in their names, which the power
  analysis's parasitics reader took apart. They are now named without.

4. Supply taps off the grid
===========================

The top's next whole run passed every check but DRC:

.. code-block:: text

   fail rule/topmetal2_pin_Offgrid: 16 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is Offgrid
   (All features are on a drawing grid of 5 nm)' at (497.97, 2275.75) in itacare, ...

The north taps stood at a sixth, a half and five sixths of the rail's span
to the keep-out, which fell off the 5 nm grid (507.973 um). Tap centres are
now rounded to the grid.

5. Figures
==========

The table gives the passing runs. Slack is the worst over every mode and
corner of the level.

.. table::

   ==========================  ===================  ===================
   Figure                      Partition            Top
   ==========================  ===================  ===================
   Verdict                     SIGNOFF PASS         SIGNOFF PASS
   Setup slack                 0.144 ns             1.083 ns
   Hold slack                  0.066 ns             0.112 ns
   Cell area                   500,900 um2          333,077 um2
   Cells placed                26,445               17,982
   Power, workload             29.86 mW             127.8 mW, partitions
                                                    included
   Static drop, worst rail     0.04%                0.60%
   Clock skew at port          0.084 ns             0.160 ns (clk_core)
   registers
   Coverage, lines and         97.9%, 97.4%         98.6%, 98.1%
   branches
   Mutants, all and control    29 of 30, 16 of 20   26 of 30, 15 of 20
   ==========================  ===================  ===================

Both levels' gate-level runs, the BIST run included, pass on the
synthesized and the final netlists from three random starts and from all
ones. Equivalence, crossings, DRC (main and density rules), LVS (SRAMs as
the kit's black boxes) and antenna checks pass at both levels; the top's
DRC and LVS take the partition from its own passing run. The project's own
checks pass on the same layouts: spare distance (partition 2.02% and 117 um
worst, top 2.02% and 126 um), scan flush (five and four chains), the
four-state reset check, the floorplan check, and timing across both levels
(functional setup +0.570 ns slow and hold +0.094 ns fast; shift and capture
hold +0.094 ns fast).

The top's drop includes each partition's 29.86 mW at its supply pins, the
figure of the partition's own run; the partition's drop is taken with ideal
supplies at its straps. Their sum is 0.64% against the 1.6% at the
workload's power. A flat analysis of the merged grid was not run.

Nine top mutants survive within the bars: ``compare_a_row`` of a jitter
buffer and ``mismatch_b`` of a partition's BIST, which need a memory fault
that the bench cannot inject through the ports; the northeast reset
synchronizer's first stage left without reset; a transmit nibble load in
``u_trx_n1``; the last nibble of a regenerator before its first event; the
echo canceller's host slot, the register file's wait flag, and a feedback
filter's host grant, which no access sequence of the runs reaches; and a
memory enable left on in reset.
