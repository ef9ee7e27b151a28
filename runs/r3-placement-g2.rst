.. ============================================================================
.. r3-placement-g2.rst  Placement at two groups per pass
.. ============================================================================

==============================
r3 Placement at G = 2
==============================

The RTL of commit dc41813 (two groups per pass, clock-gated datapath
banks, registered room flags in the queue) was synthesized to 48,255 cells and
placed on a die of 177.49 x 112.55 um, whose core of 18,697 um2 starts at
52.4% utilization ((6,046 um2 of cells + 3,745 um2 of macros) / 18,697 um2).
Scan flops were swapped in after the floorplan and the chains stitched after
global placement. Detailed placement ended at 10,371 um2 (55%), with 52,805
instances including 3,485 taps. The SLVT share was 3.6% of the cells.
Global routing of the placed design had no overflow on any layer (23.2% of
the resources used, M2 the busiest at 40.8%). Every group closed ahead of the
clock tree, with a worst hold slack of -5.9 ps that the tree step repairs:

.. code-block:: text

   group         endpoints   failing   WNS (ps)     TNS (ps)
   wakeup               16         0       34.5          0.0
   scan               6056         0       81.4          0.0
   issue_inputs        517         0       71.7          0.0
   load_inputs         138         0      356.2          0.0
   outputs             331         0      172.6          0.0
   select              499         0      226.5          0.0
   accumulate         2263         0      204.2          0.0
   normalize          2443         0       82.4          0.0
   round              1568         0      128.0          0.0

The table compares the worst setup slack of the groups that r2 had at risk.

=================  ===========  ===========
Group              r2, G = 3    r3, G = 2
=================  ===========  ===========
issue_inputs       -41.3        +71.7
wakeup             +33.0        +34.5
select             +196.2       +226.5
normalize          +172.2       +82.4
=================  ===========  ===========

The normalizer has the least margin of the datapath groups. Its paths were
not analysed further in this run. The placement
picture (``dfu_place.png``) colours the units. The queue sits in the west
band between the macro rows, the array in the centre, the normalizer and
rounder to the east, and the AHB side in the south-east.

Not run here: clock tree, routing, parasitic extraction and the sign-off
timing of both modes, so the slack above is an estimate before the tree.
