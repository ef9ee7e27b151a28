.. ============================================================================
.. r18-release-2.0.rst  Release run of 2.0
.. ============================================================================

===================================================
r18 Release run of 2.0
===================================================

Run r18 is the release run of 2.0. It was made with ``make -j2 signoff
NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 25c96c5 with an
empty build folder, from 21:56 UTC on 2026-12-23, and took 148 min 6 s
(peak resident memory 20.5 GB). The clone stayed at that commit for the
whole run, so every flow stage and every step ran at one commit. That
commit holds the figures recorded from run r17 in ``runs/signoff.csv``, and
its RTL, constraints and flow are those of r17: the commits after 11a414d
change the bench and its make rules, the trace rules, documents, run
records and the ECO's ``[frozen]`` exceptions, none of them an input of a
flow stage.


1 Flow
======

Every stage ran from an empty build folder. The repair stage and the ECO
stage ended as in r17: the repair routed clean in its first attempt, and
the ECO stage removed the same thirteen gates, stopped once with
``DRT-1231`` on the same pin, and routed clean in its second attempt:

.. code-block:: text

   [INFO FLW-0951] eco_repair.tcl: 2 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0962] eco_rounding.tcl: 17 gates in the old cone, 13 of them removed
   [INFO FLW-0965] eco_rounding.tcl: 20 gates added at 149.86 86.66 um
   [ERROR DRT-1231] Pin array.col_carry\[151\]$_DFF_P_/SE does not have access point
   [INFO FLW-0977] eco_rounding.tcl: attempt 1 stopped with DRT-1231; the stage runs again, ...
   [INFO FLW-0974] eco_rounding.tcl: attempt 2 routes net5215 again, the net of array.col_carry\[151\]$_DFF_P_/SE
   [INFO FLW-0967] eco_rounding.tcl: 34 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The final databases of both revisions were written out as DEF with
OpenROAD's ``write_def``, beside r17's, and each pair is byte-identical.
The GDS files differ from r17's in their bytes only, since a GDS carries
the date it was written.


2 Sign-off
==========

Every step passed, ``record`` included:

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

Sign-off's ``report.json`` of each revision was compared figure by figure
with r17's. Every figure is the same, and the only differences are the RTL
simulation time, the paths of the build folder, the hashes of the
databases and GDS named as inputs, and the ``lock`` check's count: the
locked files now include the bench, and sign-off found 0 of 21 missing or
changed, where r17 counted 17. The figures of r17's record (section 4)
therefore stand for r18: setup +19.6 ps (base) and +19.8 ps (ECO) at SS,
hold +3.5 ps and +3.0 ps at FF, 47.5 mW at SS for the workload, 4.4 mV of
static IR drop, 52,404 and 52,411 placed standard cells, and a die of
177.506 x 112.561 um. Power, IR drop and every path through a macro rest on
the macros' typical-only model and are estimates.

The layout and congestion pictures that ``make pictures`` wrote are
byte-identical to the committed ones.


3 Hand-off views
================

``make handoff handoff-rounding NUM_CORES=8`` ran in the same clone after
the make run (00:36 to 00:44 UTC on 2026-12-24), from r18's final databases
and the extractions of its sign-off runs. ``scripts/check_views.py`` and
``scripts/check_view_timing.py`` passed on both folders, and every port
group and end point of the plain SDC views read sign-off's slack within 1
ps in both modes at SS and FF. The LEF, netlist, Liberty, SDC and pin-order
files of both revisions are byte-identical to r17's. The SPEF files differ
from r17's in their date line, and the trace files in the commit and paths
that they name.


4 What r18 leaves open
======================

- Hold at FF is +3.0 ps in the ECO revision, the thinnest margin of the
  block.
- No layout is made at G = 4.
- Why the hold buffers fell from 1,780 (r16) to 1,575 and the TT
  clock-pin slew rose from 24.5 to 30.1 ps was not traced.
