.. ============================================================================
.. r4-clock-tree.rst  Clock tree on the placement of r3
.. ============================================================================

==========================
r4 Clock tree at G = 2
==========================

The clock tree was built on the netlist of r3 with the committed constraints
(macro setup and hold checks both derated by 10%). The macro clock pins were
taken off the tree builder's macro tree and hung on the register tree, each
macro through its own buffer in its bank channel, and the constraints were
read again after the tree so that the port budgets follow it. Timing repair
then ran with a 15 ps hold margin at the slow and fast corners together.

.. code-block:: text

   group         endpoints   failing   WNS (ps)     TNS (ps)
   wakeup               15         0        8.5          0.0
   issue_inputs        518         0       19.2          0.0
   select              497         0       72.9          0.0
   accumulate         2338         0      139.1          0.0
   normalize          2443         0       55.0          0.0
   worst slack max 8.50
   worst slack min 6.15

The table compares the figures before and after the tree.

=====================  ==============  ==============
Figure                 r3, placed      r4, clock tree
=====================  ==============  ==============
Setup WNS (ps)         +34.5           +8.5
Hold WNS (ps)          -5.89           +6.15
Instances              52,805          57,559
Hold buffers           0               3,362
Area (um2)             10,371 (55%)    10,966 (59%)
=====================  ==============  ==============

The wakeup group lost most of its margin. The flow reports 224 ps of setup
skew across all ``clk`` registers, and hold repair inserted 3,362 buffers. The
causes of the three were not analysed in this run, and all three need a look
before routing.

Not run: routing, extraction and the sign-off timing of both modes, so the
slack above is the flow's estimate with placement parasitics.
