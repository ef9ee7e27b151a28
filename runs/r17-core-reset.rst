.. ============================================================================
.. r17-core-reset.rst  Clean run of the core reset fixes
.. ============================================================================

===================================================
r17 Clean run of the core reset fixes
===================================================

Run r17 lays out the RTL of commit 11a414d, which mends two faults of the
core reset ``rst_n`` (DR-17, DR-18). An AHB access made during a long
``rst_n`` held ``hreadyout`` low until the reset ended, because the
``clk``-side acknowledge could not rise while ``rst_n`` was low. The
acknowledge now also rises once the link flop is clear, with the error bit
in the response registers, so such an access is answered ERROR within the
crossing's wait states. A multiply that waited for ``iss_ready`` through a
core reset lost the wakeup sent during its wait, since ``rst_n`` cleared the
kept wakeups, and was never granted. They are now cleared only by a cycle
without ``iss_valid`` or by acceptance. The functional constraints changed
in a comment only.

The run was made with ``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a
fresh clone of commit 11a414d with an empty build folder, from 16:25 UTC on
2026-12-23, and took 152 min 45 s. While the flow ran, the bench cases, the
trace expectations and the documents were committed, and the clone was
brought to commit b0b3c2c at 18:20, during the rounding ECO's routing and
after the base revision's steps had started. That commit changes no input
of any flow stage, so no stage was redone, and the ECO revision's steps and
``make traces`` ran at b0b3c2c. The base revision's steps ran at 11a414d,
with the bench before its new reset cases.


1 Flow
======

Synthesis maps the new RTL to 48,197 cells (r16: 48,287). The floorplan is
sized from that netlist, and the die came out at 177.506 x 112.561 um
(19,980 um2, r16: 19,995 um2), within the outline goal. No stage before
routing showed an overflow, and global routing ended with none (M2 40.9%).
The tree stage's hold repair inserted its buffers, and the base routed with
no violation in its first detailed route.

The repair stage found one slew violation, inserted one buffer, and routed
clean in its first attempt, where r16 needed three:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO FLW-0951] eco_repair.tcl: 2 nets routed again
   [INFO DRT-0199]   Number of violations = 0.


2 Rounding-mode ECO
===================

Synthesis renumbers the old increment cone, and the ECO stage removed the
same thirteen gates of it under new names. The ``[frozen]`` exceptions of
``signoff/dfu_rounding.toml`` were written from ``eco_removed.txt`` one for
one (commit b0b3c2c). The router stopped once with ``DRT-1231`` on a pin that
the ECO did not touch, and the second attempt, started by make in a new
session, routed clean:

.. code-block:: text

   [INFO FLW-0962] eco_rounding.tcl: 17 gates in the old cone, 13 of them removed
   [INFO FLW-0978] eco_rounding.tcl: removed _57631_ _57632_ _57633_ _57636_ _57637_ _57638_ _57639_ _57640_ _57641_ _57642_ _57643_ _57644_ _60445_
   [INFO FLW-0965] eco_rounding.tcl: 20 gates added at 149.86 86.66 um
   [ERROR DRT-1231] Pin array.col_carry\[151\]$_DFF_P_/SE does not have access point
   [INFO FLW-0977] eco_rounding.tcl: attempt 1 stopped with DRT-1231; the stage runs again, ...
   [INFO FLW-0967] eco_rounding.tcl: 34 nets routed again
   [INFO DRT-0199]   Number of violations = 0.


3 Sign-off
==========

The make run's steps ended as below. Sign-off failed only its ``record``
check in each revision, on the wire length, which fell by 2.05% against the
2% that the check allows:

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

   fail wire_length_um: 3.4646e+05, recorded as 3.5371e+05 (within 7.07e+03)
   SIGNOFF FAIL dfu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dfu-rounding (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``signoff run --record`` was then run for each revision on the same
layouts at commit b0b3c2c, so the base revision's bench now included the
new reset cases. Both gave SIGNOFF PASS, and their figures are committed in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfu-rounding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's ``frozen`` check passed with no change to ports, clock tree, pins,
pin order, outline or placement beyond the listed names, and no listed name
unused. Coverage is 100% of 574 lines and 199 branches (ECO revision: 576
and 201). Of the mutation draw, 28 of 30 mutants are caught (control 20 of
20), with survivors 4 and 5 as before (``runs/mutants.rst``). Sign-off's
``rtl`` check proves all but 3 of the registers' next states, and
``normalize.partial_carry_q[318]``, ``[334]`` and ``[350]`` rest on 64
random runs of 20,000 cycles, as in release 1.1.

The worst setup path is now the wakeup input into a kept wakeup
(``wk_tag[6]`` to ``queue.held_wake_b``, +19.6 ps at SS), whose flop lost its
reset term. The worst hold is on the repack's link into the write data
register (``pack.transport_word[10]`` to ``pack.wr_data_a[10]``, +3.5 ps at
FF in the base revision, +3.0 ps in the ECO revision), where r16 had +3.8
ps on the load input paths.

``make traces`` passed every comparison in 361 s (``runs/traces.rst``,
section 6). The frozen comparison accepts ``+test=core_reset`` from cycle
4514, where the present RTL grants the multiply held through a 2-cycle
reset, and every other run matches in every cycle.


4 Before and after
==================

The table compares run r17 with run r16. Power, IR drop and every path
through a macro rest on the macros' typical-only model and are estimates.

==================================  ================  ================  ================  ================
Figure                              Base, r16         ECO, r16          Base, r17         ECO, r17
==================================  ================  ================  ================  ================
Power, SS, workload                 47.6 mW           47.6 mW           47.5 mW           47.5 mW
Macro power (with 2 mW a macro)     38.6 mW           38.6 mW           38.6 mW           38.6 mW
Static IR drop, SS                  4.4 mV (0.7%)     4.4 mV (0.7%)     4.4 mV (0.7%)     4.4 mV (0.7%)
Setup slack, func, SS               +13.6 ps          +14.1 ps          +19.6 ps          +19.8 ps
Hold slack, func, FF                +3.8 ps           +3.8 ps           +3.5 ps           +3.0 ps
Setup slack, shift, SS              +4,405 ps         +4,405 ps         +4,364 ps         +4,364 ps
Port registers from the mean, SS    25.7 ps           25.7 ps           25.1 ps           25.5 ps
Clock-pin slew, TT                  24.5 ps           24.5 ps           30.1 ps           30.1 ps
Hold buffers                        1,780             1,780             1,575             1,575
Placed standard cells               52,759            52,766            52,404            52,411
Cell area                           6,970 um2         6,971 um2         6,946 um2         6,947 um2
Wire length                         353,712 um        353,762 um        346,464 um        346,498 um
Die                                 177.571 x         same              177.506 x         same
                                    112.602 um                          112.561 um
==================================  ================  ================  ================  ================

The hold buffers are the instances named ``hold`` in each final netlist.
Why the tree stage needed 205 fewer of them, and why the clock-pin slew at
TT rose by 5.6 ps (on ``register_file.read_copy[1].bank_select[3]``), was not
traced.


``make -j2 signoff NUM_CORES=8 SIGNOFF_JOBS=6`` was then run again in the
same clone at commit 0ea20dd, which holds the recorded figures. No flow
stage was redone, every step ran at that commit in 42 min 42 s, and every
step passed, ``record`` included:

.. code-block:: text

   SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfu-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF STEPS FAILED: base 0, rounding 0


5 Hand-off views
================

``make handoff handoff-rounding NUM_CORES=4`` (19:18 to 19:28, at commit
b0b3c2c) built the views of both revisions from r17's final databases and
the extractions of the ``--record`` runs. ``scripts/check_views.py`` and
``scripts/check_view_timing.py`` passed on each folder, and the two
revisions' LEF and pin-order files are byte-identical. The plain SDC views
read in ``sta`` gave every port group sign-off's figure in both modes at SS
and FF:

.. code-block:: text

   func/FF: worst slack by port group in ps, view against sign-off (base revision)
   group             setup  sign-off   apart      hold  sign-off   apart
   wakeup            181.3     181.3   +0.00      16.8      16.8   +0.00
   load_inputs       253.9     253.9   +0.00      10.0      10.0   +0.00
   PASS func/FF port groups: 6 groups within 1 ps at setup and hold
   PASS func/FF end points: 13649 end points within 1 ps at setup and hold
   check_view_timing: PASS


6 What r17 leaves open
======================

- The layout was built at commit 11a414d and its steps last ran at commit
  0ea20dd in the same build folder, so r17 is not one make run from an
  empty build at one commit, which a release run is.
- Hold at FF is +3.0 ps in the ECO revision, the thinnest margin of the
  block.
- ``make bench-g4`` runs the bench at G = 4 on the RTL only. No layout is
  made at G = 4.
