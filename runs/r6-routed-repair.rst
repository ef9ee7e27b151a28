.. ============================================================================
.. r6-routed-repair.rst  Slew repair on the routed layout of r5
.. ============================================================================

==============================
r6 Repair on the routed layout
==============================

The two slew misses of r5 were repaired on its routed database by
``make eco`` (``flow/eco_repair.tcl``), into the flow variant ``repair``,
which ``signoff/dfu.toml`` now judges. The stage reads the final extraction
of r5, which gave exactly the slews that sign-off reported, removes the
fillers, and then:

- runs repair_design at a 10% slew margin: 22 slew misses found, 5 cells
  resized and 18 buffers inserted on 20 nets;
- gives each leaf clock net whose flop clock pins exceed 50 ps at SS a tree
  buffer at the middle of those flops: 7 nets, 30 flops, all of them repack
  and store-data registers in or beside the macro channels of copy A;
- legalizes with every unchanged cell locked, destroys the wires of the 66
  nets that touch a new, resized or moved cell, and routes them again, then
  puts the fillers back.

Detailed routing after the repair took 1,360 violations down to none in
seven passes, with no antenna violation. The stage took 80 minutes at 8
threads. The whole ``signoff run --record`` then ended ``SIGNOFF PASS`` with
28 checks passed, and wrote ``runs/signoff.csv``.

=================================  =============  =============
Figure                             r5             r6
=================================  =============  =============
Setup slack, func SS               +9.4 ps        +9.2 ps
Hold slack, func FF                +6.5 ps        +7.3 ps
Clock-pin slew at TT, worst        143.8 ps       38.0 ps
Pins over the data slew limit      50 (SS)        0
Port registers from the mean       35.8 ps        53.8 ps
Placed cells                       54,600         54,625
Cell area (um2)                    7,154          7,158
Wire length (um)                   355,210        354,364
Power at SS (estimate)             120.9 mW       120.9 mW
=================================  =============  =============

The tree buffers delayed the store-data registers, which drive ``st_data``,
so the port registers now stand 53.8 ps from the mean clock arrival against
the 55.6 ps that sign-off allows. A later repair should take the buffer from
one tree level higher instead, or place it so that its delay replaces the
detour's. The project's checks pass on the repaired layout: every chain
shifts, no control output is unknown after any reset, the SLVT share is 4.0%
and ``dfu`` is one flat level.
