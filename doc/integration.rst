.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ----------------------------------------------------------------------------

==========================================
Itacare-SRU DSP Core: Integration Notes
==========================================

1. Hand-Off Views
=================

The block is delivered as the views below. ``make views`` builds the top
through its final stage and collects them into ``build/views``. None of them
is committed; each is rebuilt from the committed sources. The abstract,
pin list and timing models are written from the routed database, each timing
model in a session with one corner loaded, from the functional constraints
without their driving cells.

.. table::

   =====================  ==============================================  =========================================
   View                   File                                            Contents
   =====================  ==============================================  =========================================
   Filled GDS             ``build/views/itacare.gds``                     Top merged with the partition and SRAMs
   Netlist                ``build/views/itacare.v``                       Routed netlist, partitions as blocks
   Parasitics             ``build/views/itacare.spef``                    Extracted top-level parasitics
   Constraints            ``build/views/itacare*.sdc``                    One set for each mode
   Abstract               ``build/views/itacare.lef``                     Outline, pins, obstructions on every layer
   Timing models          ``build/views/itacare_{slow,typ,fast}.lib``     One corner each
   Pin list               ``build/views/itacare_pins.csv``                Pin, direction, layer, centre, edge
   =====================  ==============================================  =========================================

2. Placement in the Chip
========================

The die is a 3:2 rectangle. Its northeast corner holds a 400 um square
keep-out for the clock synthesizer's PLL. The block has no cells, signal wires
or straps there, and fill may be added. ``clk_core`` and the ``phase_*`` pins
stand on the north edge next to the keep-out, where the PLL's output and phase
input meet them.

.. table::

   ===================  ===========  ================================================
   Pins                 Edge         Meets
   ===================  ===========  ================================================
   ``afe_n0_*``,        West         Network-side AFEs of pairs 0 and 1, level with
   ``afe_n1_*``                      their partitions
   ``afe_c0_*``,        East         Customer-side AFEs
   ``afe_c1_*``
   ``phase_*``,         North, next  Clock synthesizer
   ``clk_core``         to keep-out
   ``host_*``,          South        Host, tester, board resets
   ``scan_*``,
   ``test_mode``,
   ``clk_host``,
   ``clk_scan``,
   ``rst_*``
   ===================  ===========  ================================================

3. Power
========

The block routes signals up to TopMetal1 and uses TopMetal2 for power. Each
rail (``VDD``, ``VSS``) must be fed at six taps on TopMetal2, three on the
north edge and three on the south edge, clear of the keep-out. The static
drop limit of 2% at 1.25 times the workload's power is shared between the top
(1.1%) and the partitions (0.5%) at the workload's power.

4. Clocks and Resets
====================

``clk_core`` (140 MHz), ``clk_host`` (25 MHz, asynchronous) and ``clk_scan``
(25 MHz) enter as described in the specification, section 2. The resets are
asynchronous inputs, released inside the block through their own
synchronizers. The chip must hold ``test_mode`` at 0 and ``scan_en`` at 0 in
functional operation.

5. Test
=======

The top has 24 scan chains: four of its own and five in each partition, all
shifted by ``clk_scan`` with ``scan_en`` at 1 and ``test_mode`` at 1. Memory
BIST is started and read through the register port (top register MBIST).
