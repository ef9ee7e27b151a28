.. ============================================================================
.. r1-first-synthesis.rst  First synthesis and the choice of G
.. ============================================================================

==================================
r1 First synthesis and choice of G
==================================

The first full synthesis ran with three multiplier groups per pass (G = 3),
ASAP7 LVT flops with LVT and SLVT logic, the slow corner and the flow's
``-noabc`` mapping, before the datapath had clock gates. Yosys reported:

.. code-block:: text

       78771 1.27E+04 cells
        6663 1.94E+03   DFFHQNx1_ASAP7_75t_L
          16 3.67E+03   fakeregfile_64x64
   Chip area for module '\dfu': 12719.427400

The plan expected about 37,000 logic cells before scan, clock tree and repair.
The unit syntheses gave the cause: the array alone mapped to 27,596 cells at
G = 3 (18,521 at G = 2, 33,809 at G = 4), and the normalizer to about 22,000,
over twice the planned 9,000, mainly in the 23 column adders and the
radix-1000 to BCD conversion.

Decision
========

G sets the size more than any other parameter, and the requirement is the G
that comes nearest to 50,000 placed cells. With the placed count above the
synthesized count at every G, G = 2 is the nearest, so ``MUL_GROUPS`` was set
to 2 before the first verified RTL was recorded. A multiply is then granted
every 6 cycles and written back 19 cycles after its grant.

Datapath clock gates then replaced about 4,400 enable multiplexers. The table
compares the flow's synthesis before and after, both at G = 2.

=========================  ==========  =========
Synthesis at G = 2         Cells       Area (um2)
=========================  ==========  =========
Enabled registers          58,035      10,431
Clock-gated banks          48,255      9,670
=========================  ==========  =========

Areas include the 3,745 um2 of the 16 macros.
