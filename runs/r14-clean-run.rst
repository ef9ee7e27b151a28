.. ============================================================================
.. r14-clean-run.rst  Clean-checkout run of both revisions in one make run
.. ============================================================================

==========================================================
r14 Clean-checkout run of both revisions in one make run
==========================================================

A fresh clone of commit 4022624 beside the lock, with ``build/`` a link to an
empty folder, ran ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` from 01:02
UTC on 2026-12-22. Nothing in the checkout or its build folder was changed
by hand while it ran, and no stage was started again by hand.

Commit 4022624 has the flow of r13 (the tree stage of commit 795cc53 and
the repair stage's router retry of commit 7bd3c4d). Its only change to the
build is in the Makefile: with ``-j2`` the base revision's sign-off steps
run while the rounding-mode ECO revision is built, and the ECO revision's
synthesis runs beside the base flow. Each ORFS call and each step stays a
serial make. No stage's inputs changed, and the databases came out
byte-identical to r13's (section 1).

This record was first written while the run went on. At 06:20 the
repaired base (the base revision) had been written, byte-identical to
r13's, after the repair stage's automatic second attempt; the base
revision's sign-off steps and the rounding-mode ECO stage were running.


1 Flow to the routed base
=========================

The stages ended at these times (UTC), as the result files and logs give
them. A CI run (``.ci/run``, 4 threads, commit 4022624) shared the machine
from 01:03 to 01:29, and a second (commit 74ddb33) during the repair
stage's first attempt, from 04:10 to 04:35.

=============================================  ==========  ==========
Stage                                          Ended       Time
=============================================  ==========  ==========
Synthesis of both revisions, side by side      01:05       3 min
Floorplan and placement                        01:20       15 min
Clock tree                                     01:27       7 min
Global routing with repair                     01:43       16 min
Detailed routing, 8 threads                    03:49       126 min
Fill, extraction and final reports             03:56       7 min
Repair stage, first attempt (DRT-1231)         05:00       64 min
Repair stage, second attempt                   06:14       74 min
GDS of the repaired variant                    06:20       6 min
=============================================  ==========  ==========

The synthesized netlist, the placed database, the clock-tree database, the
globally routed database, the detailed-routed database, the final database
and the final netlist of the base are byte-identical to r13's (MD5 of
``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_route.odb``, ``6_final.odb`` and ``6_final.v`` compared). The final
extraction differs from r13's only in its date line. So every figure of
r13's sections 1 and 2 holds for r14 as well: the tree stage removed
``delaybuf_26_clk`` and ``delaybuf_25_clk`` from the ungated branch (branch
2.2 ps before the mean), global routing ended without overflow with 211
hold buffers inserted, and the detailed router ended with no violation.


2 Repair stage
==============

The repair stage read the final extraction, found the same net within its
3% slew margin as in r13 and no hold miss, inserted one buffer and routed
two nets again. Its router session over the whole block stopped where
r13's had:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0951] eco_repair.tcl: 2 nets routed again
   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0199]   Number of violations = 340.
   [ERROR DRT-1231] Pin _85519_/SI does not have access point
   [INFO FLW-0957] eco_repair.tcl: attempt 1 stopped with DRT-1231; the stage runs again, also routing the nets of: _85519_/SI

The stage then ran again by itself in a new session (the retry of commit
7bd3c4d), with the scan-in net of ``_85519_`` routed again as well.

The second attempt made the same repair, routed three nets again and went
through the same passes as r13's resumed stage, without the error. Its
router ended with no violation after 66 minutes:

.. code-block:: text

   [INFO FLW-0954] eco_repair.tcl: attempt 2 routes _03628_ again, the net of _85519_/SI
   [INFO FLW-0951] eco_repair.tcl: 3 nets routed again
   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0199]   Number of violations = 340.
   [INFO DRT-0199]   Number of violations = 339.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The stage wrote the repaired database at 06:14 and its GDS at 06:20. The
repaired database and its netlist are byte-identical to r13's (MD5 of
``6_final.odb`` and ``6_final.v``; the GDS files differ in their time
stamps), so r13's account of the repair holds: one cell added,
``load_slew7709`` (``BUFx2_ASAP7_75t_SL``) on a register-file write-data
net, no clock buffer, and no sink moved by the clock-slew step.

Each attempt's router session repeats pin access, reads the guides of every
net (465,485) and repeats track assignment over the whole block, with the
same wire counts as the flow's own detailed routing (211,718 vertical and
151,056 horizontal wires in its first pass, 211,721 and 151,060 in the
flow's). Its first optimization pass then takes about 24 minutes, as long
as the flow's (31 minutes), and ends with 380 violations where the flow's
ended with 17,026. So a change on the routed database is routed as a full
pass of the router over the block and not as a change to a few nets (the
far smaller count suggests that the pass starts from the existing wires); that is why each attempt takes about an hour.
Why the router does so was not looked into in its sources.


3 Rounding-mode ECO
===================

The ECO stage began at 06:20 on the repaired base and found the same cone
as in r12 and r13 (18 gates in the old cone, 13 removed, 19 added, 32 nets
routed again). It was routing at the time of this section.


4 Sign-off
==========

The base revision's sign-off steps began at 06:20, while the ECO stage
routed. ``signoff run signoff/dfu.toml`` (6 cores) ended at 06:45:

.. code-block:: text

   SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF STEP signoff-run: PASS

Every figure in its report equals r13's on the repaired base (the two
reports' figures compared, all but the RTL simulation's run time).


5 Before and after
==================

To follow from the run's sign-off reports.


6 What r14 leaves open
======================

- The run had not ended when this section was written.
