.. ============================================================================
.. r12-release.rst  Release run of 1.0 from a clean checkout
.. ============================================================================

=====================================
r12 Release run of 1.0
=====================================

A fresh clone of commit 904c0c3 beside the lock, with an empty ``build/``,
ran ``make signoff NUM_CORES=8`` from 09:32 UTC on 2026-12-21. Its checkout
was moved forward twice while the run went on, each time before any step
that reads a changed file:

- at 09:35, during synthesis, to commit 2d1ef29, which changes only
  ``flow/eco_rounding.tcl`` (the ECO stage runs again on router error
  ``DRT-1231``, section 3). The ECO stage read it at 12:10.
- at 12:02, during the repair stage, to commit 90c6d76, which adds the
  top-group proofs to ``make mutant-answers`` (``runs/mutants.rst``,
  section 4). Only that last step reads the new files.

Every stage therefore read the files of commit 90c6d76, and the run stands
for a clean-checkout run of that commit. Up to the routed base the RTL and
the flow are those of r11, and every figure of r11's record that was
measured again came out the same.

Both revisions gave SIGNOFF PASS, and every step of ``make signoff``
passed. The run ended at 16:02 with exit status 0, 6 hours 29 minutes after
it began:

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

Release 1.0 is made from this run at commit 90c6d76. ``make traces`` passed
its four comparisons (``runs/traces.rst``), and ``make mutant-answers``
passed with the seven top-group proofs and their seven failing twins
(``runs/mutants.rst``, section 4). The layout and congestion pictures in
``runs/`` are this run's.


1 Flow to the routed base
=========================

The stages ended at these times (UTC), as the result files give them.

=============================================  ==========  ==========
Stage                                          Ended       Time
=============================================  ==========  ==========
Synthesis                                      09:35       2 min
Floorplan and placement                        09:46       11 min
Clock tree                                     09:52       6 min
Global routing with repair                     10:04       12 min
Detailed routing, 8 threads                    11:52       108 min
Fill, extraction and final reports             11:54       2 min
Repair stage and its reports                   12:01       7 min
GDS of the repaired variant                    12:06       5 min
=============================================  ==========  ==========

Synthesis, placement, the tree and global routing gave the figures of r11.
``cts_post.tcl`` moved 83 flops to a nearer leaf, 27 leaf buffers to their
flops, 40 more flops after that and 20 dummy loads beside their leaf buffer,
and removed one chain buffer from the ungated branch. Global routing needed
five extra iterations to remove overflow and ended with none. Its repair found 33 slew violations
(36 buffers in 21 nets) and 25 setup endpoints, and inserted 128 hold
buffers. The detailed router ended with no violation.

=============================================  ==========  ==========
Figure (instances in the database)             r11         r12
=============================================  ==========  ==========
Hold buffers after the tree                    1,916       1,916
Hold buffers after global routing              2,488       2,488
Hold buffers in the final layout               2,488       2,488
Cell area after global routing (um2)           7,021       7,021
=============================================  ==========  ==========


2 Repair stage
==============

With the margins of commit 904c0c3 (3% of the slew limit, 2 ps of hold),
the repair stage found nothing to repair on the routed base and kept its
routing as it was:

.. code-block:: text

   worst slack min 8.4096
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0951] eco_repair.tcl: 0 nets routed again
   [INFO FLW-0953] eco_repair.tcl: nothing to repair, routing kept as it was

The base revision is therefore the routed base as the flow left it, with no
cell added after the tree stage's clock buffers.


3 Rounding-mode ECO
===================

The ECO stage ran on the repaired base as in r10: 18 gates in the old
increment cone, the same 13 of them removed that ``signoff/dfu_rounding.toml``
lists, 19 gates added at (168.92, 87.66) um, 13 fill cells removed and 32
nets routed again. Its router found 404 violations in its first pass over the
block, as a new router session does on this base (``runs/r11-release.rst``,
section 5), and in its third pass it stopped where r11's repair stage had:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 404.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 350.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 50% with 346 violations.
   [ERROR DRT-1231] Pin array.accumulate\[1\].products\[78\]$_DFF_P_/SI does not have access point
   [INFO FLW-0977] eco_rounding.tcl: attempt 1 stopped with DRT-1231; the stage runs again, also routing the nets of: {array.accumulate\[1\].products\[78\]$_DFF_P_/SI}
   [INFO FLW-0974] eco_rounding.tcl: attempt 2 routes _00819_ again, the net of array.accumulate\[1\].products\[78\]$_DFF_P_/SI

The error is the same as in r11, on the same pin and in the same pass, on a
net that the ECO does not touch. With the stage of commit 2d1ef29 it ran
again from the start in a new session, with the flop's scan-in net
``_00819_`` routed again as well. The second attempt routed 33 nets again (the 32 of the ECO and
``_00819_``). Its router went through the same passes without the error
and ended with no violation, 74 minutes after it began:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 404.
   [INFO DRT-0199]   Number of violations = 350.
   [INFO DRT-0199]   Number of violations = 345.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The stage wrote the ECO revision's database at 14:32 and its GDS at 14:38,
2 hours 22 minutes after it began, of which the first attempt took 65
minutes. A pin named again in a later attempt would stop the stage, because
the retry routes again only the nets of the pins that the router names.


4 Sign-off
==========

The base revision's sign-off, ``signoff run signoff/dfu.toml`` in ``make
signoff``, ended:

.. code-block:: text

   SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``lock`` check compared the lock and passed, and ``record`` passed
against r10's figures in ``runs/signoff.csv``. ``check-scan`` (eight
chains, 6,005 flops shifted through the final netlist), ``check-xprop`` (RTL
and netlist) and ``check-layout`` (SLVT 2,148 of 53,291 standard cells,
4.0%) passed on it.

The ECO revision's sign-off, ``signoff run signoff/dfu_rounding.toml`` in
``make signoff``, ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dfu-rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` found no change to ports, pins, pin order, outline, clock tree or
placement beyond the 19 added and 13 removed instances it lists
(``eco_instances`` 19 of the 300 allowed, no new flop). ``check-scan-rounding``,
``check-xprop-rounding`` and ``check-layout-rounding`` (SLVT 2,151 of 53,297
standard cells, 4.0%) passed.

So that ``runs/signoff.csv`` holds the released figures, each revision was
judged once more with ``signoff run --record``, from a second checkout of
commit 90c6d76 beside the lock that read r12's work folder. The ECO
revision's run gave the same figures and ``SIGNOFF PASS dfu-rounding: 29
passed`` (``record`` is not applicable while it records).
The base revision's run gave the same figures and ``SIGNOFF PASS dfu: 28
passed``, and the file now holds both revisions' figures from r12.

After ``make signoff``, ``make handoff handoff-rounding`` wrote the hand-off
views of both revisions from r12's final databases and sign-off extractions
(16:06 to 16:11), and ``scripts/check_views.py`` passed on each folder:

.. code-block:: text

   PASS sums: 12 files match SHA256SUMS
   PASS abstract and layout: outline, 589 pins, 619 shapes and their labels agree
   PASS abstract and pin order: 587 pins agree in name, layer and centre
   PASS ports: netlist, timing models and parasitics carry the 587 signal pins
   check_views: PASS

The two revisions' LEF and pin-order files are byte-identical. Each SS
extraction equals its FF extraction and the flow's final extraction apart
from the date line.


5 Before and after
==================

The table compares sign-off's figures of both revisions with those of r7,
r8 and r10, at the worst of the mode's corners unless named (n.k.: not
kept in r8's record).

==================================  ============  ============  ============  ============  ============
Figure                              r7 base       r8 ECO        r10 base      r12 base      r12 ECO
==================================  ============  ============  ============  ============  ============
Setup slack, func SS                +9.2 ps       +9.2 ps       +15.5 ps      +11.0 ps      +14.2 ps
Setup slack, func TT and FF         +123, +174    not kept      +118, +169    +113, +167    +113, +165
Hold slack, func FF                 +7.3 ps       +6.7 ps       +4.1 ps       +8.4 ps       +8.4 ps
Hold slack, func SS and TT          +24.6, +12.9  +24.7, n.k.   +24.8, +11.3  +34.3, +21.0  +34.7, +21.4
Setup slack, shift SS               +4,486 ps     not kept      +4,369 ps     +4,373 ps     +4,372 ps
Clock-pin slew at TT, worst         38.0 ps       38.0 ps       28.2 ps       24.3 ps       24.3 ps
Port registers from the mean, SS    53.8 ps       53.5 ps       47.7 ps       50.5 ps       50.9 ps
Hold buffers (instances)            3,815         3,815         2,548         2,488         2,488
Placed cells                        54,625        54,631        53,368        53,291        53,297
Cell area (um2)                     7,158         7,158         7,029         7,021         7,022
Wire length (um)                    354,364       354,414       357,936       354,817       354,913
Power at SS (estimate)              120.94 mW     120.94 mW     120.94 mW     120.91 mW     120.91 mW
==================================  ============  ============  ============  ============  ============

The ECO revision's setup at SS is 3.2 ps better than the base's on the same
wakeup path (``wk_tag[0]`` to ``queue.held_wake_a``). The ECO stage's
router worked over the whole block, so wiring outside the ECO changed too,
and which change moved this path was not traced. Its hold at FF
is on the same scan link as the base's, +8.36 ps against +8.41 ps, and the
0.05 ps between them was not traced. In r8 the ECO revision's hold fell to
+6.7 ps on the issue inputs, where its rerouting moved the registers' mean
clock arrival 1.0 ps earlier. In r12 the issue inputs hold +14.3 ps at FF
in the ECO revision (+14.7 ps in the base).

Setup and hold by path group come from ``flow/report_groups.tcl`` with the
flow's extraction and the sign-off constraints of the func mode
(``dfu_func.sdc`` with ``dfu_func_scan_off.sdc``). The r7 and r8 figures by
group were not kept. The worst hold in this report equals sign-off's
(+8.4 ps, ``pack``). The worst setup reads +20.1 ps on the wakeup input
where sign-off reads +11.0 ps on the same path, and that difference was
not looked into. Read paths with no hold endpoint at FF are left out.

==============  ===========  ===========  ===========  ===========
Group           Setup SS,    Setup SS,    Hold FF,     Hold FF,
                base         ECO          base         ECO
==============  ===========  ===========  ===========  ===========
wakeup          +20.1        +20.3        +25.2        +24.8
scan            +261.6       +261.6       +21.6        +21.5
issue_inputs    +24.6        +24.9        +14.7        +14.3
load_inputs     +28.6        +28.2        +13.5        +13.5
ahb_inputs      +1,588.8     +1,587.5     +16.1        +16.1
outputs         +24.1        +23.8        +35.0        +34.9
select          +106.1       +106.8       +12.6        +12.0
read            +521.4       +520.9       n/a          n/a
write           +145.8       +146.3       +10.8        +10.8
unpack          +391.0       +390.9       +15.2        +14.9
accumulate      +80.1        +79.1        +14.5        +14.5
normalize       +26.9        +26.9        +13.6        +14.0
round           +102.2       +102.3       +14.6        +14.6
pack            +591.5       +590.7       +8.4         +8.4
control         +581.0       +581.5       +14.5        +14.4
other           +68.9        +68.7        +13.8        +14.4
==============  ===========  ===========  ===========  ===========


6 Port registers
================

The port registers stand 50.5 ps from the mean clock arrival at SS,
within the 55.6 ps allowed but not back at r5's 35.8 ps. Two registers set
the figure, ``res_valid`` (+50.5 ps) and ``register_file.load_valid``
(+50.0 ps). The next are ``st_id[1]`` and ``res_tag`` at +31.6 to +32.2 ps.

Both outliers hang on one leaf, ``clkbuf_leaf_24_clk_regs``, which the tree
stage moved 21.6 um to its four flops. That leaf is fed by
``clknet_2_1__leaf_clk_regs``, a net of 310 um from (38.3, 70.1) um that
also feeds 15 leaf buffers and 9 macro clock buffers between y = 4.5 and
108 um. The table follows the two registers through the flow, with the
flow's own parasitics at each stage (``flow/clock_report.tcl``).

=============================================  ==========  ==========  ==========
Figure                                         Tree        Global      Routed
                                                           route
=============================================  ==========  ==========  ==========
``res_valid`` from the mean                    +34.6 ps    +46.0 ps    +50.5 ps
Other ungated port registers, worst            +32.6 ps    +31.4 ps    +32.2 ps
=============================================  ==========  ==========  ==========

Two causes add up. The whole ungated branch stands about 30 ps after the mean
once the tree stage is done, because the stage balances that branch against
the mean (it removed ``delaybuf_26_clk``, leaving it +1.4 ps from the mean)
before it hangs the 16 macro clock buffers on the branch's nets, whose load
then delays every leaf of the branch. The routed wire to the moved leaf
then adds about 16 ps to ``res_valid`` alone.

A trial of the tree stage on r12's placed database, outside the run,
balanced the branch after the macro clock buffers instead, with the macro
clock pins left out of the branch's mean. It removed two chain buffers
(``delaybuf_26_clk`` and ``delaybuf_25_clk``), leaving the branch 2.2 ps
before the mean. Carried on through global routing:

=============================================  ==========  ==========
Figure at global route                         r12         Trial
=============================================  ==========  ==========
Port registers from the mean, flops            +46.0 ps    +29.1 ps
``res_valid`` from the mean                    +46.0 ps    +19.6 ps
Setup slack, flow's own view                   +1.34 ps    +1.06 ps
Hold buffers inserted, tree stage (log)        1,537       1,719
Hold buffers inserted, global route (log)      128         211
Slew repair at global route, nets (buffers)    21 (36)     27 (51)
=============================================  ==========  ==========

The trial was not routed, so it is judged at global route only. It is not
in the flow of this release.


7 What r12 leaves open
======================

- The port registers stand 50.5 ps from the mean clock arrival, not at r5's
  35.8 ps (section 6). The trial that balances the ungated branch after the
  macro clock buffers has been judged at global route only.
- A new router session on the routed base finds about 400 violations that
  the flow's router did not count, and each change on the routed database
  then routes over the whole block. The ECO stage stopped once on
  ``DRT-1231`` because of it, and a pin named twice would stop it for good.
  The cause inside the router was not found.
- The figures of r7 and r8 by path group were not kept, so section 5 gives
  them for r12 alone.
