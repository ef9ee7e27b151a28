.. ============================================================================
.. r15-release.rst  Release 1.1 run: both revisions in one make run
.. ============================================================================

========================================================
r15 Release 1.1: both revisions in one clean make run
========================================================

A fresh clone of commit f70ab32 beside the lock, with ``build/`` a link to
an empty folder, ran ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` from
14:42 UTC on 2026-12-22 on a newly installed machine of the same kind (15
cores, 48 GB). Nothing in the checkout or its build folder was changed by
hand while it ran, and no stage was started again by hand.

Commit f70ab32 differs from r14's commit 4022624 only in documents, run
records and pictures. Every flow file, constraint, RTL file and sign-off
configuration is the same, and so is the tool set.

The make run ended at 17:23 with every step passing:

.. code-block:: text

   SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF STEP signoff-run: PASS
   SIGNOFF STEP check-scan: PASS
   SIGNOFF STEP check-xprop: PASS
   SIGNOFF STEP check-layout: PASS
   SIGNOFF STEP mutant-answers: PASS
   SIGNOFF STEP pictures: PASS
   SIGNOFF PASS dfu-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF STEP signoff-run-rounding: PASS
   SIGNOFF STEP check-scan-rounding: PASS
   SIGNOFF STEP check-xprop-rounding: PASS
   SIGNOFF STEP check-layout-rounding: PASS
   SIGNOFF STEP traces: PASS
   SIGNOFF STEPS FAILED: base 0, rounding 0

The whole run took 2 hours 41 minutes (r14: 7 hours 3 minutes on the
earlier machine). It gave the same figures as r14 at every stage, and the
same sign-off figures for both revisions. Release 1.1 is made from it
(Driftwood-DFU Release Notes 1.1).


1 Flow
======

The stages ended at these times (UTC), as the result files give them. A CI
run (``.ci/run``, 4 threads, commit f70ab32) shared the machine from 14:42
to 14:54.

=============================================  ==========  ==========
Stage                                          Ended       Time
=============================================  ==========  ==========
Synthesis of both revisions, side by side      14:44       2 min
Floorplan and placement                        14:50       6 min
Clock tree                                     14:54       4 min
Global routing with repair                     14:59       5 min
Detailed routing, 8 threads                    15:42       43 min
Fill, extraction and final reports             15:43       1 min
Repair stage, first attempt (DRT-1231)         16:08       25 min
Repair stage, second attempt                   16:34       26 min
GDS of the repaired variant                    16:36       2 min
Rounding-mode ECO stage                        17:00       24 min
GDS of the ECO revision                        17:03       3 min
Sign-off steps of the base revision            16:55       19 min
Sign-off steps of the ECO revision             17:23       20 min
=============================================  ==========  ==========

The logs repeat r14's counts: 211 hold buffers at global routing, 211,721
vertical and 151,060 horizontal wires in track assignment, 17,026
violations after the detailed router's first pass and 0 at its end. The
repair stage found the one slew violation and no hold violation, and its
first attempt stopped where r14's had:

.. code-block:: text

   [INFO FLW-0951] eco_repair.tcl: 2 nets routed again
   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0199]   Number of violations = 340.
   [ERROR DRT-1231] Pin _85519_/SI does not have access point
   [INFO FLW-0957] eco_repair.tcl: attempt 1 stopped with DRT-1231; the stage runs again, also routing the nets of: _85519_/SI

The second attempt routed three nets again and ended with no violation, as
in r14. The ECO stage removed 13 gates of the old increment cone, added 19,
routed 32 nets again and ended with no violation in its first attempt. So
the router's stop on ``_85519_/SI`` repeats on another machine and at
another speed: it follows from the database and the thread count, not from
the machine.

The MD5 sums of r14's databases were not kept, so r15's databases are
compared with r14's through their figures only (section 2). r15's sums are
kept here for the next run:

.. code-block:: text

   7d5387bbbc82e917b82215c971a82df6  base/1_2_yosys.v
   07b8f3f30982ae41e93506d69415e5a2  base/3_place.odb
   d740315d7103a7ae8e9540017a1bfdce  base/4_cts.odb
   0be0ccc023f4c5bdc13062169bd7e5b9  base/5_1_grt.odb
   9cc4909fe0b840844141f9f2a8d0e93e  base/5_route.odb
   f7baa1a531efdab2523986befcc760b1  base/6_final.odb
   eb6397e480f64e471c10ba13248275fe  base/6_final.v
   4d9e50ba010f20e04e024d2833952588  repair/6_final.odb
   4f98fbd49aec1bb4a95318666406bd69  repair/6_final.v
   13b632d203b20a02a375fc30927cdc89  rounding/6_final.odb
   73e27c8bdc63f18de5379a1c0ad0fdbf  rounding/6_final.v

The layout and congestion pictures of ``make pictures`` are byte-identical
to r14's, which are committed as ``runs/dfu_final.png`` and
``runs/dfu_congestion.png``.


2 Sign-off
==========

Sign-off's figures of both revisions, from the reports of the two
``signoff run`` steps within ``make``, equal those of r14 (its record,
section 5) to every digit that record gives:

==================================  =========================  =========================
Figure                              r15 base                   r15 ECO
==================================  =========================  =========================
Setup slack, func SS (TT, FF)       +9.57 ps (+107, +162)      +9.36 ps (+108, +163)
Hold slack, func FF (SS, TT)        +7.20 ps (+34.1, +20.8)    +7.08 ps (+34.8, +21.0)
Setup slack, shift SS               +4,371 ps                  +4,372 ps
Port registers from the mean, SS    29.1 ps                    29.1 ps
Clock-pin slew at TT, worst         25.1 ps                    25.1 ps
Placed cells                        53,125                     53,131
Cell area (um2)                     7,005                      7,006
Wire length (um)                    355,347                    355,406
Power at SS (estimate)              120.90 mW                  120.90 mW
Static IR drop at SS (estimate)     12.5 mV (2.0%)             12.5 mV (2.0%)
ECO instances                       n/a                        19
==================================  =========================  =========================

The worst port register of ``clk`` at SS is ``queue.slot[6].store_id[1]``
in both revisions, as in r14.

After the release steps (section 3), ``make timing-report-final`` and
``make clock-report-final`` ran on r15's repaired base. At commit f70ab32
the by-group report read the flow's constraints alone, in which the scan
enable stays free so that the shift paths get their hold repair. Its scan
group then read -25.4 ps at SS on 58 endpoints: the path from the
``scan_en`` port to the scan flops' SE pins, timed at the 1111 ps core
clock with half the period as input budget. Sign-off's func mode holds
``scan_en`` at 0 (``dfu_func_scan_off.sdc``), and its shift mode times the
scan enable at the 100 MHz test clock (+4,371 ps). Every other group read
r14's figures. Commit a42cec5 makes the target read
``dfu_func_scan_off.sdc`` after the flow's constraints, as sign-off's func
mode does. Run again with it, the report gives the scan group +255.9 ps at
SS, and every group's setup and hold equal r14's table (r14's record,
section 4); the worst setup is +9.0 ps (wakeup) and the worst hold +7.2 ps
at FF (pack). The clock report lists no port flop more than 30 ps from
the mean clock arrival at SS. The 14 entries it lists beyond 30 ps are clock
gates whose enables come from ports, 46.7 to 104.5 ps before the mean
(``register_file.load_gate`` the earliest); sign-off's ``clocks`` check,
whose worst of 929 port registers is 29.1 ps, does not count them among its
port registers. Their enables' paths are timed in the issue and load input
groups above (+41.8 and +135.1 ps).


3 Release steps
===============

After ``make -j2 signoff``:

- ``make handoff handoff-rounding NUM_CORES=4`` (17:24 to 17:27) wrote the
  views of both revisions from r15's final databases and sign-off
  extractions. ``scripts/check_views.py`` passed on each folder (10 views
  and 2 trace comparisons; 12 files match ``SHA256SUMS``; outline, 589 pins,
  619 shapes and their labels agree between abstract and layout; 587 pins
  agree between abstract and pin order; netlist, timing models and
  parasitics carry the 587 signal pins). The two revisions' LEF and
  pin-order files are byte-identical. In the SS model, the clock insertion
  of ``clk`` reads 239 to 372 ps on the rising edge (min and max clock tree
  path arcs).
- So that ``runs/signoff.csv`` holds the released figures, each revision
  was judged once more with ``signoff run --record``, each from its own
  second checkout of commit f70ab32 beside the lock, reading r15's work
  folder (``-D flow=``). The ECO revision's first such run stopped with an
  error in ``macros`` (``there is no file build/eco/rtl/dfu_sync.sv``): its
  checkout had no patched ECO RTL, which ``make eco-rtl`` writes and the
  ECO configuration reads. After ``make eco-rtl`` in that checkout (its
  files equal those of r15's), the run was started again. Both runs passed:

  .. code-block:: text

     SIGNOFF PASS dfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS dfu-rounding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  (``record`` is not applicable while it records.) Their figures equal
  those of the runs within ``make``. ``runs/signoff.csv`` now holds the
  base revision's rows from the first checkout and the ECO revision's from
  the second: both revisions' figures from r15, in place of r12's.
- Each revision was then judged with ``signoff run --release`` from the
  same checkouts, each with its own ``--out`` and 6 cores (18:13 to
  18:26), so that an open item would fail. Both passed with the release bars
  applied (``release`` true in each report), and ``record`` compared each
  run with the figures just written:

  .. code-block:: text

     SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS dfu-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults


4 What r15 leaves open
======================

- Each change on the routed database is still routed as a full router pass
  over the block, and the repair stage's first attempt stops with
  ``DRT-1231`` on ``_85519_/SI`` in every run of this flow (r13, r14, r15);
  the stage's second attempt routes clean. On this machine a pass takes
  about 25 minutes at 8 threads. Why the router repeats the whole block was
  not looked into in its sources.
- The 0.6 ps between ``flow/report_groups.tcl`` and sign-off on the wakeup
  path, and the 0.12 ps of hold between the revisions, were not traced
  (r14's record, sections 4 and 5).
