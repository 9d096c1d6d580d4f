.. ----------------------------------------------------------------------------
.. r13_eco_signoff.rst    Release 1.1: sign-off of all three levels
.. ----------------------------------------------------------------------------

======================================
Run 13: Sign-off of Release 1.1
======================================

The release 1.1 run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--record`` on a clean clone of commit ``f2c0423``, with
``build/`` linked to an empty folder. It rebuilt the partition and the
release top to GDS, applied the patches of ``eco/`` to a copy of the
sources, synthesized the patch, ran the ECO stage on the routed release top,
and then ran the sign-off command on all three levels and every project
check on the release top and on the ECO's layout. It took 2 hours 23
minutes and exited 0. The partition and the release top ran under the
release bars; the ECO level ran with ``--record``, since
``runs/signoff.csv`` held no figures of it yet, and its figures were then
committed (commit ``ac61f88``). Section 5 gives the runs made on the same
build after that commit.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS itacare: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS itacare_eco: 32 passed; not applicable: rebuilt, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The release top's figures equal those of release 1.0 (run 10): setup
+1.071 ns, hold +0.065 ns, flat timing +0.508 ns and +0.093 ns, flat drop
0.74% and 0.79%, record check 18 of 18. Summary of the project checks, as
``build/signoff/summary.txt`` gave it (paths shortened):

.. code-block:: text

   PASS  signoff run signoff/trx.toml --out build/signoff/trx --release
   PASS  python3 scripts/spare_distance.py .../trx/base/6_final.def
   PASS  python3 scripts/scan_flush.py .../trx/base/6_final.v --level trx
   PASS  python3 tools/reset_x_check.py --level trx ...
   PASS  signoff run signoff/itacare.toml --out build/signoff/itacare --release
   PASS  python3 scripts/spare_distance.py .../itacare/base/6_final.def
   PASS  python3 scripts/scan_flush.py .../itacare/base/6_final.v --level itacare
   PASS  python3 tools/reset_x_check.py --level itacare ...
   PASS  python3 scripts/check_floorplan.py --level itacare ... base/6_final.def ...
   PASS  python3 scripts/supply_sources.py .../itacare/base/6_final.def ...
   PASS  python3 scripts/check_no_reset.py .../itacare/base/6_final.v ...
   PASS  make flat-timing
   PASS  make flat-drop
   PASS  signoff run signoff/itacare_eco.toml --out build/signoff/itacare_eco --record
   OPEN  python3 scripts/spare_distance.py .../itacare/eco/6_final.def --unused-only ...
   PASS  python3 scripts/scan_flush.py .../itacare/eco/6_final.v --level itacare
   PASS  python3 tools/reset_x_check.py --level itacare --netlist .../eco/6_final.v ...
   PASS  python3 scripts/check_floorplan.py --level itacare ... eco/6_final.def ...
   PASS  python3 scripts/supply_sources.py .../itacare/eco/6_final.def ...
   PASS  python3 scripts/check_no_reset.py .../itacare/eco/6_final.v ...
   PASS  make flat-timing FLAT_TOP=.../eco FLAT_DIR=build/checks/flat_eco
   PASS  make flat-drop DROP_TOP_DEF=.../eco/6_final.def ...

2. The ECO Level
================

The frozen check compared the ECO's routed DEF with the rebuilt release
top's:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
         ports, pins, pin_order, outline, placement, base_layers: 0 changes
         layer/TopMetal1, layer/TopVia1, layer/TopMetal2, layer/TopVia2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=198

The ECO stage's own log gave 69 spares used, 197 nets touched and 69 nets
added, 0 router violations and 0 antenna violations, and the layers
changed in the DEF as Metal1 to Metal5. The frozen check counts 198 nets
rerouted (201 in the working build of run 12, step h).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
         94 of 94 outputs, 2774 of 2774 registers' next states, clocks, resets,
         956 of 956 macro inputs proved equal to the synthesised netlist
   PASS  bench        15 of 15 items passed       (patched RTL; traffic: 0 errors)
   PASS  gatesim      20 of 20 items passed       (synthesized and final netlists,
                                                   every run from seed1, seed2, seed3, ones)
   PASS  faults       2 of 2 items passed
         eco_cell_moved: caught by frozen:placement: 1 changes: _0841_
         eco_clear_unconnected: caught by gatesim:final/test=traffic: fails from
         seed1, seed2, seed3, ones
   PASS  coverage     3 of 3 items passed         (lines 98.18%, branches 97.61%)
   PASS  mutants      2 of 2 items passed         (26 of 30, 18 of 20 in control)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2616 s
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed

In ``traffic`` on the patched RTL and on the ECO's netlist, lines n0 and c1
are cut until directions 0 and 3 lose sync, and direction 2 loses it about
230 symbols later. FRAME_STATUS reads 0x00020102 for each (in sync again,
one loss, ``sync_lost`` set). Four writes of FRAME_STATUS[0] took 134 core
cycles to acknowledge against 112 for four writes of JB_START. The run then
clears direction 0 through the northeast and direction 2 through the
southwest, shows that writes with bit 1 at 0 and a host reset in mid-traffic
keep the flags, that ``frame_enable`` at 0 keeps direction 3's, and that a
core reset clears every word; the first access after each reset is served
as the interface specification gives.

No mutant of this draw fell into the new logic. The survivors are those of
the release top's draw (sign-off seed), in the jitter buffer, a synchronizer,
the partition's transmit path and BIST, and the feedback filter's host port.

3. Timing Before and After
==========================

Worst slack in ns of every mode and corner, from the ``figures`` of the
release top's and the ECO level's ``report.json`` in this run.

.. table::

   =======  ======  =============  ===========  ===========  =======
   Mode     Corner  Check          Release 1.0  Release 1.1  Change
   =======  ======  =============  ===========  ===========  =======
   func     slow    setup          +1.071       +0.483       -0.588
   func     slow    hold           +0.536       +0.535       -0.001
   func     typ     setup          +2.350       +2.348       -0.002
   func     typ     hold           +0.339       +0.339       0.000
   func     fast    setup          +2.916       +2.917       +0.001
   func     fast    hold           +0.196       +0.196       0.000
   shift    slow    setup          +18.893      +18.896      +0.003
   shift    slow    hold           +0.152       +0.145       -0.007
   shift    typ     setup          +19.243      +19.245      +0.002
   shift    typ     hold           +0.124       +0.122       -0.002
   shift    fast    setup          +19.461      +19.462      +0.001
   shift    fast    hold           +0.065       +0.064       -0.001
   capture  slow    setup          +18.893      +18.896      +0.003
   capture  slow    hold           +0.152       +0.145       -0.007
   capture  typ     setup          +19.243      +19.245      +0.002
   capture  typ     hold           +0.124       +0.122       -0.002
   capture  fast    setup          +19.461      +19.462      +0.001
   capture  fast    hold           +0.065       +0.064       -0.001
   =======  ======  =============  ===========  ===========  =======

The functional setup path at the slow corner now runs from
``u_host.bus_addr[6]`` through the patch's decode to the flag
``spare_southwest_0_5_flop`` (run 12, step h). Timing across both levels
(``make flat-timing``, partition netlists with their parasitics):

.. table::

   =======  ======  =================  =================  =================  =================
   Mode     Corner  Setup, 1.0         Setup, 1.1         Hold, 1.0          Hold, 1.1
   =======  ======  =================  =================  =================  =================
   func     slow    +0.508             +0.441             +0.210             +0.210
   func     fast    +2.710             +2.710             +0.093             +0.093
   shift    slow    +18.861            +18.863            +0.209             +0.209
   shift    fast    +19.415            +19.416            +0.093             +0.093
   capture  slow    +18.861            +18.863            +0.210             +0.210
   capture  fast    +19.415            +19.416            +0.093             +0.093
   =======  ======  =================  =================  =================  =================

Other figures of both tops from the same reports: placed cells 18,844 and
cell area 344,819 um2 in both; wire length 1,365,183 um and 1,384,953 um;
vias 130,355 and 130,840; power 131.03 mW and 131.06 mW; sign-off drop
0.593% in both; flat drop 0.74% (VDD) and 0.79% (VSS) in both; registers
2,770 and 2,774; timed endpoints 21,446 and 21,474.

4. Project Checks on the ECO's Layout
=====================================

.. code-block:: text

   spare cells used             142   1,531 um2, left out of the counts below
   spare area                 5,746   um2 of 344,819 um2, 1.67% (at least 2.0%)
   worst distance             130.8   um, input263 (sg13g2_buf_1) to spare_southwest_0_7_flop
   cells over the limit           0   of 150 um
   spare inputs tied            506   of 506
   OPEN  spare_distance: spare area 1.67% of cell area, under 2.0%, listed in
         signoff/pending as spares:itacare_eco:unused_share
   PASS  scan_flush itacare: 4 chains shift the pattern after exactly their length
   PASS  reset_x itacare netlist: 32 signals known after reset
   PASS  scan chains   4 chains of 693, 695, 695, 691 registers
   PASS  supply_sources: 12 taps equal the sources of signoff/itacare_eco.toml
   PASS  no_reset: 78 registers, every reset pin tied inactive
   FLATDROP PASS VDD 0.74% VSS 0.79% (limit 2.00%)

The release top's chains are 693, 693, 693 and 691 registers; two of them
took two flags each. The 142 used spare cells are the 69 that the ECO
connected and the tie cells that tied only them.

5. Runs on the Same Build after Commit ac61f88
==============================================

``make mask-diff`` (added after the release run, and part of ``make
signoff`` from commit ``9adfb23``) compared the ECO's merged GDS with the
release top's, cell by cell, with routed vias counted as their parent's
shapes:

.. code-block:: text

   cells whose instances differ: none
   changed    8/0   Metal1             itacare 12.140 um2
   changed   10/0   Metal2             itacare 408.267 um2
   changed   10/22  Metal2 fill        itacare_DEF_FILL 6313.150 um2
   changed   19/0   Via1               itacare 7.180 um2
   changed   29/0   Via2               itacare 17.476 um2
   changed   30/0   Metal3             itacare 1662.906 um2
   changed   30/22  Metal3 fill        itacare_DEF_FILL 24040.160 um2
   changed   49/0   Via3               itacare 11.227 um2
   changed   50/0   Metal4             itacare 1812.698 um2
   changed   50/22  Metal4 fill        itacare_DEF_FILL 18536.163 um2
   changed   66/0   Via4               itacare 8.375 um2
   changed   67/0   Metal5             itacare 2817.158 um2
   changed   67/22  Metal5 fill        itacare_DEF_FILL 32876.240 um2
   PASS  mask_diff: changed layers are Metal1, Metal2, Metal2 fill, Metal3,
         Metal3 fill, Metal4, Metal4 fill, Metal5, Metal5 fill, Via1, Via2,
         Via3, Via4, all allowed; no cell added, removed or moved

Every other layer, the base layers, Metal1's fill, TopVia1, TopMetal1,
TopVia2, TopMetal2 and their fill among them, is unchanged, and so are the
partition's cells and the SRAMs.

Both ECO-level runs below ran side by side on run 13's build, at commit
``ac61f88``, with seven cores each, after ``make mask-diff``:
``signoff run signoff/itacare_eco.toml`` without flags, which compared the
figures with those just recorded, and the same with ``--release`` into a
folder of its own.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS itacare_eco: 33 passed; not applicable: rebuilt            (no flags)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS itacare_eco: 33 passed; not applicable: rebuilt            (--release)
         drc note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every item of both runs passed, with the figures of the recorded run
(setup +0.483 ns, hold +0.064 ns, 131.06 mW). The release bars do not
count the project's row in ``signoff/pending`` as open, since it names a
project check and no item of the sign-off command, so ``make signoff
SIGNOFF_FLAGS=--release`` holds the ECO level to the release bars as well.
Under ``--release`` the command leaves out the kit's extra DRC rules on a
level of over 10,000 cells, as it did at the partition and the release top
in the release run; the ECO level's runs without ``--release`` ran them and
passed.

5.1 Hand-off views of release 1.1
---------------------------------

``make views`` failed at first: the database path of the views (set with
``:=`` ahead of the ECO's results folder) came out empty, so the first
session stopped on ``/6_final.odb``. With the path set when the recipe runs
(commit ``9632cd1``), ``make views THREADS=8`` built the views from
the ECO's database and the ECO level's sign-off parasitics (the GDS is the
ECO's, 95,723,854 bytes), and ``make views-check THREADS=8`` read them back:

.. code-block:: text

   VIEWS PASS 123 port groups agree with sign-off within 2% of their clock period

6. Pictures
===========

``runs/images/itacare_eco.png`` is the whole ECO top.
``runs/images/itacare_eco_southwest.png`` and
``runs/images/itacare_eco_northeast.png`` draw the changed area of each
region: the rerouted nets and the cells on them only. The ECO stage of this
run wrote them.

7. Not Done
===========

* The whole ``make signoff`` was not run again on a clean clone of the
  commits after ``f2c0423``. They add the ECO level's recorded figures, the
  mask comparison and documents, and change no input of a layout; the
  ECO-level runs of section 5 were made on run 13's build.
* The unused spare share of the ECO level stays under 2% (section 4); it is
  listed in ``signoff/pending``.
