.. ============================================================================
.. index.rst  Table of flow runs of the dfu level
.. ============================================================================

=================
Runs of ``dfu``
=================

Every run is at the slow corner (SS, 0.63 V, 100 C) with 33 ps setup
uncertainty and 5% derates, unless its record says otherwise. Slack before the
clock tree is with ideal clocks. The table gives the stage that each run
reached and its figures, and the records beside it give the cause and fix of
each run that decided something.

=====  ==========================  =============  =========  ========  =========  ========  =====  ==============  ===========================================
Run    Stage reached               RTL            WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)      Record
=====  ==========================  =============  =========  ========  =========  ========  =====  ==============  ===========================================
r1     Synthesis, G = 3            pre-5ea0cf2      n/a        n/a       n/a        n/a       n/a    12,719          r1-first-synthesis.rst
r2     Detailed placement, G = 3   pre-5ea0cf2      -41.3      -41.3     n/a        n/a       n/a    13,460 (58%)    r2-placement-g3.rst
r3     Detailed placement, G = 2   dc41813        +34.5      0         -5.89      0         n/a    10,371 (55%)    r3-placement-g2.rst
r4     Clock tree, G = 2           dc41813        +8.5       0         +6.15      n/a       n/a    10,966 (59%)    r4-clock-tree.rst
r5     GDS and sign-off            2b11706        +9.4       0         +6.5       0         0      10,900 (59%)    r5-first-full-pass.rst
r6     Repair on routed r5         2b11706        +9.2       0         +7.3       0         0      10,903 (59%)    r6-routed-repair.rst
r7     Clean checkout, signoff     2b11706        +9.2       0         +7.3       0         0      10,903 (59%)    r7-clean-checkout.rst
r8     Rounding ECO on r7          2b11706+eco    +9.2       0         +6.7       0         0      10,903 (59%)    r8-rounding-eco.rst
r9     Clean checkout, closure     2b11706        +24.1      0         -3.4       0         0      10,774 (58%)    r9-closure.rst
r10    Hold repair on routed r9    2b11706        +15.5      0         +4.1       0         0      10,774 (58%)    r10-hold-repair.rst
r11    Clean checkout, stopped     2b11706        +11.0      0         +8.4       0         n/a    10,767 (58%)    r11-release.rst
       in repair (router error)
r12    Clean checkout, release     2b11706        +11.0      0         +8.4       0         0      10,767 (58%)    r12-release.rst
       1.0, both revisions
r13    Clean checkout, branch      2b11706        +9.6       0         +7.2       0         0      10,750 (58%)    r13-branch-balance.rst
       after macros; repair
       resumed, base revision
r14    Clean checkout, one make    2b11706        +9.6       0         +7.2       0         0      10,750 (58%)    r14-clean-run.rst
       run of both revisions,
       base revision
r15    Clean checkout, release     2b11706        +9.6       0         +7.2       0         0      10,750 (58%)    r15-release.rst
       1.1, both revisions,
       base revision
r16    Macro clock gates, first    0cdca3b        +13.6      0         +3.8       0         0      10,639 (57%)    r16-macro-clock-gates.rst
       full run, development
       checkout, base revision
r17    Core reset fixes, clean     11a414d        +19.6      0         +3.5       0         0      10,615 (57%)    r17-core-reset.rst
       clone, base revision
r18    Release 2.0, clean clone,   25c96c5        +19.6      0         +3.5       0         0      10,615 (57%)    r18-release-2.0.rst
       one make run of both
       revisions, base revision
=====  ==========================  =============  =========  ========  =========  ========  =====  ==============  ===========================================

Area is the standard-cell and macro area, with the utilization of the core in
parentheses. From r5 on, slack and DRC are sign-off's, with extracted
parasitics, at the worst corner of the func mode (setup at SS, hold at FF),
and DRC counts the deck's judged markers. The figures of r11 are sign-off's
on its routed database before repair, since its repair stage stopped with a
router error and no GDS was written. The figures of r13 are sign-off's on
its repaired base, the base revision; its ECO revision passed as well
(its record, section 5.3).
The figures of r14 are sign-off's on its repaired base, from the one make
run that built and signed off both revisions; its ECO revision passed as
well (its record, section 4).
The figures of r15 are sign-off's on its repaired base; r15 ran the flow of
r14 on a newly installed machine, gave the same figures in both revisions,
and made release 1.1 (its record, section 2).
The figures of r16 are sign-off's on its repaired base, the first layout
with the macro clock gates; its ECO revision passed as well, and both were
recorded (its record, section 4). Its area is sign-off's cell area and the
macros' Liberty area.
The figures of r17 are sign-off's on its repaired base, counted as for r16;
its ECO revision passed as well, and both were recorded (its record,
section 3).
The figures of r18 are sign-off's on its repaired base, counted as for r16;
r18 is the release run of 2.0, one make run of both revisions at one commit
from an empty build folder. Its layouts are those of r17, DEF for DEF, and
every step passed, ``record`` included (its record, section 2).

The function checks of the ECO revision's RTL, before its layout, are in
eco_rtl.rst.

The survivors of the mutation draws, with the test and proofs that answer
them, and the hand-made mutants of the ECO lines are in mutants.rst.

The port-trace comparisons of both revisions (``make traces``) are in
traces.rst, with the summaries of its last run in ``traces/``.
