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

The make run ended at 08:04 with exit status 0. Every step passed:

.. code-block:: text

   SIGNOFF STEP signoff-run: PASS
   SIGNOFF STEP check-scan: PASS
   SIGNOFF STEP check-xprop: PASS
   SIGNOFF STEP check-layout: PASS
   SIGNOFF STEP mutant-answers: PASS
   SIGNOFF STEP pictures: PASS
   SIGNOFF STEP signoff-run-rounding: PASS
   SIGNOFF STEP check-scan-rounding: PASS
   SIGNOFF STEP check-xprop-rounding: PASS
   SIGNOFF STEP check-layout-rounding: PASS
   SIGNOFF STEP traces: PASS
   SIGNOFF STEPS FAILED: base 0, rounding 0

Both revisions give SIGNOFF PASS, ``dfu`` with 29 checks and
``dfu-rounding`` with 30, and every one of the project's own checks passes
on both. The repair stage's router stopped once with ``DRT-1231`` and the
stage's automatic second attempt routed clean (section 2). The repair stage
added no clock buffer. The whole run took 7 hours 3 minutes.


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
Rounding-mode ECO stage                        07:23       63 min
GDS of the ECO revision                        07:28       5 min
Sign-off steps of the base revision            07:01       41 min
Sign-off steps of the ECO revision             08:04       36 min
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

The ECO stage began at 06:20 on the repaired base, with the increment cone
of the ECO netlist derived again by make (the ECO netlist had been
synthesized beside the base flow at 01:05). It found the same cone as in
r12 and r13:

.. code-block:: text

   [INFO FLW-0962] eco_rounding.tcl: 18 gates in the old cone, 13 of them removed
   [INFO FLW-0965] eco_rounding.tcl: 19 gates added at 168.92 87.66 um
   [INFO FLW-0966] eco_rounding.tcl: 13 fill cells under the new gates removed
   [INFO FLW-0967] eco_rounding.tcl: 32 nets routed again

Its router's first pass over the block read 310 violations, as in r13,
and it routed them away in its first attempt, without ``DRT-1231``, in 56
minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 310.
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The stage wrote the ECO revision's database at 07:23 and its GDS at 07:28.
The ECO revision's database and netlist are byte-identical to r13's (MD5 of
``6_final.odb`` and ``6_final.v``).


4 Sign-off
==========

The base revision's sign-off steps began at 06:20, while the ECO stage
routed. ``signoff run signoff/dfu.toml`` (6 cores) ended at 06:45:

.. code-block:: text

   SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF STEP signoff-run: PASS

Every figure in its report equals r13's on the repaired base (the two
reports' figures compared, all but the RTL simulation's run time).

The own checks of the base revision then passed within the same step
list: ``make check-scan`` (eight chains, 6,005 scan flops, each shifted
through the final netlist), ``make check-xprop`` (RTL and final netlist) and
``make check-layout`` (SLVT 2,159 of 53,125 standard cells, 4.1%; outline
and starting utilization as fixed; one flat level), then ``make
mutant-answers`` and ``make pictures``.

Once the ECO stage had written its GDS, ``signoff run
signoff/dfu_rounding.toml`` (6 cores) judged the ECO revision:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 251 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dfu-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF STEP signoff-run-rounding: PASS

It ended at 07:53. Every figure in its report equals r13's on the ECO
revision (all but the RTL simulation's run time). ``frozen`` found no change beyond the instances that
``signoff/dfu_rounding.toml`` lists, and no listed exception that matches
no change, so the ECO's exceptions still name the right gates on the new
base. ``goals`` counts 19 ECO instances of the 300 allowed.
``check-scan-rounding``, ``check-xprop-rounding`` and
``check-layout-rounding`` (SLVT 2,162 of 53,131 standard cells) passed, and
``make traces`` compared the port traces of both netlists with their RTL
and passed.

Setup and hold by path group of the base revision, from
``flow/report_groups.tcl`` of commit 74ddb33 on r14's repaired base with
its final extraction and the func mode's sign-off constraints
(``dfu_func.sdc`` with ``dfu_func_scan_off.sdc``). That commit reads the
extraction ahead of the constraints, so that the port budgets' reference
register is chosen from extracted clock arrivals as in sign-off; the
by-group tables of r12's and r13's records were made before it, so their
port groups are not comparable. The wakeup group now reads +9.0 ps where
sign-off reads +9.6 ps on the same path (``wk_valid`` to
``queue.entry_a_ready[3]``); the report took ``register_file.store_data[29]``
as its reference register and sign-off ``register_file.store_data[107]``,
and the 0.6 ps between them was not traced further. The worst hold equals
sign-off's (+7.2 ps, ``pack``).

==============  ===========  ===========  ===========
Group           Setup SS     Hold SS      Hold FF
==============  ===========  ===========  ===========
wakeup          +9.0         +82.4        +37.7
scan            +255.9       +41.3        +15.4
issue_inputs    +41.8        +45.3        +15.8
load_inputs     +135.1       +45.1        +13.4
ahb_inputs      +1,588.4     +43.6        +16.5
outputs         +144.5       +72.6        +34.8
select          +109.9       +39.5        +13.2
read            +544.1       +201.4       n/a
write           +228.3       +78.4        +13.4
unpack          +387.8       +40.4        +14.6
accumulate      +100.9       +38.0        +13.5
normalize       +34.2        +35.2        +14.0
round           +102.3       +34.1        +14.9
pack            +599.3       +39.5        +7.2
control         +579.3       +39.5        +14.0
other           +66.2        +35.5        +11.7
==============  ===========  ===========  ===========

Read paths have no hold endpoint at FF in the report and are left out
there.


5 Before and after
==================

The table compares sign-off's figures of r14's two revisions with those of
r7, r8 and r12, at the worst of the mode's corners unless named (n.k.: not
kept in r8's record). r14's figures equal r13's in both revisions.

==================================  ============  ============  ============  ============  ============  ============
Figure                              r7 base       r8 ECO        r12 base      r12 ECO       r14 base      r14 ECO
==================================  ============  ============  ============  ============  ============  ============
Setup slack, func SS                +9.2 ps       +9.2 ps       +11.0 ps      +14.2 ps      +9.6 ps       +9.4 ps
Setup slack, func TT and FF         +123, +174    not kept      +113, +167    +113, +165    +107, +162    +108, +163
Hold slack, func FF                 +7.3 ps       +6.7 ps       +8.4 ps       +8.4 ps       +7.2 ps       +7.1 ps
Hold slack, func SS and TT          +24.6, +12.9  +24.7, n.k.   +34.3, +21.0  +34.7, +21.4  +34.1, +20.8  +34.8, +21.0
Setup slack, shift SS               +4,486 ps     not kept      +4,373 ps     +4,372 ps     +4,371 ps     +4,372 ps
Clock-pin slew at TT, worst         38.0 ps       38.0 ps       24.3 ps       24.3 ps       25.1 ps       25.1 ps
Port registers from the mean, SS    53.8 ps       53.5 ps       50.5 ps       50.9 ps       29.1 ps       29.1 ps
Hold buffers (instances)            3,815         3,815         2,488         2,488         2,304         2,304
Placed cells                        54,625        54,631        53,291        53,297        53,125        53,131
Cell area (um2)                     7,158         7,158         7,021         7,022         7,005         7,006
Wire length (um)                    354,364       354,414       354,817       354,913       355,347       355,406
Power at SS (estimate)              120.94 mW     120.94 mW     120.91 mW     120.91 mW     120.90 mW     120.90 mW
==================================  ============  ============  ============  ============  ============  ============

The ECO revision's hold at FF, +7.08 ps, is on the base revision's worst
hold path (``pack.transport_word[86]`` to ``pack.wr_data_a[86]``, +7.20 ps
in the base), as in r13. r8's +6.7 ps was on the issue inputs, where the
ECO stage's rerouting moved the registers' mean clock arrival 1.0 ps earlier
(the records of r8 and r12); on r14's base the issue inputs hold +15.8 ps at
FF (section 4). The ECO's own nets are not on the repack path, and
the 0.12 ps between the two revisions was not traced; it comes with the ECO
stage's router pass over the whole block.


6 What r14 leaves open
======================

- Each change on the routed database is routed as a full router pass over
  the block, about an hour a pass at 8 threads, and in that pass the router
  can stop with ``DRT-1231`` on a pin that the change did not touch (section
  2). The stages retry by themselves, at about an hour and ten minutes a
  retry. Why the router repeats the whole block was not looked into in its
  sources.
- ``runs/signoff.csv`` still holds r12's figures; ``record`` passed against
  them in both of r14's sign-off runs. It was not written again from r14.
- The 0.6 ps between ``flow/report_groups.tcl`` and sign-off on the wakeup
  path, and the 0.12 ps of hold between the revisions, were not traced.
