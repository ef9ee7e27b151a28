.. ============================================================================
.. r3-placement-g2.rst  Placement at two groups per pass
.. ============================================================================

==============================
r3 Placement at G = 2
==============================

The RTL of the trace reference (two groups per pass, clock-gated datapath
banks, registered room flags in the queue) was synthesized to 48,255 cells and
placed on a die of 177.49 x 112.55 um, whose core of 18,697 um2 starts at
52.4% utilization ((6,046 um2 of cells + 3,745 um2 of macros) / 18,697 um2).
Scan flops were swapped in after the floorplan and the chains stitched after
global placement. Detailed placement ended at 10,371 um2 (55%), with 52,805
instances including 3,485 taps, and every group closed ahead of the clock
tree:

.. code-block:: text

   group         endpoints   failing   WNS (ps)     TNS (ps)
   wakeup               15         0       49.4          0.0
   issue_inputs        516         0       39.5          0.0
   select              485         0      219.3          0.0
   accumulate         1707         0      803.7          0.0
   normalize          2439         0       83.8          0.0
   round              1567         0      133.1          0.0

The table compares the worst setup slack of the groups that r2 had at risk.

=================  ===========  ===========
Group              r2, G = 3    r3, G = 2
=================  ===========  ===========
issue_inputs       -41.3        +39.5
wakeup             +33.0        +49.4
select             +196.2       +219.3
normalize          +172.2       +83.8
=================  ===========  ===========

The normalizer has the least margin of the datapath groups. Its paths were
not analysed further in this run. The placement
picture (``dfu_place.png``) colours the units. The queue sits in the west
band between the macro rows, the array in the centre, the normalizer and
rounder to the east, and the AHB side in the south-east.

Not run here: clock tree, routing, parasitic extraction and the sign-off
timing of both modes, so the slack above is an estimate before the tree.
