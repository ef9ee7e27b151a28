.. ============================================================================
.. r7-clean-checkout.rst  make signoff from a clean checkout
.. ============================================================================

==================================
r7 Sign-off from a clean checkout
==================================

A fresh clone of commit 87e6332 with an empty ``build/`` ran ``make signoff
NUM_CORES=8`` to its end on one machine with nothing else of size running
for most of it. The run rebuilt synthesis, floorplan, placement, clock tree,
routing, the final stage and GDS, the repair on the routed database (variant
``repair``), and then ran ``signoff run signoff/dfu.toml`` and the project's
scan, reset and layout checks. Every step passed and make exited 0.

.. code-block:: text

   SIGNOFF PASS dfu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF STEP signoff-run: PASS
   SIGNOFF STEP check-scan: PASS
   SIGNOFF STEP check-xprop: PASS
   SIGNOFF STEP check-layout: PASS

``lock`` is not applicable in a clone that stands alone, as in CI. The
repair stage made the same changes as in r6: seven leaf clock nets buffered
(30 flops) and 66 nets routed again, with no router or antenna violation. The
sign-off figures equal those of r6 to the last digit that ``runs/signoff.csv``
holds, and ``record`` passed against that file.

=================================  =============  =============
Figure                             r6             r7
=================================  =============  =============
Setup slack, func SS               +9.239 ps      +9.239 ps
Hold slack, func FF                +7.325 ps      +7.325 ps
Clock-pin slew at TT, worst        38.0 ps        38.0 ps
Port registers from the mean, SS   53.8 ps        53.8 ps
IR drop at SS (estimate)           12.5 mV        12.5 mV
Power at SS (estimate)             120.94 mW      120.94 mW
Synthesized cells                  48,175         48,175
Wire length (um)                   354,364        354,364
=================================  =============  =============

The stage times below are from the flow's logs, at 8 threads. Detailed
routing is most of the run.

=============================  ===========
Stage                          Time
=============================  ===========
Synthesis                      2 min
Floorplan and placement        10 min
Clock tree                     7 min
Global route                   11 min
Detailed route                 101 min
Final stage and GDS            4 min
Repair on the routed database  70 min
Sign-off run                   23 min
Own checks                     7 min
Whole run                      about 4 h
=============================  ===========

The repair stage's own detailed route revisits every region of the block in
its first pass, which is why 66 nets took over half an hour. Nothing in this
run was tuned or changed. The rounding-mode ECO revision was not part of
commit 87e6332, so this run did not build or judge it.
