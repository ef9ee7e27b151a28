.. ============================================================================
.. r5-first-full-pass.rst  First pass from RTL to GDS
.. ============================================================================

============================
r5 First full pass to GDS
============================

The RTL of commit 2b11706 (the two fixes of DR-10 and DR-11) was taken from
synthesis to GDS with ``make gds`` at 8 threads, and then judged by a whole
``signoff run``. The flow settings are those of commit 111dd09. Synthesis and
placement gave the same outline and cell count as r3. Three problems stopped
or spoiled the first attempts, and each was fixed before the stage that it
hit was run again.


1 Clock tree
============

The tree builder delays the branch of the ungated registers by a chain of
delay buffers to match the gated branches. It overshot by about 38 ps, and
the port registers sit on that branch. Hold repair then found the wakeup and
issue capture registers late against the mean arrival from which the input
budgets count, and put hold buffers of 60 to 90 ps onto those paths.

.. code-block:: text

   Worst setup path of group wakeup, before the fix
    720.00 1039.44 ^ input external delay
     90.56 1364.43 v hold6437/Y (HB4xp67_ASAP7_75t_L)
    -5.4 ps slack at queue.entry_b_ready[1]/D

``cts_post.tcl`` now takes the overshooting chain buffers out before the
constraints are read again and timing is repaired. On this tree one buffer
came out (19.3 ps), and the branch moved from 17.6 ps after the mean to
1.4 ps. The table compares the two trees, with placement parasitics at SS.

=================================================  ==========  ==========
Figure                                             Before      After
=================================================  ==========  ==========
Hold buffers inserted after the tree               3,362 (r4)  1,881
Wakeup setup WNS (ps)                              -5.4        +9.4
Output registers, largest distance from mean (ps)  +50         +27
Flops on port paths more than 30 ps from the mean  105         0
=================================================  ==========  ==========

The clock gates of the queue slots and counters stand 47 to 108 ps before the
mean, since their gated registers are the ones on the port paths.


2 Global route
==============

Global routing after the tree ended with one overflowing M6 gcell at the
north pin edge (total usage 26%), and the flow stops on any overflow. M6 and
M7 lose a third of their tracks to the straps, so their reserve drops from 25%
to 15% before global routing. The repair at global route then spent its time
on ``scan_en`` setup at 900 MHz into 774 scan flops (-49 ps). ``scan_en`` is 0
in functional operation and switches only at the shift rate, so the flow drops
its setup check from global route on, keeping hold on the shift paths, and
sign-off's func mode holds it at 0 by case analysis. The bench asserts that it
stays 0.

With both fixes, global routing ended with no overflow (23.8% of the
resources used). Its repair took the wakeup and issue paths from -43.1 ps to
+1.1 ps of setup with global-route parasitics, left one hold endpoint 5.7 ps
short of its 15 ps margin, and found no antenna violation.


3 Detailed route and the whole sign-off run
===========================================

Detailed routing took 2 h at 8 threads (it shared the machine with a second
flow for part of that time): 12,079 violations after the first pass, 2,338,
1,665, 25, and none after the seventh, with no antenna violation. The whole
``signoff run signoff/dfu.toml`` on this layout (the ``base`` variant) took
25 minutes and ended ``SIGNOFF FAIL``, with 26 checks passed and three
failed. The tool's lines for the failing checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 226 s
         fail slew/func/SS: 50 pins over; worst _56449_/A 0.3457 ns (at most 0.32),
              array.product_row[2].row_gate.icg/ENA 0.3377 ns (at most 0.32)
         fail slew/func/TT: 11 pins over; worst _56691_/B 0.3247 ns (at most 0.32)
         fail slew/func/FF: 20 pins over; worst _56691_/B 0.3342 ns (at most 0.32)
         (the same three in mode shift)
   FAIL  clocks       14 of 16 items passed, 777 s
         fail slew/func/TT: 143.8 ps (at most 60), pack.wr_data_a[21]$_DFF_P_/CLK;
              17 of 6005 pins over
         fail slew/shift/TT: 143.8 ps (at most 60), pack.wr_data_a[21]$_DFF_P_/CLK;
              17 of 6005 pins over
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dfu: run once with --record,
              and commit it

The slew misses are on a few high-fanout data nets (the enables of the
array's row clock gates among them) by up to 26 ps, which repair at global
route had estimated under the limit. The clock-pin slews come from seven leaf
nets of the repack and store clock gates whose flops sit in the macro
channels of copy A, 25 um from their tree buffer, so that the wire detours
around the macros (21.8 fF of wire for 7 flops on the worst net). The record
check fails until a run is recorded.

The table gives the main figures of the run, all at the worst of the mode's
corners unless named.

=================================  =============  ==========================
Figure                             Value          Limit or target
=================================  =============  ==========================
Setup slack, func SS               +9.4 ps        >= 0
Setup slack, func TT and FF        +124, +174 ps  >= 0
Setup slack, shift SS              +4,484 ps      >= 0
Hold slack, func FF                +6.5 ps        >= 0
Hold slack, func SS and TT         +24.7, +13.6   >= 0
Port registers from the mean       35.8 ps        5% of the period
Clock latency, clk SS              297 ps
Clock skew, clk                    130 ps
Power at SS, workload (estimate)   120.9 mW       (macros 111.6 mW)
Static IR drop at SS (estimate)    12.5 mV, 2.0%  18.9 mV, 3%
Placed cells                       54,600
Cell area, utilization             7,154 um2, 58.8%
Die                                177.478 x 112.544 um (19,974 um2)
Wire length                        355,210 um, 548,018 vias
DRC (deck), router violations      0, 0
SLVT share (own check)             4.0%           <= 32%
=================================  =============  ==========================

The worst setup paths by group with the final extraction, at SS (flow
constraints, in which ``scan_en`` stays free, so the scan group holds the
scan enable's setup that sign-off's func mode leaves out), and the hold by
group at FF:

.. code-block:: text

   SETUP at corner slow                      HOLD at corner fast
   group         endpoints   WNS (ps)        group         endpoints   WNS (ps)
   wakeup               17       42.4        wakeup                4       22.0
   scan               6061      -17.3        scan               5968       17.2
   issue_inputs        518       50.4        issue_inputs        343        1.6
   load_inputs         139       47.7        load_inputs         138        4.3
   outputs             331       14.9        outputs             331       37.1
   select              496       43.9        select              507       11.8
   accumulate         2478       86.6        accumulate         2854       10.9
   normalize          2443        9.4        normalize          2443       13.8
   round              1567      106.9        round              1567       12.3
   pack               1041      583.0        pack               1046        6.5

Both loops close with margin after the clock-tree fix: the select loop at
+43.9 ps and the accumulation at +86.6 ps. The normalizer is the tightest
group at +9.4 ps, and the issue inputs the tightest hold at +1.6 ps at FF in
the flow's own timing (+6.5 ps worst hold in sign-off).


4 What to fix first
===================

The slews are fixed on the routed database by a scripted repair stage
(``make eco``, run r6), with repair_design at a 10% slew margin and a tree
buffer beside the slow sinks of each leaf net whose flop clock pins exceed
50 ps at SS. After that the next things to improve are the normalizer
(+9.4 ps), the hold on the issue inputs at FF, and the 1,881 hold buffers,
most of them on scan paths between clock leaves, which re-stitching the
chains by leaf after the tree would remove.
