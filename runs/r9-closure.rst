.. ============================================================================
.. r9-closure.rst  Closure at cause, both revisions from a clean checkout
.. ============================================================================

======================================
r9 Closure at cause, clean checkout
======================================

A fresh clone of commit 1acd7a5 with an empty ``build/`` ran ``make signoff
NUM_CORES=8``. The RTL is that of 2b11706 and the outline is unchanged. The
run took the misses of r5, which r6 and r7 had repaired on the routed
database, back to the stages that caused them. Synthesis and placement are
byte-identical to r7, so every difference below comes from the clock-tree
stage on.

1 Clock leaves in the copy A channels
=====================================

The tree builder puts leaf buffers that land on a macro into the nearest free
rows, which in copy A can be the neighbouring bank channel. In r7 two leaves
of the repack clock had changed places in this way, each 25 um from its own
flops behind a macro:

.. code-block:: text

   leaf driver (x, y um)                        flops at x      clock slew, SS
   clkbuf_4_5_0_pack.write_a_clk  95.3, 97.6    69 to 73        145 to 148 ps
   clkbuf_4_9_0_pack.write_a_clk  74.4, 98.7    97 to 100       74 to 76 ps

After the tree, ``cts_post.tcl`` now moves each flop that is more than 12 um
from its leaf buffer to the nearest leaf of the same gated clock and level
(83 flops), moves a leaf buffer whose flops are mostly far away beside them
(27 buffers), and repeats the first step for the flops that this leaves
behind (40 flops). Flops more than 15 um from their leaf buffer fell from 193
to 30. On the routed database before repair, sign-off's ``clocks`` check
passed with the worst clock-pin slew at 43.6 ps at TT (r5: 143.8 ps) and the
port registers 47.6 ps from the mean arrival at SS (r5: 35.8 ps, r7: 53.8 ps).

One leaf was still buffered by the repair stage. The tree's dummy load of
``clknet_4_1_0_pack.write_a_clk`` had stayed where its leaf buffer stood,
22 um away in the other channel, and ``pack.wr_data_a[10]`` reached 51.8 ps
at SS, over the repair's own threshold of 50 ps at SS though within
sign-off's limit. Commit 6e0c8c3, after this run, moves the dummy loads
beside their leaf buffer (20 of 519 on this placement). It has been run on
r9's placement through the tree and global route only: no dummy load is left
more than 12 um from its driver, the hold buffers stay at 1,916 instances
after the tree (1,919 in r9), and global routing ends with no overflow and
+1.3 ps of setup slack at SS with its own parasitics (r9: -0.3 ps).

2 Data slew before routing
==========================

The slews that repair saw after global routing were 8 to 22% under those of
the final extraction on the pins that missed in r5:

.. code-block:: text

   pin                                     extracted   global route   placement
   _56449_/A                                 345.7 ps       308.1 ps    151.0 ps
   array.product_row[2].row_gate.icg/ENA     337.7 ps       309.1 ps    299.1 ps
   _56691_/B                                 334.8 ps       285.4 ps    127.3 ps
   _56393_/B                                 326.9 ps       267.1 ps    153.6 ps

The repair after global routing now aims 25% under the slew limit and 20%
under the capacitance limit (``grt_pre.tcl``). It found 52 nets over that
margin, resized 30 cells and inserted 47 buffers (r7: 10 nets, 16 buffers).
On the routed database before repair, sign-off's ``electrical`` check passed
at SS, TT and FF: worst slew 293.9 ps at SS against 320 ps, worst
capacitance 20.8 fF against 23.0 fF.

The repair stage, which works 10% under the limit with the final
extraction, then buffered the one net whose slew stood between 288 and
320 ps.

3 Hold buffers on scan paths
============================

``scan_reorder.tcl`` stitches the chains again after the tree, leaf by leaf
within each domain, and cuts each domain's walk into chains of equal length
(844 or 845 ``clk`` flops, 92 ``hclk`` flops), with no chain ending on a
synchronizer's first stage. Changes of leaf along the chains fell from 3,319
to 641. The table counts hold buffer instances in the databases, because
the repair log's count of inserted buffers does not follow them.

=============================================  ==========  ==========
Figure                                         r7          r9
=============================================  ==========  ==========
Hold buffers after the tree (instances)        3,288       1,919
Hold buffers after global routing              3,815       2,542
Hold buffer chains that end on a scan input    2,218       368
Hold buffers in the final layout               3,815       2,542
Cells after global routing                     54,616      53,376
Placed cells, final (sign-off)                 54,625      53,362
Cell area, final (um2)                         7,158       7,029
=============================================  ==========  ==========

Most hold buffers left are on the issue and load inputs, on the macro write
data, which needs about 50 ps of hold, and on scan links where a chain
changes leaf.

4 Scan-enable timing
====================

The shift mode now holds only ``scan_mode`` at 1. ``scan_en`` is a free input
with half-period budgets against both clocks, so its switch between shift
and capture reaches the scan enable of every scan flop and is timed at
100 MHz, with the capture cycle's functional paths. The clock gates' test
enable is ``scan_en`` or ``scan_mode``, which is constant in shift.

On the r9 layout the shift mode passes setup with +4,369 ps at SS and the
scan enable's paths meet hold, with the same worst hold path as the func
mode (below).

5 Pictures
==========

``make pictures`` draws the routed layout with most cells coloured by unit
(``runs/dfu_final.png``) and the global-route congestion from the router's
own usage figures (``runs/dfu_congestion.png``).

Both pictures in ``runs/`` are of r9 (the layout after the repair stage,
the congestion of global routing). Global routing ended with no overflow at
23.8% of the resources, and 14.6% of the gcells stand between 90 and 100%,
nearly all of them over the macros, whose obstructions cover M1 to M4, and
in the array between the two macro rows. 0.1% of the cells keep no unit
colour.

6 Sign-off of both revisions
============================

Detailed routing took 97 minutes at 8 threads and ended with no violation.
The repair stage then found one net 10% under the slew limit and the clock
pin of section 1, inserted two buffers, and routed 4 nets again (45 minutes,
most of it the router's passes over the whole block).

The whole ``signoff run signoff/dfu.toml`` on the repaired layout, run with
``--record`` from a checkout of 9773a40 (the same flow and constraints; a
newer bench), ended ``SIGNOFF FAIL`` on ``slack`` alone, with 26 checks
passed:

.. code-block:: text

   FAIL  slack   32 of 36 items passed
         fail hold/func/TT: -0.000221 ns, iss_valid to queue.held_wake_b$_SDFF_PP0_/D
         fail hold/func/FF: -0.003444 ns, iss_valid to queue.held_wake_b$_SDFF_PP0_/D;
              2 of 13300 endpoints miss
         (the same in mode shift)

The path is the one that held the worst hold in r7 (+7.3 ps there), from
``iss_valid`` through one hold buffer instead of two. The port budgets count
from a register at the mean clock arrival. The flow's hold repair, after the
tree and after global routing, timed these inputs from the register that the
tree stage had picked with placement parasitics, and sign-off picks its own
with the extraction. With the flow's constraints read again after the
extraction, the flow gives -3.43 ps on this path, as sign-off does. The
repair stage repaired slew only. Run r10 adds hold repair to it, with the
constraints read again after the extraction, on this routed database.

The table compares the sign-off figures of the base revision, all at the
worst of the mode's corners unless named.

=====================================  ==============  ==============
Figure                                 r7              r9
=====================================  ==============  ==============
Setup slack, func SS                   +9.2 ps         +24.1 ps
Setup slack, func TT and FF            +123, +174 ps   +128, +177 ps
Hold slack, func FF                    +7.3 ps         -3.4 ps
Hold slack, func SS and TT             +24.6, +12.9    +5.1, -0.2 ps
Setup slack, shift SS                  +4,486 ps       +4,369 ps
Clock-pin slew at TT, worst            38.0 ps         28.2 ps
Port registers from the mean, SS       53.8 ps         47.7 ps
Clock skew, clk                        125.5 ps        110.3 ps
Placed cells                           54,625          53,362
Cell area (um2)                        7,158           7,029
Wire length (um)                       354,364         357,934
Power at SS (estimate)                 120.94 mW       120.94 mW
Static IR drop at SS (estimate)        12.5 mV         12.5 mV
Timed endpoints                        27,250          33,255
=====================================  ==============  ==============

Timed endpoints rose with the shift mode's free scan enable. The setup
figure at SS is now the normalizer's partial sums (``array.col_sum[243]`` to
``normalize.partial_sum_q[184]``).

The ECO stage then ran on r9's repaired layout as it had on r7's: 18 gates
in the old increment cone, the same 13 of them removed (the names that
``signoff/dfu_rounding.toml`` lists), 19 gates added, 13 fill cells removed
and 32 nets routed again.

The make run was stopped when its first sign-off step began, after the ECO
stage had written its GDS, so that the machine could route r10. The
project's checks were run by hand on the r9 base layout, with the commands
that ``make signoff`` uses:

.. code-block:: text

   check_scan: PASS (8 chains, 844 to 845 clk flops and 92 hclk flops shifted
               through the final netlist)
   check_xprop: PASS on the netlist
   check_layout: PASS (SLVT 2,167 of 53,362 standard cells, 4.1%; 52.1% at the
                 start; one flat level)

The ECO revision's sign-off was run apart from make, from a checkout of
6e0c8c3, on this layout: ``SIGNOFF FAIL dfu-rounding``, 27 checks passed,
with ``frozen`` and ``goals`` passing (``eco_instances`` 19) and ``slack``
failing on the same input paths (hold -2.9 ps at FF), besides ``record``.
Not run on r9: the ``record`` comparison of the base (``runs/signoff.csv``
held r6's figures, and the ``--record`` run above wrote a copy outside the
repository, since r9 fails hold), and ``make traces`` on its netlists.
