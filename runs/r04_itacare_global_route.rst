.. ----------------------------------------------------------------------------
.. r04_itacare_global_route.rst    First clock tree and global route of the top
.. ----------------------------------------------------------------------------

================================================
Run 04: Top Clock Tree and First Global Route
================================================

The top was synthesized from the RTL with one reset synchronizer per region,
the northeast status, configuration and BIST stages and clock gates held
open in reset, against the timing views of the routed partition. Synthesis
gave 10,986 cells and 2,707 registers, with an estimated worst slack of
-1.39 ns before any repair. The new instances ``u_rst_ne`` and ``u_bist_ne``
keep their hierarchy and are fenced in the northeast region with the other
pair-0 units.

1. Fences and the free strips
=============================

The first clock tree missed setup by 1.04 ns, and global routing failed with
32,824 tracks of overflow and 2.42 m of wire. Spare flops of the southwest
groups stood in the northeast region, 1,500 um from their tie cells:

.. code-block:: text

   spare_southwest_0_5_flop_high_tie   sg13g2_tiehi       1401.6   396.9
   spare_southwest_0_5_flop            sg13g2_sdfrbpq_1   1823.0  1897.6

The legalizer keeps every cell out of a fence that it is not a member of,
for an inclusive region as for an exclusive one. Spare cells, port buffers,
clock buffers and repair buffers belong to no unit, so they were all held in
the 20 um strips that the fences leave free. After the clock tree the
southwest strip was 79% full and the northeast strip 60%, and the legalizer
moved the overflow from one region to the other.

The fences are now released once global placement has brought each unit
into its region (``flow/itacare/release_fences.tcl``, ahead of the spare
cells). Later legalization moves cells only locally, and the regions' rows
are the only rows of top cells.

2. Port buffers
===============

Global placement had put the buffers of the scan ports that feed partition
``u_trx_c0`` in the northeast region, so both nets of each such port ran
the length of the centre channel. Each port buffer outside the AFE strips is
now set at its port before legalization, which took 19 nets off the worst
cut of the channel.

3. Channel capacity
===================

The channels and the die margins hold no cells, so Metal2 there needs no
reserve for pin access. The top now keeps 0.85 of the Metal2 tracks in
them, as on the upper layers, and cuts the regions back to the partition's
Metal2 share by a region adjustment (``flow/itacare/global_route.tcl``).

4. SRAM clocks behind copied muxes
==================================

With the RTL whose clock gates open in reset, the clock tree step stopped:

.. code-block:: text

   [ERROR FLW-0950] No leaf of the clock tree can take the clock of u_jb0.u_ram.u_macro.

The tree builder had copied the test clock mux into the northeast region,
and the script that hangs each SRAM on the register tree looked for leaves
only below the original mux in the southwest. It also took leaves of every
clock, so an SRAM could have been hung on another clock's tree. It now
takes the leaves of the SRAM's own clock net and of every copy of that
net's driver (same function, and inputs that lead to the same sources), so
the northeast SRAMs hang 41 and 39 um from their pins rather than 1,926 and
2,207 um.

The table below follows the changes. The last column is the present run.

.. table::

   ==============================  ===========  ==========  ============  ==========  ==========
   Figure                          Fences kept  Released    Port buffers  Channel M2  SRAM clock
   ==============================  ===========  ==========  ============  ==========  ==========
   Setup WNS after the tree, slow  -1.039 ns    -0.209 ns   --            0.191 ns    1.037 ns
   Nets across y = 1,836 um        356          261         242           242         240
   Overflow, tracks                32,824       13,986      14,236        5,674       5,386
   Global route wire length        2.42 m       1.54 m      --            1.53 m      1.45 m
   ==============================  ===========  ==========  ============  ==========  ==========

The first four columns were taken on the RTL before its clock gates opened
in reset, the last on the present RTL.

5. Figures of the route
=======================

The route is kept with its overflow (``-allow_congestion``) so that it can be
read. The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
the functional mode (both at 0) was also timed on the same parasitics.
Slack is in ns.

.. table::

   ===============================  ==========  ==========  ==========  ==========
   Stage and constraints            Setup WNS   Setup TNS   Hold WNS    Hold TNS
   ===============================  ==========  ==========  ==========  ==========
   Placement, slow                  1.119       0.000       -0.447      -52.698
   Placement, fast                  2.978       0.000       -0.193      -26.528
   Clock tree, slow                 1.037       0.000       0.233       0.000
   Clock tree, fast                 2.928       0.000       0.012       0.000
   Global route, slow               1.060       0.000       0.231       0.000
   Global route, fast               2.926       0.000       -0.005      -0.040
   Global route, func mode, slow    0.946       0.000       0.208       0.000
   Global route, func mode, fast    2.642       0.000       -0.014      -0.039
   ===============================  ==========  ==========  ==========  ==========

Hold before the tree is repaired by the tree step. The hold misses at global
routing are the ``afe_n0_tx_data`` outputs, by 5 ps at the fast corner.
The route has 14,485 cells (289,774 um2 of standard cells), four top chains
of 676 to 677 registers and 32 spare groups (2.00%). Overflow by layer is
2,331 tracks on Metal2, 102 on Metal3, 2,412 on Metal4, 50 on Metal5 and
491 on TopMetal1.

6. Centre channel
=================

Of the 1,439 gcell edges over capacity, 1,209 lie in the centre channel,
with 4,892 of the 5,386 tracks of overflow. They run along the channel from
the southwest region (y = 400 um) to the northeast region, and are worst at
the top of the channel, beside ``u_trx_c0``'s interface pins (428% of
capacity at (1742, 1800) um). The 40 um channel holds 181 vertical tracks on
Metal2, Metal4 and TopMetal1, about 154 at the global router's shares. The
specification keeps its use below two thirds, some 100 nets. The worst cut,
at y = 1,836 um, carries 240 nets. Traced through their buffers, they are
233 signals:

.. table::

   =================================================  =====
   Signals                                            Nets
   =================================================  =====
   Register bus and its fan-out at ``u_bus_ne``       60
   ``u_trx_c0`` interface to the northeast units      58
   BIST controls and results of the northeast         46
   ``ted_*`` of ``u_trx_n0`` and ``u_trx_n1``         34
   Scan of ``u_trx_n0`` to the south edge             16
   Configuration copies to ``u_loop``                 11
   Resets, ties and test mode                         8
   Total                                              233
   =================================================  =====

The register bus, the partition's interface and the timing errors are the
floorplan's own. The configuration copies and the BIST controls of the
northeast jitter buffers and ``u_bist_ne`` run as parallel wires from the
southwest region, and they alone fill over a third of the channel. The
route will not clear as it stands. Two changes outside the layout would
relieve it: configuration and BIST controls carried over the register bus
to the northeast bus stage, and the partition's interface pins moved from
the east edge to the north edge at its interface corner, so that
``u_trx_c0`` meets the northeast region without the channel. Either alone
leaves the cut at 175 or 176 signals against about 154 tracks, and both
together bring it to about 118. Detailed routing of the top was not run.
