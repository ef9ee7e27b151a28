.. ============================================================================
.. r2-placement-g3.rst  Placement at three groups per pass
.. ============================================================================

==============================
r2 Placement at G = 3
==============================

The netlist of r1 was placed on the planned floorplan (macro rows north and
south in the west, 62% target density). Global placement ended with 3.28% of
its tiles overflowed and a design area of 13,460 um2 (58%). Every path group
closed except one, ahead of the clock tree:

.. code-block:: text

   group         endpoints   failing   WNS (ps)     TNS (ps)
   issue_inputs        513         1      -41.3        -41.3
   select              455         0      196.2          0.0
   accumulate         2068         0      524.0          0.0
   normalize          3170         0      172.2          0.0

The failing path starts at ``iss_valid`` (720 ps input delay) and ends at the
``iss_ready`` register after seven XOR levels, because the queue added the
accepted issue to a population count of the valid entries before comparing.

Fix
===

The queue now keeps two room flags (one and two free entries) in registers,
so ``iss_valid`` only selects between them, and the free slots of the next
issue are registered as well. The restructuring keeps the port behaviour, and
the bench traces before and after are identical. Run r3 shows the result.
