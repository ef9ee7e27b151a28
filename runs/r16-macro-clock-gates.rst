.. ============================================================================
.. r16-macro-clock-gates.rst  First full run with the macro clock gates
.. ============================================================================

===================================================
r16 First full run with the macro clock gates
===================================================

Run r16 is the first run of the RTL that clocks each register-file macro
only in a cycle in which it reads or writes (commit 0cdca3b, Driftwood-DFU
Specification, section 6). Release 1.1 (run r15) drew 120.9 mW at SS on the
workload, 111.6 mW of it in the macros, because every macro clock pin took
the ungated core clock. Run r16 gives 47.6 mW in the base revision
and 47.6 mW in the ECO revision, against the goal of 55 mW in both
sign-off configurations.

The run was made in the development checkout, with its build folder, from
synthesis at 02:47 UTC on 2026-12-23. It is not a clean-checkout run. Three
faults stopped it, each was fixed in the flow, and the run was continued
from the stage that the fix changed:

========  ==================================================  ==================================
Stopped   Cause                                               Fix, restarted from
========  ==================================================  ==================================
06:06     Repair stage: the third attempt routed clean and    Commit 66ce039; the make run
          wrote its database, then the waiting first session  continued from the written
          failed on its script, which had been edited         database
          meanwhile
06:13     ECO stage: a kept hold buffer in the old cone       Commit c8da18d; ECO stage
          feeds a scan input through an unnamed net
          (``FLW-0969``)
06:20     Sign-off ``electrical``: nine pins of the           Commit a93fcfb; repair stage and
          ``scan_mode`` net at 358 ps of slew against 320 ps  every stage after it
========  ==================================================  ==================================

The final figures are from commit 4fbd9ef, whose flow and RTL a clean
checkout rebuilds. The stages up to the routed base ran at commit 0cdca3b,
whose RTL and flow scripts up to routing are those of 4fbd9ef.


1 Clock tree
============

The 16 macro gates (a read and a write gate for each bank of each copy) are
set aside before the tree is built, as the macro clock pins were, and placed
in their bank channels afterwards. Three placements of the gates were tried
at the clock-tree stage and judged with placement parasitics at SS, against
the flow of release 1.1 rebuilt on the same machine (run r15b, section 7):

=====================================  ============  ============  ============  ============
Tree stage                             Macro clock   Hold buffers  Read address  Read gate
                                       pin, max      after repair  setup         enable setup
=====================================  ============  ============  ============  ============
Release 1.1 flow (r15b)                342-370 ps    1,719         +126.0 ps     n/a
Gate drives the two pins, fed at the   459 ps        2,335         +24.5 ps      +212.4 ps
leaf level
Gate and buffer, fed at the leaf       360-374 ps    1,862         -4.5 ps       +213.2 ps
level
Gate and buffer, fed one level above   333-336 ps    1,368         +85.8 ps      +158.6 ps
the leaf (kept)
=====================================  ============  ============  ============  ============

Driving the two macro pins (52 fF) and its wire, the ICGx2 gate gave them
319 ps of slew:

.. code-block:: text

     2   51.7  318.6  208.9  453.5 ^ register_file.read_copy[0].bank_pair[0].read_gate.icg/GCLK (ICGx2_ASAP7_75t_L)
               239.2    5.3  458.9 ^ register_file.read_copy[0].bank_pair[0].lower.regfile/rclk (fakeregfile_64x64)

A leaf-level buffer beside the gate sharpened the edge, but gate and buffer
then clocked the macros about 35 ps later than release 1.1 did, and hold
repair put three 80 ps hold buffers into the select loop's read-address
path, which missed setup by 4.5 ps. Fed one level above the leaf, gate and
buffer stand in for the leaf buffer and the one above it. The macros are
then clocked at about the registers' arrival, hold repair needs 351 fewer
buffers than release 1.1's tree, and the read address keeps 85.8 ps. The
read gate enables come straight from the select in the grant cycle and
keep over 150 ps, so no enable formed a cycle early was needed.

No stage before routing showed an overflow, and global routing ended with
none (23.6% usage, M2 41.4% at most).


2 Repair stage
==============

The repair stage's router stopped with ``DRT-1231`` in its first and second
attempts, each on a new pin, and routed clean in its third:

.. code-block:: text

   [ERROR DRT-1231] Pin array.accumulate\[6\].products\[36\]$_DFF_P_/SI does not have access point
   [INFO FLW-0957] eco_repair.tcl: attempt 1 stopped with DRT-1231; the stage runs again, ...
   [ERROR DRT-1231] Pin array.accumulate\[5\].products\[57\]$_DFF_P_/SI does not have access point
   [INFO FLW-0957] eco_repair.tcl: attempt 2 stopped with DRT-1231; the stage runs again, ...
   [INFO DRT-0199]   Number of violations = 0.

Each attempt was started from the session that stopped, which kept its 18
GB while the next one routed. With three sessions resident the machine ran
out of memory: the kernel killed the router of run r15b, which shared the
machine, and r16 survived only on a swap file added by hand. Each waiting
session also reads its script as it goes, and the first one failed on a
line of a script edited meanwhile, after the third attempt had written its
database. Since commit 66ce039 the stage writes the number of its next
attempt and exits, and make runs each attempt in a new session with its own
log. The make run was continued from the written database.

Sign-off then failed ``electrical`` on the ``scan_mode`` net:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst _85225_/B 0.3583 ns (at most 0.32), _85226_/B 0.3583 ns (at most 0.32)

The port now reaches the read gates of all eight banks from the east edge,
ten loads where release 1.1 had two. ``scan_mode`` is held constant in both
modes, and ``repair_design`` passes over a constant net: on r16's base it
found two slew violations with the case set and three with it taken off,
and only then left no violation. Commit a93fcfb takes the case off for that
step. The repair stage was run again at that commit:

It found three slew violations, inserted three buffers, and left none.
Its first attempt stopped with ``DRT-1231`` on the same pin as before. The
second attempt was stopped by hand, and the stage was started again with
``DFU_ROUTE_RESUME=1`` and the nets of both pins that the earlier repair had
named, which makes its first attempt the earlier third. That attempt routed
clean:

.. code-block:: text

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO FLW-0951] eco_repair.tcl: 10 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

A clean run of this commit makes those attempts by itself, and its second
attempt may name another pin than the earlier one did (section 8).


3 Rounding-mode ECO
===================

On r16's base the ECO stage stopped after choosing the gates to remove:

.. code-block:: text

   [INFO FLW-0962] eco_rounding.tcl: 20 gates in the old cone, 13 of them removed
   [ERROR FLW-0969] eco_rounding.tcl: hold6700 stays, and its unnamed net net6699 feeds round.round_sticky$_DFF_P_

Hold repair had buffered the output of ``round_rm[1]``'s register, whose net
feeds both the old increment cone and ``round_sticky``'s scan input. The
buffer stays, and its net has no RTL name. A chain of buffers from a
register or a named net carries a function that the ECO does not change, so
commit c8da18d accepts it.

The ECO stage now writes the names of the gates that it removes
(``eco_removed.txt`` in the ``rounding`` results). The ``[frozen]``
exceptions of ``signoff/dfu_rounding.toml`` were written from that list
(commit 4fbd9ef) and match it one for one:

.. code-block:: text

   [INFO FLW-0978] eco_rounding.tcl: removed _58077_ _58078_ _58079_ _58082_ _58083_ _58084_ _58085_ _58086_ _58087_ _58088_ _58089_ _58090_ _60861_

The stage's run on the repaired base of section 2 removed the same thirteen
gates, added 20 and routed clean in its first attempt.


4 Sign-off
==========

The make run's steps ended as below. Sign-off failed only its ``record``
check in each revision, which holds the main figures within 2% of
``runs/signoff.csv``, still release 1.1's:

.. code-block:: text

   SIGNOFF STEP signoff-run: FAIL
   SIGNOFF STEP check-scan: PASS
   SIGNOFF STEP check-xprop: PASS
   SIGNOFF STEP check-layout: PASS
   SIGNOFF STEP mutant-answers: PASS
   SIGNOFF STEP pictures: PASS
   SIGNOFF STEP signoff-run-rounding: FAIL
   SIGNOFF STEP check-scan-rounding: PASS
   SIGNOFF STEP check-xprop-rounding: PASS
   SIGNOFF STEP check-layout-rounding: PASS
   SIGNOFF STEP traces: PASS
   SIGNOFF STEPS FAILED: base 1, rounding 1

   fail power_mw: 47.606, recorded as 120.9 (within 2.42)
   fail timed_endpoints: 32039, recorded as 33255 (within 665)
   fail eco_instances: 20, recorded as 19 (within 0.38)        (ECO revision only)
   SIGNOFF FAIL dfu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dfu-rounding (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``signoff run --record`` was then run for each revision on the same layouts
(``--out build/signoff/dfu-record`` and ``dfu-rounding-record``). Both gave
SIGNOFF PASS, ``dfu`` with 28 checks passed and ``dfu-rounding`` with 29,
and their figures are committed in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfu-rounding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The power goal of both configurations passed (``power_mw pass 47.606 (at
most 55)``), and so did the ECO's ``frozen`` check, with no change to ports,
clock tree, pins, pin order, outline or placement beyond the listed names
and no listed name unused. The timed end points fell from 33,255 to 32,039;
which end points left the count was not traced. Of the mutation draw, 28 of 30 mutants
are caught (control 20 of 20); survivors 4 and 5 fall on the new lines and
are answered in ``runs/mutants.rst``, section 8. Sign-off's ``rtl`` check
proves all but 4 of its 20,723 compare points, and ``array.col_sum[501]``,
``normalize.partial_carry_q[318]``, ``[334]`` and ``[350]`` rest on 20,000
random cycles.

The worst setup path is the wakeup input, as in release 1.1 (``wk_tag[3]``
to ``queue.entry_b_ready[5]``, +13.6 ps). The worst hold is now on the load
input port paths into the load write register (``ld_data[113]`` to
``register_file.load_data[113]``, +3.8 ps at FF), where release 1.1 had
+13.4 ps. The read gate enables keep +160.7 ps of setup at SS, the macro
read addresses +70.8 ps, and the macro inputs +15.5 ps of hold at FF.

Setup and hold by path group, from ``flow/report_groups.tcl`` on each
revision's layout with sign-off's extraction and the func mode's sign-off
constraints, are given below as base, ECO (release 1.1's base in
parentheses, from r14's record, section 4, which r15 repeated). The group
report reads +15.2 ps on the wakeup group where sign-off reads +13.6 ps,
and +3.3 ps on the load inputs' hold where sign-off reads +3.8 ps. The
differences were not traced.

==============  ==============================  ============================  ==========================
Group           Setup SS                        Hold SS                       Hold FF
==============  ==============================  ============================  ==========================
wakeup          +15.2, +15.8 (+9.0)             +41.8, +41.3 (+82.4)          +14.2, +13.9 (+37.7)
scan            +269.2, +269.3 (+255.9)         +46.9, +47.1 (+41.3)          +17.9, +17.8 (+15.4)
issue_inputs    +31.9, +32.2 (+41.8)            +34.8, +34.7 (+45.3)          +15.3, +15.2 (+15.8)
load_inputs     +263.8, +263.9 (+135.1)         +31.8, +31.9 (+45.1)          +3.3, +3.4 (+13.4)
ahb_inputs      +1,601.2, +1,601.2 (+1,588.4)   +44.5, +44.5 (+43.6)          +17.8, +17.8 (+16.5)
outputs         +110.2, +110.0 (+144.5)         +71.7, +71.8 (+72.6)          +35.6, +35.7 (+34.8)
select          +70.8, +70.9 (+109.9)           +39.0, +39.0 (+39.5)          +14.0, +13.9 (+13.2)
read            +565.5, +565.4 (+544.1)         +157.4, +157.5 (+201.4)       n/a, n/a (n/a)
write           +63.4, +63.3 (+228.3)           +92.8, +92.6 (+78.4)          +15.5, +15.5 (+13.4)
unpack          +401.5, +401.4 (+387.8)         +40.4, +40.4 (+40.4)          +15.0, +15.0 (+14.6)
accumulate      +38.2, +38.0 (+100.9)           +39.3, +39.3 (+38.0)          +14.4, +14.3 (+13.5)
normalize       +25.1, +25.1 (+34.2)            +38.3, +38.3 (+35.2)          +13.1, +13.1 (+14.0)
round           +61.6, +57.8 (+102.3)           +34.1, +33.9 (+34.1)          +13.4, +13.3 (+14.9)
pack            +524.4, +524.3 (+599.3)         +37.2, +37.2 (+39.5)          +9.1, +9.5 (+7.2)
control         +559.4, +559.4 (+579.3)         +40.6, +40.6 (+39.5)          +15.2, +15.2 (+14.0)
other           +75.7, +75.8 (+66.2)            +39.5, +39.5 (+35.5)          +14.3, +14.3 (+11.7)
==============  ==============================  ============================  ==========================



5 Before and after
==================

The table compares run r16 with release 1.1 (run r15). Power by class for
release 1.1 comes from sign-off's power check on run r15b's routed base
before its repair stage (section 7), whose total equals r15's 120.9 mW.
Power, IR drop and every path through a macro rest on the macros'
typical-only model and are estimates.

==================================  ================  ================  ================  ================
Figure                              Base, r15         ECO, r15          Base, r16         ECO, r16
==================================  ================  ================  ================  ================
Power, SS, workload                 120.9 mW          120.9 mW          47.6 mW           47.6 mW
Macro power (with 2 mW a macro)     111.6 mW          n/a               38.6 mW           38.6 mW
Clock power                         3.1 mW            n/a               2.78 mW           2.78 mW
Internal power                      82.8 mW           n/a               9.71 mW           9.71 mW
Switching power                     3.3 mW            n/a               3.05 mW           3.05 mW
Leakage power                       2.8 mW            n/a               2.84 mW           2.84 mW
Static IR drop, SS                  12.5 mV (2.0%)    12.5 mV (2.0%)    4.4 mV (0.7%)     4.4 mV (0.7%)
Setup slack, func, SS               +9.6 ps           +9.4 ps           +13.6 ps          +14.1 ps
Hold slack, func, FF                +7.2 ps           +7.1 ps           +3.8 ps           +3.8 ps
Setup slack, shift, SS              +4,371 ps         +4,372 ps         +4,405 ps         +4,405 ps
Port registers from the mean, SS    29.1 ps           29.1 ps           25.7 ps           25.7 ps
Clock-pin slew, TT                  25.1 ps           25.1 ps           24.5 ps           24.5 ps
Hold buffers                        2,304             2,304             1,780             1,780
Placed standard cells               53,125            53,131            52,759            52,766
Cell area                           7,005 um2         7,006 um2         6,970 um2         6,971 um2
Wire length                         355,347 um        355,406 um        353,712 um        353,762 um
==================================  ================  ================  ================  ================

The hold buffers are the instances named ``hold`` in each final netlist. The
base revision counts 1,779 before the repair stage, which added one. The
outline grew from 177.478 x 112.544 um to 177.571 x 112.602 um (19,995
um2), since the floorplan is sized from the synthesized area, which the
gates raised from 9,670 to 9,679 um2.


6 Hand-off views
================

``make handoff handoff-rounding NUM_CORES=4`` (08:09 to 08:19) built the views
of both revisions from r16's final databases and sign-off's extractions.
``scripts/check_views.py`` and ``scripts/check_view_timing.py`` passed on
each folder, and the two revisions' LEF and pin-order files are
byte-identical. The plain SDC views read in ``sta`` gave every port group
sign-off's figure (Driftwood-DFU Integration Notes, section 2.3):

.. code-block:: text

   func/FF: worst slack by port group in ps, view against sign-off
   group             setup  sign-off   apart      hold  sign-off   apart
   wakeup            168.2     168.2   +0.00      14.6      14.6   +0.00
   load_inputs       373.5     373.5   +0.00       3.8       3.8   +0.00
   PASS func/FF port groups: 6 groups within 1 ps at setup and hold
   PASS func/FF end points: 13649 end points within 1 ps at setup and hold
   check_view_timing: PASS


7 Run r15b
==========

A clean checkout of commit f70ab32 (release 1.1) was run beside r16 with
``make -j2 signoff NUM_CORES=4``, to give release 1.1's figures by power
class and its tree-stage figures on this machine. Its repair stage was
killed by the kernel for lack of memory at 05:10 (exit 137), while r16's
repair stage held three router sessions. Its routed base before the repair
stage is complete, and ``signoff run --only power,ir`` and ``--only
parasitics,slack`` were run on it (``-D variant=base``). They give 120.9 mW
(the same as r15) and 12.5 mV of IR drop, and setup +8.0 ps and hold +7.2
ps, where r15's repaired base gives +9.6 ps and +7.2 ps.


8 What r16 leaves open
======================

- Run r16 is not a clean-checkout run, and three faults stopped it. Release
  2.0 needs one ``make -j2 signoff NUM_CORES=8`` in a clean checkout at the
  commit that holds r16's recorded figures, which has not been made.
- In a clean run the repair stage makes its attempts by itself, and its
  second attempt may stop on another pin than the one named in r16's
  earlier repair, so its routing can differ from r16's.
- Hold at FF is +3.8 ps on the load input paths, against +7.2 ps in
  release 1.1.
- The hand-off views were built from r16 (section 6); the release builds
  them again from its own run.
