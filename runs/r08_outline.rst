.. ----------------------------------------------------------------------------
.. r08_outline.rst    Both levels rebuilt at the 52% outline
.. ----------------------------------------------------------------------------

===================================
Run 08: Both Levels at 52% Outline
===================================

The locked limits now hold an outline goal at each level: a partition die
of at most 1,480,000 um2 and a top die of at most 7,860,000 um2. Run 07 gave
1,493,556 and 7,925,410 um2. This run recalibrated the partition's outline
from run 07's measured growth and rebuilt both levels four times, each time
to a filled GDS, with the layout and timing checks of the sign-off command
(``--only``, without bench, mutants and the record) on each rebuild. The
layouts were built at ``THREADS=8``.

1. Outline
==========

Run 07 grew the scan-swapped netlist (450,300 um2) to 485,613 um2 at the
legal placement and 500,900 um2 when routed, so the two growths are 1.078
and 1.031 (``flow/trx/config.mk``). The floorplan now rounds the row count
to the nearest and takes the width from the area, since a row is 0.26% of
it and a site column 0.03%. The aspect of 1.893 sets the partition's width,
from which the top's 3:2 die follows.

.. table::

   ==================  =======================  =======================  ==========
   Figure              Run 07                   Run 08                   Goal
   ==================  =======================  =======================  ==========
   Partition die       1,674.24 x 892.08 um     1,663.68 x 888.30 um
   Partition area      1,493,556 um2            1,477,847 um2            1,480,000
   Top die             3,447.84 x 2,298.66 um   3,426.72 x 2,284.38 um
   Top area            7,925,410 um2            7,827,931 um2            7,860,000
   ==================  =======================  =======================  ==========

The channels (39.84 um), the margins, the keep-out, the pin edges, the
TopMetal2 lanes and the six taps a rail on the 5 nm grid follow from the
partition's outline as in run 07. The sign-off sources in
``signoff/itacare.toml`` are the new taps, printed and compared by
``scripts/supply_sources.py``, which ``make signoff`` now runs.

2. Antennas at the partitions' inputs
=====================================

The first top layout failed the sign-off antenna check on four nets into
the partitions, although the flow's own check found none:

.. code-block:: text

   fail nets: 4 nets break an antenna rule: _0184_ on Metal3 at u_trx_c1/reg_wdata[11]
   (ratio 227.03, at most 200.00), net1031 on Metal3 at u_trx_c1/reg_wdata[14] (ratio 208.50,
   at most 200.00), net244 on Metal4 at u_trx_c0/cfg_customer (ratio 478.12, at most 200.00) and 1 more

The new partition route took ``cfg_customer`` up to Metal5 before its gate
(27.6 um2 of Metal4 behind the pin, against 13.9 um2 in run 07), and the
top's diodes on the register-bus inputs stand on the region rows, joined
only through Metal5. A diode now stands beside each of the partition's 58
inputs, the clock aside (``flow/trx/input_diodes.tcl``), and the abstract
gives it as the pin's diffusion area (``ANTENNADIFFAREA 2.0154``). The
top's antenna check then passed.

3. TopVia1 beside an SRAM edge
==============================

The partition's first whole deck run found twelve TopVia1 spacing markers:

.. code-block:: text

   fail rule/TV1.b: 12 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (1192.60, 29.98) in trx, ...

The narrower core moved the feedback SRAM's east edge (1,183.11 um) under a
TopMetal1 strap (centre 1,188.38 um) that also covered the rows, 8 um
beyond the macro, so the SRAM grid's via array and the rails' via stacks
met under it. The macro placement now moves an SRAM edge that has rows
beside it by whole sites until no strap centre lies 1.5 to 8.5 um outside
it: the north pair moved 2.40 um west and the feedback SRAM 3.36 um west.
The strap width, pitch and offset are set once in ``config.mk`` for the
grid and the placement.

4. Spare share
==============

The spare check failed narrowly at both levels: 1.997% in the partition
(10,032 of 502,411 um2) and 1.999% at the top (6,744 of 337,339 um2), since
routing grew the cells a little more than the floorplan foretold. The spare
share is now 2.1% of the foretold routed area at both levels.

5. Not checked in this run
==========================

The partial runs left out the bench, coverage, mutants, gate-level
simulation and the record; the top's LVS needs a whole run of the partition
first, and the partial runs did not give one. The whole runs are in run 09.
