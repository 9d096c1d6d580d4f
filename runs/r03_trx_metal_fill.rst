.. ----------------------------------------------------------------------------
.. r03_trx_metal_fill.rst    Metal fill of the partition to the rule deck
.. ----------------------------------------------------------------------------

==========================================
Run 03: Partition Metal Fill and Density
==========================================

The first filled GDS of the partition used the platform's fill rules. The
kit's density deck (run on the filled GDS with the rest of the DRC) found
Metal2 to Metal5 below the 35% global minimum, and eight 800 um windows of
Metal2 below the 25% local minimum.

.. code-block:: text

   Metal2     Density % = 22.99%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 26.48%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 28.04%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 32.47%  [Min = 35.00%,  Max = 60.00%]
   M2Fil.h    window (400,0)-(1200,800): ratio 19.495, limit 25.000 (min)

The platform's rules keep a fill shape 1.0 um from other metal and 1.2 um
from the next shape, and place only 5 x 2 um shapes. Between the signal
routes of the datapath such a shape rarely fits, so fill went almost only
into the empty margins, and the SRAMs and the routed band stayed near the
density of their own wiring.

The partition now has its own rules (``flow/trx/metal_fill.json``). They
keep the deck's spacings, 0.42 um to other metal (MFil.c) and 0.6 um between
shapes (MFil.b), and add 3 x 2 and 2 x 2 um shapes for narrow gaps. The
fill also keeps 0.42 um from the partition's edge, so that the top's wires
in the channels stay clear of it.

TopMetal2 is no longer filled in the partition. The specification has the
top's TopMetal2 straps cross the partitions and land on their TopMetal1
supply pins, so fill there would short those straps. The stock fill had
also given the partition's abstract an obstruction over the whole
TopMetal2 layer, which would have cut the top's straps at every partition.

The table below gives the global densities with the stock rules and with
the partition's own, the latter on the final GDS of run 02.

.. table::

   ==========  ==========  ==========  ==============
   Layer       Stock fill  Own rules   Deck limits
   ==========  ==========  ==========  ==============
   Activ       40.32%      40.35%      35% to 55%
   GatPoly     26.46%      26.52%      at least 15%
   Metal1      41.09%      41.42%      35% to 60%
   Metal2      22.99%      36.45%      35% to 60%
   Metal3      26.48%      38.19%      35% to 60%
   Metal4      28.04%      44.09%      35% to 60%
   Metal5      32.47%      50.40%      35% to 60%
   TopMetal1   37.00%      36.90%      25% to 70%
   TopMetal2   46.93%      0.00%       25% to 70%
   ==========  ==========  ==========  ==============

The density deck now reports one marker, TM2.c (TopMetal2 below 25%), which
the partition cannot clear while the top's straps cross it. It can be
cleared either by checking TopMetal2 density at the top only, where the top
fills TopMetal2 around its straps, or by moving the top's straps into lanes
that the partition leaves free of its own TopMetal2 fill, symmetric about
the partition's middle so that every orientation of the four instances
keeps them. Either way is a change of the specification's power plan and is
left open.

On the earlier RTL, the extra capacitance of the closer fill took the
extracted setup slack of the final layout from 0.609 to 0.574 ns at the slow
corner, and hold at the fast corner from 0.080 to 0.090 ns. No local window
is now below its minimum on any layer.
