.. ============================================================================
.. r11-release.rst  Release run of 1.0 from a clean checkout, stopped by a router error
.. ============================================================================

======================================================
r11 Release run of 1.0, stopped by a router error
======================================================

A fresh clone of commit 4cd2917 with an empty ``build/`` ran ``make signoff
NUM_CORES=8`` from 02:24 UTC on 2026-12-21. It was the first clean-checkout
run of the whole present flow: the tree stage with the dummy-load move
(6e0c8c3) and the repair stage with hold repair on the extraction (bec4e92),
then the ECO stage, both sign-off runs, the project's checks, ``make
traces``, ``make mutant-answers`` and ``make pictures``.

The run stopped at 06:10 in the repair stage, when the detailed router failed
with ``DRT-1231`` (section 2). make stops at a failed stage, so no sign-off
step ran: this run gives no verdict for either revision, and release 1.0 was
not made from it. Synthesis and placement are byte-identical to r7 and r9
(``3_place.odb`` has the same SHA-256 as r9's).

1 Tree, global and detailed routing
===================================

``cts_post.tcl`` moved 83 flops to the nearest leaf of their gated clock and
level, 27 leaf buffers to their flops, 40 more flops after that, and 20 dummy
loads beside their leaf buffer. ``scan_reorder.tcl`` stitched seven ``clk``
chains of 844 or 845 flops and one ``hclk`` chain of 92.

=============================================  ==========  ==========  ==========
Figure                                         r7          r9          r11
=============================================  ==========  ==========  ==========
Hold buffers after the tree (instances)        3,288       1,919       1,916
Global-route slew repair, nets (buffers)       10 (16)     30 (47)     21 (36)
Hold buffers after global routing              3,815       2,542       2,488
Cells after global routing                     54,616      53,376      53,307
Global route overflow                          0           0           0
Detailed routing, 8 threads                    101 min     97 min      122 min
Router violations after detailed routing       0           0           0
=============================================  ==========  ==========  ==========

The cells count every placed standard cell that is not fill, tap or decap,
from the databases (``4_cts.odb``, ``5_1_grt.odb``). Global routing of r11
ended with +1.3 ps of setup slack at SS with its own parasitics (r9:
-0.3 ps).

2 Repair stage
==============

The repair stage (``flow/eco_repair.tcl``) read the routed database with the
extraction, found one net within 10% of the slew limit and no clock pin over
its 50 ps threshold, so it added no clock buffer. With the constraints read
again after the extraction, the worst hold slack was +8.4 ps, under the
stage's 10 ps margin, on 2 endpoints:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   worst slack min 8.4096
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack min 10.7906
   [INFO FLW-0951] eco_repair.tcl: 6 nets routed again

The two hold endpoints were a scan link into ``pack.wr_data_a[71]`` and a
write address of a register file macro. Legalization moved the three new
cells by 0.2 um in all, and 6 nets lost their wires. The router's pin access
found an access point for every pin. Its first two passes over the whole
block found 374 and 340 violations, as the same stage's router did in r9
(371, 331) and r10 (287, 219) before it reached none. In the third pass it
stopped:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 50% with 340 violations.
   [ERROR DRT-1231] Pin array.accumulate\[1\].products\[78\]$_DFF_P_/SI does not have access point
   Error: eco_repair.tcl, 136 DRT-1231

The flop is at (48.4, 63.2) um in the array. The new cells stood at (72.1,
85.1) um (``load_slew7900``), (114.2, 90.5) um (``hold7901``) and (161.1,
105.8) um (``hold7902``), as the same script printed them when run again to
that point, so the nearest is 32 um away. The flop's scan-in net is not one
of the 6 that the stage changed. The error therefore comes from the
router's passes over routing that the repair did not touch (section 5). Its cause inside the router was not found in this session.

3 Sign-off of the routed database before repair
===============================================

To see what the failed stage had left, ``signoff run signoff/dfu.toml -D
variant=base -j 4`` was run on r11's routed database before repair (``-D
flow`` naming r11's work folder), from a separate checkout of the same
commit. That checkout has no lock beside it, so ``lock`` was not applicable,
and the flow writes a GDS only for the repaired variant, so ``drc`` and
``lvs`` stopped with an error for want of a GDS:

.. code-block:: text

   SIGNOFF FAIL dfu (not signed off): 26 passed; failed: drc, lvs;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, ``record`` among them, against the figures of r10
in ``runs/signoff.csv``. The repair stage's own view of hold (+8.41 ps at
FF) is the figure that sign-off gives, so its 10 ps hold margin and its 10%
slew margin, not a miss, made the stage route again.

=====================================  ==============  ==============  ==============
Figure                                 r7              r10             r11, before
                                                                       repair
=====================================  ==============  ==============  ==============
Setup slack, func SS                   +9.2 ps         +15.5 ps        +11.0 ps
Setup slack, func TT and FF            +123, +174 ps   +118, +169 ps   +113, +167 ps
Hold slack, func FF                    +7.3 ps         +4.1 ps         +8.4 ps
Hold slack, func SS and TT             +24.6, +12.9    +24.8, +11.3    +34.3, +21.0
Setup slack, shift SS                  +4,486 ps       +4,369 ps       +4,373 ps
Clock-pin slew at TT, worst            38.0 ps         28.2 ps         24.3 ps
Port registers from the mean, SS       53.8 ps         47.7 ps         50.5 ps
Worst data slew at SS                  not kept        282.2 ps        291.3 ps
Hold buffers (instances)               3,815           2,548           2,488
Placed cells                           54,625          53,368          53,291
Cell area (um2)                        7,158           7,029           7,021
Wire length (um)                       354,364         357,936         354,817
Power at SS (estimate)                 120.94 mW       120.94 mW       120.91 mW
=====================================  ==============  ==============  ==============

The worst setup path at SS is ``wk_tag[0]`` into ``queue.held_wake_a``, and
the worst hold path at FF the scan link from
``normalize.g_group_size[7].value[6]`` into ``pack.wr_data_a[71]``. The
worst clock-pin slew at TT fell to 24.3 ps, with no clock buffer added after
the tree. The port registers stand 50.5 ps from the mean clock arrival
(``res_valid`` at 347.2 ps against a mean of 296.7 ps at SS), within the
55.6 ps allowed but not back at r5's 35.8 ps.

4 The repair stage again
========================

The stage was run again outside make on the same routed database, with the
same script, margins and 8 threads, into a work folder of its own. It made
the same three cells and 6 nets, its router found the same 374 and 340
violations in its first two passes, and it failed with the same error on the
same pin in the third. The failure is repeatable, so running the stage again
as it stands will not pass.

5 The router on the unchanged database
======================================

A third session read the same routed database, removed the fill as the
repair stage does, started and ended an incremental global route with no
change, and ran the router (4 threads, no repair). Its first pass ended
with 340 violations, though no cell or net had changed and the flow's own
detailed routing had ended with none. The violations that the repair
stage's router works through, and its passes over the whole block, therefore
come from the routed database as a new router session reads it, not from the
repair's three cells. Which violations they are was not read in this
session.

6 What r11 leaves open
======================

- No clean-checkout ``make signoff`` of the present flow has reached a
  verdict. r11 stopped at the repair stage's detailed routing with
  ``DRT-1231``, so the ECO revision, both sign-off runs, the project's
  checks, ``make traces``, ``make mutant-answers`` and ``make pictures`` did
  not run in it, and release 1.0 is not made.
- The routed database before repair meets every sign-off limit that was
  judged on it (section 3), with ``drc`` and ``lvs`` not judged for want of
  its GDS.
- A router session on the unchanged routed database finds about 340
  violations in its first pass (section 5). The repair stage cannot finish
  on r11 until that, or the stage's need to route, is dealt with.
- The port registers stand 50.5 ps from the mean clock arrival, not at r5's
  35.8 ps.
