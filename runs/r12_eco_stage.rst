.. ----------------------------------------------------------------------------
.. r12_eco_stage.rst    Release 1.1: the ECO stage on the routed top
.. ----------------------------------------------------------------------------

====================================
Run 12: ECO Stage of Release 1.1
====================================

The ECO stage (``make eco-itacare``) takes the rebuilt routed top of
release 1.0, whose routed DEF is byte for byte that of run 09, and adds the
sticky sync-loss flag of release 1.1 with spare cells only. Each attempt
below was judged by ``signoff run signoff/itacare_eco.toml --only
frozen,slack,electrical`` (and ``equiv`` where the patch changed), each in
a folder of its own. Setup is the worst over all modes and corners, which
was the functional mode at the slow corner each time. Hold was read at
steps g and h, +0.066 ns in both (shift and capture at the fast corner, the
release's own figure). The frozen check ran at steps a, g and h and found
0 cells added, removed or moved each time.

1. Attempts
===========

.. table::

   ====  ===============================================  ===========  ==========  ======  ===========  ====================
   Step  Change                                           Spares used  Nets        Setup   Electrical   Frozen layers
                                                                                   ns
   ====  ===============================================  ===========  ==========  ======  ===========  ====================
   a     Patch decodes bus_addr[15:4] itself (44 + 19     69           214         -0.797  pass         TopMetal2, TopVia2
         gates), nearest spares                                        rerouted
   b     Taps the register file's level and offset        59           179         +0.123  pass         TopMetal2, TopVia2
         decodes (34 + 19 gates)                                       touched
   c     A spare buffer on every net over 200 um, from    89           239         -1.119  2 slew, 1    --
         any group                                                     touched             capacitance
   d     Buffers only from the driver's own group, nets   66           193         +0.256  pass         TopMetal2, TopVia2
         over 300 um                                                   touched
   e     Weakest drivers buffered first                   66           193         +0.886  pass         TopMetal2, TopVia2
   f     Taps off the two acknowledges on TopMetal1,      68           195         --      --           --
         routing held to Metal5                                        touched
   g     Same taps, routing on the flow's layers          68           195         +0.036  pass         TopMetal1, TopVia1,
                                                                       touched                          TopMetal2, TopVia2
   h     Gates moved and swapped among spares of their    69           197         +0.483  pass         TopMetal1, TopVia1,
         kind while the patch's wire shrinks                           touched                          TopMetal2, TopVia2
   ====  ===============================================  ===========  ==========  ======  ===========  ====================

2. What decided each step
=========================

**a.** The worst path ran from ``u_host.bus_addr[4]`` through ten spare gates
to the flag of direction 2, 0.80 ns short. The register outputs drove
186 fF (0.96 ns slew), and each gate of the decode sat in another spare
group, since a group holds one gate of each kind. Equivalence with the
patched RTL passed (6 of 6 items), so the logic was right and the wire
was the cost.

**b.** The released register file already decodes ``bus_addr[15:12] == 0``
(``u_regs._0361_``) and ``bus_addr[11:4] == 0`` (``u_regs._0348_``).
Tapping them took ten gates off the southwest patch and the path from
ten to eight spare gates.

**c.** Buffers taken from the nearest free group, often 150 um from the gate
that they serve, added a second long wire: an ``o21ai_1`` drove a buffer
in another group at a slew of 2.70 ns (limit 2.507), and
``u_host.bus_addr[0]`` drove 316.6 fF (limit 300).

**d. and e.** A buffer is taken only from the driving gate's own group, and the
``o21ai_1`` gates, the weakest kind, come first: the 1.23 ns stage of the
``o21ai_1`` that drove 83 fF towards the flag of direction 2 went.

**f.** Two nets that the patch tapped, the acknowledges of ``u_trx_n0`` and
``u_trx_c1``, were routed on TopMetal1 in the release, so rerouting them
changed TopMetal1. The patch now taps the released decodes of them
(``u_bus_ne._212_``, ``u_regs._0399_``) instead. Holding the routing to
Metal5 left 182 shorts, most over the partitions, where nets that the
router moved aside need the TopMetal1 lanes; keeping the old wires of
the two nets left 191. Both were dropped.

**g.** With the flow's layers and the new taps, no rerouted net touches
TopMetal1, and the frozen check holds TopMetal1 and TopVia1 as well (10
of 10 items). The new spare choice lengthened the worst path again.

**h.** Moving and swapping gates by the patch's half-perimeter wire (southwest
13,335 um, northeast 7,097 um) shortened the zig-zag of the worst path.
This is the ECO of release 1.1; its sign-off is run 13, in which the
frozen check counted 198 nets rerouted on a clean build.

3. The ECO as landed (step h)
=============================

.. code-block:: text

   PASS  eco_plan: 69 spares, 197 nets touched
   ECO: detailed route left 0 violations
   [INFO ANT-0002] Found 0 net violations.
     nets rerouted             197   of 18,978 nets
     layers changed         Metal1 Metal2 Metal3 Metal4 Metal5
   PASS  frozen       10 of 10 items passed
           pass layer/TopMetal1: 0 changes
           pass layer/TopVia1: 0 changes
           pass layer/TopMetal2: 0 changes
           pass layer/TopVia2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=201

The flags are ``spare_northeast_0_2_flop`` and ``spare_northeast_0_4_flop``
(directions 0 and 1), ``spare_southwest_1_2_flop`` and
``spare_southwest_0_5_flop`` (directions 2 and 3), each on an ungated leaf
of the core clock (root ``_0741_``, after the clock select), its region's
reset and a scan enable net, each net then at 8 loads or fewer. Each is
stitched between two registers of the core clock whose link it cuts; the
top's chains grow from 693, 693, 693 and 691 registers to 693, 695, 695 and
691 (floorplan check of run 13, in its order).

The changed area of each region, the rerouted nets and the cells on them
only, is drawn in ``runs/images/itacare_eco_southwest.png`` and
``runs/images/itacare_eco_northeast.png`` (``make eco-itacare`` writes
them).

4. Not done
===========

The spare choice is by wire length, not by timing: the worst path still has
two ``o21ai_1`` gates driving 58 to 67 fF without a buffer, since the
buffers of their groups serve other nets. No timing-driven remapping was
tried.
