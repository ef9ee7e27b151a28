.. ============================================================================
.. traces.rst  Port-trace comparisons of both revisions
.. ============================================================================

==========================
Port-trace comparisons
==========================

``make traces`` ran as a step of ``make signoff`` in run r12, on the final
netlists of both revisions of that run (base, variant ``repair``; ECO,
variant ``rounding``), with the files of commit 90c6d76. It recorded the
twelve bench runs on six designs, and all four comparisons passed in 633 s.
The summaries that ``scripts/trace.py check`` wrote are in ``runs/traces/``,
and the full comparisons go into the hand-off views. Earlier, on a fresh
clone of commit 309e226 with the netlists of r7 and r8, the same four
comparisons had passed with the same results, run by run.

.. code-block:: text

   TRACE CHECK PASS reference
   TRACE CHECK PASS eco-rtl
   TRACE CHECK PASS base-netlist
   TRACE CHECK PASS eco-netlist
   traces: 633 s

The table gives the cycles compared in each comparison and the cycles that
the expected differences left out.

=============  ========  =================  ========================================================
Comparison     Runs      Cycles compared    Differences accepted
=============  ========  =================  ========================================================
reference      12        43,389             8 runs from their first differing cycle, 4 runs match
base-netlist   12        102,055            ``res_data`` in 300 cycles, ``scan_out`` in every cycle
eco-rtl        12        102,055            529 results, 41 copies, 36 stores, 3,040 cycles of held
                                            ``res_data`` and 787 of held ``st_data``
eco-netlist    12        102,055            ``res_data`` in 300 cycles, ``scan_out`` in every cycle
=============  ========  =================  ========================================================

The reference comparison counts the cycles of each differing run up to its
first difference only.


1 Reference
===========

The reference is the RTL of commit 905931c. That commit added the top-level
testbench with nine runs, and a record of those nine runs with the bench of
that commit passed all of them. Run on the present bench, the reference
passes four runs and fails eight. The clock-gated RTL of commit
dc41813 gave exactly the same traces in all twelve runs.

To name the fix behind each difference, the two changes of commit 2b11706
were recorded apart on the RTL of commit dc41813: once with only the queue of
DR-10 and once with only the AHB hold-off of DR-11. With DR-10 alone, the six
runs marked DR-10 below match the frozen RTL in full, and the two fabric
reset runs still match the reference. With DR-11 alone it is the other way
round. These two records were made by hand, with the bench as it was before
commit 0be85ad added the capture phase of ``+test=core_reset``, and are not
part of the target.

================================================  =======  ====================  =====
Run                                               Cycle    Ports                 Fix
================================================  =======  ====================  =====
``+test=wakeup``                                  85       gnt_valid, gnt_dst    DR-10
``+test=random +seed=1``                          113      gnt_dst               DR-10
``+test=rounding``                                116      gnt_dst               DR-10
``+test=fabric_reset +seed=2 +fabric_ns=2.3``     146      hreadyout, hrdata     DR-11
``+test=fabric_reset``                            169      hreadyout, hrdata     DR-11
``+test=random +seed=2``                          303      gnt_valid, gnt_dst    DR-10
``+test=backpressure``                            584      gnt_dst               DR-10
``+test=ahb +seed=3 +fabric_ns=2.3``              1430     gnt_dst               DR-10
================================================  =======  ====================  =====

.. code-block:: text

   test=wakeup
     A fail, BENCH FAIL printed, B pass, 82 cycles compared
     first difference, cycle 85:
       A TRACE 85 1 0 0 00 1 1 41 2e0d94c0... 0 0 0 00 2e0d94c0... 1 0 00000000 00
       B TRACE 85 1 1 0 fe 1 1 41 2e0d94c0... 0 0 0 00 2e0d94c0... 1 0 00000000 00

The reference also fails ``+test=core_reset``, although its trace matches in
all 6,824 cycles. The run ends with a scan capture phase that prints no trace,
in which ``scan_mode`` opens every clock gate. The reference has load enables
where commit dc41813 put the clock gates, so a result cut by the core reset
never reaches ``res_data``. The record of commit dc41813 passes this run.
The expectations name this failure with its reason.


2 Netlists and the ECO RTL
==========================

Both netlists were simulated with cell models that the kit's Liberty gives,
as in the scan check, and passed all twelve runs. Each matches its RTL in
every cycle and port except two. ``res_data`` differs in cycles 4 to 28 of
every run, before the first result in cycle 29, because its registers have no
reset and power up at 0 in the RTL and at all ones in the netlist. The RTL
ties ``scan_out`` low, while the netlist drives it from the chain ends. The
check leaves ``scan_out`` out only while the RTL holds 0.

The frozen RTL, run with the ECO vectors, fails every run on results rounded
under codes 5 and 6 and on nothing else. Every differing result is one of
those failures, and every other difference carries such a value, as a copy,
a store or a data port that holds it. The figures equal those found by hand
in the ECO RTL's function checks.


3 Seen to fail
==============

A second clone of commit 309e226, with the AHB hold-off shortened from eight
to seven ``hclk`` cycles (``HOLD_OFF`` in ``rtl/dfu_ahb.sv``), was run through
the same target. The bench passed every run on the changed RTL and on its ECO
copy, and the target failed in 8 min 2 s. Both netlist comparisons found the
two fabric reset runs differing where the shorter hold-off ends:

.. code-block:: text

   FAIL test=fabric_reset                           DIFFER from cycle 181 in hreadyout hrdata, not expected
   FAIL test=fabric_reset,seed=2,fabric_ns=2.3      DIFFER from cycle 162 in hreadyout hrdata, not expected
   TRACE CHECK FAIL base-netlist: 2 problems
   TRACE CHECK PASS reference
   TRACE CHECK PASS eco-rtl
   TRACE CHECK FAIL eco-netlist: 2 problems
   make: *** [flow/traces.mk:108: traces] Error 2

The reference comparison passed on this copy, because both fabric reset runs
still first differ from the reference in cycles 169 and 146. The tests in
``tests/test_checks.py`` make the check fail on an unexpected difference, a
difference at another cycle, a failed run and a missing run or record.


4 Not checked
=============

A run that differs from the reference is not compared after its first
difference, so the reference comparison cannot see a change in that part of
the run. The changed hold-off above was caught only because the netlists
still hold the eight-cycle one. The scan capture phase prints no trace and is compared by none.
Verilator builds the bench without optimization, which cuts a record of a
netlist from over ten minutes to about three. ``make handoff`` was only
dry-run with the new lines (``make -n``).


5 Macro clock gates
===================

The RTL now gates the read and write clocks of every macro bank. ``make
traces`` gained two checks for it. The comparison ``frozen`` records the RTL
of commit 2b11706 on the present bench and compares it with the RTL of this
checkout over all twelve runs, with no difference accepted and every run of
both records required to pass. The case check ``read-gate`` counts each
multiply with both sources ready that is accepted into an empty queue in
cycle t - 1 and granted in cycle t. A monitor bound into the record of this
checkout's RTL (``tests/unit/read_gate_monitor.sv``) checks that the read
clocks every bank that the grant reads and that each copy's read data equal
the register's contents, which the monitor keeps from the write port. The
check fails when a run does not reach the case, when the monitor reports a
failure and when a run gives no count.

Only the records of RTL were made, with the new target ``make traces-rtl``,
on the RTL of commit 0cdca3b. All four comparisons of RTL
passed in 241 s. The netlist records and the two netlist comparisons need
the flow and were not run.

.. code-block:: text

   TRACE CHECK PASS reference
   TRACE CHECK PASS frozen
   CASE CHECK PASS read-gate
   TRACE CHECK PASS eco-rtl
   traces-rtl: 241 s

The frozen comparison matched all 102,055 cycles of the twelve runs. The
case was reached 33 times, in every run, as the table below shows. Eight runs
reach it once only, at their first multiply.

================================================  ===========
Run                                               Occurrences
================================================  ===========
``+test=workload``                                2
``+test=random +seed=1``                          9
``+test=special``                                 1
``+test=rounding``                                1
``+test=backpressure``                            1
``+test=wakeup``                                  1
``+test=ahb``                                     1
``+test=core_reset``                              7
``+test=fabric_reset``                            1
``+test=fabric_reset +seed=2 +fabric_ns=2.3``     1
``+test=ahb +seed=3 +fabric_ns=2.3``              1
``+test=random +seed=2``                          7
================================================  ===========

Four copies of the RTL were recorded as bad inputs. With the AHB hold-off
shortened from eight to seven ``hclk`` cycles, the bench passed every run
and the frozen comparison failed on both fabric reset runs, which the
reference comparison cannot see. With each read gate's enable delayed by one
register, every run failed from cycle 29 in ``res_data``. With the enable
formed a cycle early from the queue's registers (the banks of every valid
entry not granted), the case check failed in every run at its first
multiply. A copy whose gates open in the grant cycle and in the cycle after
it matched the frozen RTL in every cycle, because an edge without a read
enable changes no read data.

.. code-block:: text

   FAIL test=fabric_reset                           DIFFER from cycle 181 in hreadyout hrdata, not expected
   FAIL test=fabric_reset,seed=2,fabric_ns=2.3      DIFFER from cycle 162 in hreadyout hrdata, not expected
   TRACE CHECK FAIL frozen: 2 problems

   FAIL test=workload: CASE FAIL read_gate edge 11: copy 0 bank 0001 took no read clock
   FAIL test=workload: CASE FAIL read_gate edge 11: copy 0 register 12 read 00000000000000000000000000000000, expected 22810000000000a78efdc4038976b9a6
   CASE CHECK FAIL read-gate: 72 problems

The tests in ``tests/test_checks.py`` make the frozen comparison fail on one
field changed in one cycle, and the case check fail on a run that does not
reach the case, a failure of the monitor, a run without a count and a
missing run. One of them records the workload run of the early enable and
requires the case check to fail.

The monitor names RTL signals, so it is bound into the RTL record only, and
the netlists are held to that record by their own comparisons. The case is
not counted on the ECO RTL.

In run r16, ``make traces`` ran in full on both revisions' final netlists
and passed every comparison in 336 s. Its summaries are in ``traces/``.

.. code-block:: text

   TRACE CHECK PASS reference
   TRACE CHECK PASS frozen
   CASE CHECK PASS read-gate
   TRACE CHECK PASS eco-rtl
   TRACE CHECK PASS base-netlist
   TRACE CHECK PASS eco-netlist
   traces: 336 s


6 Core reset fixes
==================

Commit 11a414d answers an AHB access made during ``rst_n`` at once and keeps
the wakeups of an issue held through ``rst_n`` (DR-17, DR-18). The bench's
``+test=core_reset`` gained directed cases for both and a random phase that
starts short resets while an issue waits with a kept wakeup. The frozen
RTL fails those cases, so ``frozen`` now accepts ``+test=core_reset`` from its
first difference, at cycle 4514, where the present RTL grants the multiply
held through a 2-cycle reset and the frozen RTL grants none. The frozen
record keeps its partial traces for that reason. The reference comparison
now also finds ``+test=core_reset`` differing, first at cycle 3614 by DR-10,
ahead of any reset case. Every other run matches as before.

In run r17, ``make traces`` ran in full at commit b0b3c2c on both revisions'
final netlists and passed every comparison in 361 s. Its summaries are in
``traces/``.

.. code-block:: text

   test=core_reset    differs from cycle 4514 in gnt_valid gnt_dst as expected
   99742 cycles compared in 12 runs
   TRACE CHECK PASS frozen

=============  =================  ============================================================
Comparison     Cycles compared    Differences accepted
=============  =================  ============================================================
reference      40,176             9 runs from their first differing cycle, 3 runs match
frozen         99,742             ``+test=core_reset`` from cycle 4514, 11 runs match
read-gate      31 occurrences     None, every run reaches the case
base-netlist   110,430            ``res_data`` in 300 cycles, ``scan_out`` in every cycle
eco-rtl        110,430            539 results, 46 copies, 37 stores, 3,136 cycles of held
                                  ``res_data`` and 876 of held ``st_data``
eco-netlist    110,430            ``res_data`` in 300 cycles, ``scan_out`` in every cycle
=============  =================  ============================================================
