.. ============================================================================
.. eco_rtl.rst  Function checks of the rounding-mode ECO RTL
.. ============================================================================

====================================
Function checks of the ECO revision
====================================

The ECO revision's RTL is the frozen RTL with ``eco/rounding.patch`` applied
by ``make eco-rtl`` to a copy in ``build/eco/rtl``. The patch changes only the
increment decision of ``dfu_round``, where code 5 now rounds away from zero and
code 6 to nearest with ties toward zero. ``signoff/dfu_rounding.toml`` judges
this RTL with the testbench of the base and the vectors of the ECO revision in
``tests/cases/eco``. The ECO layout has not been built, so only the function
checks that need no netlist were run.


1 Testbench
===========

The first bench run on the ECO RTL passed, but the rounding run sent codes 5
and 6 through ``MODE.rm`` only for a random 15% of their lines. Of the 98
lines of ``mul_round`` on which the two revisions give different results, 17
were issued as code 7, and none of the 43 such lines of ``mul_edge``. The run
now issues every code 5 and code 6 line of both files as code 7 while ``MODE.rm``
holds that code, and moves ``MODE`` between 5 and 6 while multiplies are in
flight. Direct codes were already complete, because the run issues every line
of ``mul_round`` with its own code. Sign-off takes at most twelve runs, so the
change stays inside ``+test=rounding`` and the run lists of both design files
are unchanged.

Two aids were added for the comparisons below. A failed result now names its
vector line and effective code, and ``+error_limit=N`` replaces the stop after
ten errors. ``scripts/trace.py record --keep-failed`` keeps the trace of a run
that failed its checks but reached its verdict.

The table compares the rounding run before and after the change, on the base
RTL with the ECO vectors and the error limit raised.

==================================================  ==========  ==========
Figure of ``+test=rounding``                        Before      After
==================================================  ==========  ==========
Cycles                                              26,188      29,996
Differing ``mul_round`` lines issued as code 7      17 of 98    98 of 98
Differing ``mul_edge`` lines issued as code 7       0 of 43     43 of 43
Results that differ from the ECO vectors            171         316
==================================================  ==========  ==========

With the new bench, ``signoff run signoff/dfu_rounding.toml --only
lock,design,bench`` passed, and the same bench passed all twelve runs on the
base RTL with the base vectors.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        16 of 16 items passed, 121 s
   figures: bench_multiplier_groups=2 bench_cycles_per_multiply=6 bench_grant_to_writeback_cycles=19 bench_cycles=3384


2 Seen to fail
==============

The bench was run with each revision's RTL against the other revision's
vectors, from temporary configurations that differ from the two design files
only in their RTL or their ``+cases`` argument. Both failed all twelve runs,
each on a result rounded under code 5. The first failure of the rounding run
is shown for each.

.. code-block:: text

   Base RTL, ECO vectors
   BENCH FAIL cycle 104: result tag 88 (serial 9, granted in 85, mul_round line 493, code 5 as 5):
     data be0634a271b6629e356ff46815fd8a84 flags 0001, expected be0634a271b6629e356ff46815fd8a85 flags 0001
   ECO RTL, base vectors
   BENCH FAIL cycle 104: result tag 88 (serial 9, granted in 85, mul_round line 493, code 5 as 5):
     data be0634a271b6629e356ff46815fd8a85 flags 0001, expected be0634a271b6629e356ff46815fd8a84 flags 0001

With the error limit raised, the base RTL failed 529 results over the twelve
runs with the ECO vectors. All of them were multiplies whose effective code
was 5 or 6: 357 issued with that code, 165 issued as code 7, and 7 issued
with another code under the ``MODE`` override. No other check failed.


3 Port traces
=============

The port traces of the base RTL and the ECO RTL were recorded over the twelve
runs with the ECO vectors and compared cycle by cycle. The two traces hold
102,054 cycles each, with equal length in every run. Grants, readies, valids,
tags, ``res_trap``, the AHB outputs and ``scan_out`` match in every cycle.
When ``res_data``, ``res_flags`` and ``st_data`` are left out, all twelve runs
match. The 4,336 cycles that differ are accounted for below.

===============================================  ======
Differing cycles, by cause                       Count
===============================================  ======
Result of a multiply rounded under code 5 or 6   529
Copy (multiply by one) of such a result          41
Store of such a result                           36
``res_data`` held after such a result            3,040
``st_data`` held after such a store              787
===============================================  ======

Each of the 529 results is a failure of the base run that expected the ECO
RTL's value. In 11 of them ``res_flags`` differs as well, by the overflow
bit, where the increment carries out of the largest exponent in one revision
and not in the other. The copies, stores and held values were matched to the
result whose value they carry, so the differences do not come from any
change in timing.


4 Coverage and mutants
======================

``signoff run signoff/dfu_rounding.toml --only coverage,mutants`` passed. The
two new case items of the increment decision are covered. The one survivor
holds a clock gate's test enable at 0, which the functional bench cannot see,
as in the base revision. The default draw placed no mutant in the two new
lines of the increment decision.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 335 s
         note: survivor 11 (all): dfu_icg.sv:12: array.product_row[0].row_gate.test_enable stuck at 0 at pin SE of round.output_gate.icg

=========================  =================  =================
Figure                     Base (README)      ECO RTL
=========================  =================  =================
Lines covered              574 of 574         576 of 576
Branches covered           199 of 199         201 of 201
Mutants, all               29 of 30           29 of 30
Mutants, control           20 of 20           20 of 20
=========================  =================  =================

The model tests passed (``python3 -m pytest -q tests/test_model.py``, 69
passed), including the check that the committed ECO vectors match the model.


5 Not run
=========

Nothing beyond the RTL has been checked for the ECO revision. Its
synthesis, the ECO on the routed base and every check that needs their
results have not run: the gate-level bench, equivalence with the patched RTL,
the frozen table, timing, the electrical and layout checks, DRC and LVS. The
files that ``signoff/dfu_rounding.toml`` names for them do not exist yet. The
trace comparison of the ECO netlist against the patched RTL waits for that
netlist.
