.. ============================================================================
.. r13-branch-balance.rst  Clean-checkout run with the ungated branch balanced
..                         after the macro clock buffers
.. ============================================================================

=========================================================
r13 Ungated branch balanced after the macro clock buffers
=========================================================

A fresh clone of commit 795cc53 beside the lock, with an empty ``build/``,
ran ``make signoff NUM_CORES=8`` from 17:11 UTC on 2026-12-21. Its checkout
was not changed during that first make run. Commit 795cc53 differs from the
release 1.0 commit 90c6d76 only in ``flow/cts_post.tcl``: the tree stage
balances the ungated register branch against the mean clock arrival after it
has hung the 16 macro clock buffers on that branch's nets, not before, and
the macro clock pins no longer count among the branch's sinks
(``runs/r12-release.rst``, section 6, gives the cause).

The first make run stopped in the repair stage with router error
``DRT-1231`` (section 3). Commit 7bd3c4d gives that stage the ECO stage's
retry, and the make run was started again in the same build at 21:05 from
the repair stage, resumed at the pin that the router had named. The routed
base before repair, the repaired base revision and their port registers are
results of this record. The ECO stage then routed clean in its first
attempt. Both revisions give SIGNOFF PASS (base 29 checks, ECO 30), in
sign-off runs made beside the make run from a second checkout (section 5),
and the project's scan, reset and layout checks pass on both, run by their
scripts. The make run's own steps then gave the same verdicts:

.. code-block:: text

   SIGNOFF STEP signoff-run: PASS
   SIGNOFF STEP check-scan: PASS
   SIGNOFF STEP check-xprop: PASS
   SIGNOFF STEP check-layout: PASS
   SIGNOFF STEP signoff-run-rounding: PASS
   SIGNOFF STEP check-scan-rounding: PASS
   SIGNOFF STEP check-xprop-rounding: PASS
   SIGNOFF STEP check-layout-rounding: PASS
   SIGNOFF STEP traces: PASS
   SIGNOFF STEP mutant-answers: PASS
   SIGNOFF STEP pictures: PASS

The resumed make run ended at 00:34 on 2026-12-22 with exit status 0, every
step of ``make signoff`` passing. Its pictures are not committed; those in
``runs/`` stay release 1.0's.


1 Flow to the routed base
=========================

The stages ended at these times (UTC), as the result files give them. A CI
run (``.ci/run``, 4 threads) shared the machine with detailed routing from
18:00 to 18:30.

=============================================  ==========  ==========
Stage                                          Ended       Time
=============================================  ==========  ==========
Synthesis                                      17:13       2 min
Floorplan and placement                        17:29       16 min
Clock tree                                     17:39       10 min
Global routing with repair                     17:54       15 min
Detailed routing, 8 threads                    19:52       118 min
Fill, extraction and final reports             19:58       6 min
Repair stage, first attempt (stopped)          20:56       58 min
Repair stage, resumed                          22:08       63 min
GDS of the repaired variant                    22:12       4 min
Rounding-mode ECO stage                        23:19       66 min
GDS of the ECO revision                        23:24       5 min
=============================================  ==========  ==========

Synthesis and placement are those of r12: the synthesized netlist and the
placed database are byte-identical to r12's. ``cts_post.tcl`` moved, as in r12, 83 flops to a nearer leaf, 27 leaf
buffers to their flops, 40 more flops after that and 20 dummy loads beside
their leaf buffer. With the macro clock buffers in place it then removed two
chain buffers from the ungated branch, where r12 removed one:

.. code-block:: text

   [INFO FLW-0935] cts_post.tcl: ungated branch at 283.7 ps, mean of all registers 254.3 ps
   [INFO FLW-0936] cts_post.tcl: removed delaybuf_26_clk (19.3 ps) from the ungated branch
   [INFO FLW-0935] cts_post.tcl: ungated branch at 266.5 ps, mean of all registers 253.2 ps
   [INFO FLW-0936] cts_post.tcl: removed delaybuf_25_clk (20.1 ps) from the ungated branch
   [INFO FLW-0935] cts_post.tcl: ungated branch at 250.0 ps, mean of all registers 252.2 ps

The branch thus ends 2.2 ps before the mean, as in the trial of r12's
record. Hold repair after the tree found 2,060 endpoints short (r12: 2,389).
Global routing needed extra iterations to remove overflow and ended with
none; its repair found 58 slew violations (51 buffers in 27 nets) and 16
setup endpoints, and inserted 211 hold buffers (r12: 128). The flow's own
setup slack after global routing was +1.06 ps (r12: +1.34 ps). The detailed
router ended with no violation.

The figures below count instances in the databases (``hold*`` names for hold
buffers, standard cells without taps and fill).

=============================================  ==========  ==========
Figure                                         r12         r13
=============================================  ==========  ==========
Hold buffers after the tree                    1,916       1,719
Hold buffers after global routing              2,488       2,304
Standard cells after global routing            53,291      53,124
Cell area after global routing (um2)           7,021       7,005
=============================================  ==========  ==========

The tree stage's log line and the database agree in r13 (1,719 hold
buffers) but not in r12 (1,537 by the log, 1,916 in the database); that
difference was not looked into, and the table gives the databases' counts.


2 Port registers
================

Sign-off's ``clocks`` check on the routed base, before the repair stage
(``signoff run signoff/dfu.toml -D variant=base --only
parasitics,slack,clocks,electrical`` from a second checkout of commit
795cc53, into a folder of its own, while the run went on), gave:

.. code-block:: text

   port_skew/func/SS/clk  0.029316 ns (at most 0.05555), queue.slot[6].store_id[1]$_DFF_P_/CLK at 0.326, mean 0.2967; 0 of 929 port registers over
   port_skew/func/TT/clk  0.021453 ns (at most 0.05555), queue.slot[6].store_id[1]$_DFF_P_/CLK at 0.2429, mean 0.2214; 0 of 929 port registers over
   slew/func/TT           24.442 ps (at most 60), pack.wr_data_a[65]$_DFF_P_/CLK; 0 of 6005 pins over

The port registers stand 29.3 ps from the mean clock arrival at SS, against
50.5 ps in r12 and 35.8 ps in r5, and no clock pin's slew at TT exceeds
24.4 ps. On the repaired base (section 5.2) sign-off gives 29.1 ps on the
same register and 25.1 ps of clock-pin slew at TT. The figure is now set by
the payload registers of queue slot 6, behind their clock gate, and no
longer by the ungated branch. The table
follows the registers that set r12's figure through the stages, with the
flow's own parasitics at each (``flow/clock_report.tcl`` at SS; global route
with the router's estimate, the routed base with the flow's final
extraction).

=============================================  ==========  ==========  ==========
Figure, from the mean clock arrival at SS      Tree        Global      Routed
                                                           route       base
=============================================  ==========  ==========  ==========
``res_valid``, r12                             +34.6 ps    +46.0 ps    +50.5 ps
``res_valid``, r13                             +15.4 ps    +19.6 ps    +22.2 ps
``register_file.load_valid``, r13              +15.0 ps    +19.1 ps    +21.7 ps
Worst port flop, r13                           +30.1 ps    +29.1 ps    +29.3 ps
=============================================  ==========  ==========  ==========

The worst port flop at each stage is one of the queue slots' payload
registers. The mean clock arrival of ``clk`` at SS is 296.7 ps on the routed
base. The clock gates of the port paths stand up to 104 ps before it, as a
gate's clock pin lies above the branch that it gates; sign-off's figure does
not count them (none of its 929 port registers is over 55.6 ps).


3 Repair stage
==============

The repair stage of commit 795cc53 read sign-off's extraction of the routed
base and found one net whose slew lay within the stage's 3% margin under the
320 ps limit (none over the limit itself), and no hold miss (+7.2 ps at FF
after the margin of 2 ps):

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   worst slack min 7.2242
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0951] eco_repair.tcl: 2 nets routed again

Routing those two nets again meant a new router session over the whole
block. As on the ECO stage of r11 and r12, that session read 380 violations
that the flow's own routing had not counted (115 metal-spacing on M1 and 224
on M2, the rest on M3, M4 and M6), and in its third pass it stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 340.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin _85519_/SI does not have access point
   Error: eco_repair.tcl, 136 DRT-1231

The repair stage had no retry (the ECO stage has had one since commit
2d1ef29), so ``make signoff`` stopped at 20:56 with exit status 2, before
the ECO stage and before any sign-off step. Commit 7bd3c4d gives the repair
stage the ECO stage's retry: on ``DRT-1231`` it runs again from the start in
a new session with the named pin's net routed again as well, up to three
attempts, and it keeps the named pins in the repair folder. With
``DFU_ROUTE_RESUME=1`` a new make run reads them in its first attempt.

The clone was moved forward to commit 7bd3c4d at 21:05, the pin
``_85519_/SI`` was written to the repair folder's pin file by hand from the
stopped stage's log, and ``DFU_ROUTE_RESUME=1 make signoff NUM_CORES=8`` was
started again in the same build. Make found every stage up to the routed
base unchanged and began again at the repair stage, which made the same
repair and routed three nets again (the two of the new buffer and
``_03628_``, the scan-in net of ``_85519_``):

.. code-block:: text

   [INFO FLW-0954] eco_repair.tcl: attempt 1 routes _03628_ again, the net of _85519_/SI
   [INFO FLW-0951] eco_repair.tcl: 3 nets routed again

Its router went through the same first three passes without the error and
ended with no violation after 55 minutes; the stage wrote the repaired
database at 22:08 and its GDS at 22:12:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0199]   Number of violations = 340.
   [INFO DRT-0199]   Number of violations = 339.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The repair added one cell to the routed base, ``load_slew7709``
(``BUFx2_ASAP7_75t_SL``) on the write-data net
``register_file.read_copy[0].bank_pair[0].upper.write_data[32]`` into a
register file macro, found by comparing the instances of the two databases.
It added no clock buffer, and its clock-slew step moved no sink. The
repaired base has 53,125 standard cells (7,005 um2) and 2,304 hold buffers,
as the routed base had.

The resumed make run is not a clean-checkout run: its repair stage was
started by hand at the pin that the first make run had named. A clean run of
commit 7bd3c4d would reach the same point only after a first attempt of
about an hour that stops on ``_85519_/SI`` again, if the router stops where
it did here. On r11's routed base, which r12 rebuilt unchanged, r11's repair
stage and r12's ECO stage stopped at the same pin in the same pass.


4 Rounding-mode ECO
===================

The ECO stage began at 22:13 on the repaired base, with the increment cone
of the ECO netlist derived again by make. It found the same cone as in r12:

.. code-block:: text

   [INFO FLW-0962] eco_rounding.tcl: 18 gates in the old cone, 13 of them removed
   [INFO FLW-0965] eco_rounding.tcl: 19 gates added at 168.92 87.66 um
   [INFO FLW-0966] eco_rounding.tcl: 13 fill cells under the new gates removed
   [INFO FLW-0967] eco_rounding.tcl: 32 nets routed again

Its router's first pass over the block read 310 violations that the routed
base had not shown, and it routed them away in its first attempt, without
``DRT-1231``, in 57 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 310.
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The stage wrote the ECO revision's database at 23:18 and its GDS at 23:24.


5 Sign-off
==========

5.1 Routed base before repair
-----------------------------

While the repair stage ran, ``signoff run signoff/dfu.toml -D
flow=<r13's work folder> -D variant=base -j 4`` judged the routed base as the
flow left it, from a second checkout of commit 7bd3c4d beside the lock, into
a folder of its own (21:07 to 21:47). It ended:

.. code-block:: text

   SIGNOFF FAIL dfu (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

``drc`` and ``lvs`` could not run, because the flow writes a GDS only for the
repaired variant and the ECO revision, not for the routed base, so this is
not a sign-off of that database. Every other check passed, ``lock`` and
``record`` (against r12's figures in ``runs/signoff.csv``) among them:

==========================================  ==========================================
Figure (routed base before repair)          r13
==========================================  ==========================================
Setup slack, func SS (TT, FF)               +8.0 ps (+108, +163), ``wk_valid`` to
                                            ``queue.entry_a_ready[3]``
Hold slack, func FF (SS, TT)                +7.2 ps (+34.5, +21.0),
                                            ``pack.transport_word[86]`` to
                                            ``pack.wr_data_a[86]``
Setup slack, shift SS                       +4,372 ps
Port registers from the mean, func SS       29.3 ps (limit 55.6 ps)
Clock-pin slew, TT                          24.4 ps (limit 60 ps)
Placed standard cells                       53,124 (46,473 logic cells)
Cell area                                   7,005 um2
Wire length                                 355,340 um
Power at SS, workload (estimate)            120.9 mW (111.6 mW in the macros)
Static IR drop at SS (estimate)             12.5 mV (2.0%)
==========================================  ==========================================

5.2 Repaired base (base revision)
---------------------------------

Once the repair stage had written its GDS, ``signoff run signoff/dfu.toml
-D flow=<r13's work folder> -j 4`` judged the repaired base, the base
revision, from the same second checkout into a folder of its own (22:14 to
22:54), while the ECO stage ran. It ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1893 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks of this revision were run by their scripts from
the same checkout, with the arguments that ``make check-scan``, ``make
check-xprop`` and ``make check-layout`` give them, on r13's repaired
database and netlist, and passed: ``check_scan`` (eight chains of 844 to
845 flops, 6,005 scan flops, each shifted through the final netlist),
``check_xprop`` on the RTL and on the final netlist, and ``check_layout``
(SLVT 2,159 of 53,125 standard cells, 4.1%; outline and starting
utilization as fixed; one flat level). They were not run through make,
because the make run was still going on in that build.

Setup and hold by path group come from ``flow/report_groups.tcl`` on the
repaired base with the flow's final extraction and the sign-off constraints
of the func mode (``dfu_func.sdc`` with ``dfu_func_scan_off.sdc``), as in
r12's record. The worst hold equals sign-off's (+7.2 ps, ``pack``). The
wakeup group reads +1.9 ps where sign-off reads +9.6 ps on the same path
(r12: +20.1 ps against +11.0 ps); that difference, in the other direction
than r12's, was not looked into. Read paths with no hold endpoint at FF are
left out.

==============  ===========  ===========  ===========  ===========
Group           Setup SS,    Setup SS,    Hold FF,     Hold FF,
                r12 base     r13 base     r12 base     r13 base
==============  ===========  ===========  ===========  ===========
wakeup          +20.1        +1.9         +25.2        n/a
scan            +261.6       +248.9       +21.6        +17.9
issue_inputs    +24.6        +34.8        +14.7        +18.3
load_inputs     +28.6        +128.1       +13.5        +15.9
ahb_inputs      +1,588.8     +1,589.1     +16.1        +15.9
outputs         +24.1        +151.6       +35.0        +32.2
select          +106.1       +109.9       +12.6        +13.2
read            +521.4       +544.1       n/a          n/a
write           +145.8       +228.3       +10.8        +13.4
unpack          +391.0       +387.8       +15.2        +14.6
accumulate      +80.1        +100.9       +14.5        +13.5
normalize       +26.9        +34.2        +13.6        +14.0
round           +102.2       +102.3       +14.6        +14.9
pack            +591.5       +599.3       +8.4         +7.2
control         +581.0       +579.3       +14.5        +14.0
other           +68.9        +66.2        +13.8        +11.7
==============  ===========  ===========  ===========  ===========

The r13 report lists no hold endpoint in the wakeup group at FF (r12's
listed one at +25.2 ps); why was not looked into.

5.3 ECO revision
----------------

Once the ECO stage had written its GDS, ``signoff run
signoff/dfu_rounding.toml -D flow=<r13's work folder> -j 6`` judged the ECO
revision from the same second checkout into a folder of its own (23:26 to
23:52). Its ECO RTL, which it reads from that checkout's build folder, is
byte-identical to the one that r13's make run derived. It ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 263 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dfu-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` found no change to ports, pins, pin order, outline, clock tree or
placement beyond the instances that ``signoff/dfu_rounding.toml`` lists, and
no listed exception that matches no change, so its exceptions still name the
right gates on r13's base. ``goals`` counts 19 ECO instances of the 300
allowed. ``check_scan`` (6,005 flops), ``check_xprop`` on the final netlist
and ``check_layout`` (SLVT 2,162 of 53,131 standard cells, 4.1%) passed on
it, run by their scripts as for the base revision.

The ECO revision's hold at FF, +7.08 ps, is on the base revision's worst
hold path (``pack.transport_word[86]`` to ``pack.wr_data_a[86]``, +7.20 ps in
the base). The ECO's own nets are not on it; the 0.12 ps between the two
revisions was not traced, and comes with the ECO stage's router going over
the whole block. Its setup at SS, +9.4 ps, is on the base revision's wakeup
path (+9.6 ps there).


6 Before and after
==================

The table compares sign-off's figures of r13's two revisions with those of
r7, r8 and r12, at the worst of the mode's corners unless named (n.k.: not
kept in r8's record).

==================================  ============  ============  ============  ============  ============  ============
Figure                              r7 base       r8 ECO        r12 base      r12 ECO       r13 base      r13 ECO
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

The base revision's setup at SS is on the wakeup path of r12 (``wk_valid``
to ``queue.entry_a_ready[3]``), 1.4 ps short of r12's, and its hold at FF
moved to the repack's transport-to-write-data link (``pack.transport_word[86]``
to ``pack.wr_data_a[86]``), 1.2 ps short of r12's. Both are within the
record's band. The tree stage's change took a second chain buffer (20.1 ps)
out of the ungated branch; which paths that moved, and by how much, was not
traced beyond the two worst.


7 What r13 leaves open
======================

- r13 is not one clean-checkout run: its repair stage was resumed by hand at
  the pin that the first make run had named, and the sign-off runs and own
  checks of both revisions quoted here were run beside the make run (every
  step of the resumed make run then passed too). Both
  revisions still have to come from one clean-checkout ``make signoff`` of
  one commit. With a router stop in each of the repair and ECO stages, such
  a run takes about eight hours (synthesis to the routed base about 2 hours
  45 minutes, each stage about an hour a pass plus a second attempt, the
  sign-off steps about an hour and a half).
- A new router session on the routed base still reads 300 to 400 violations
  that the flow's router did not count, and each change on the routed
  database then routes over the whole block. The cause inside the router was
  not found.
- The by-group report and sign-off differ on the wakeup path by 7.7 ps in r13
  and by 9 ps the other way in r12; not looked into.
