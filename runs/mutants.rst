.. ============================================================================
.. mutants.rst  Mutation survivors and their answers
.. ============================================================================

====================
Mutation survivors
====================

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, with the draw fixed by a seed. At commit a81c31b the default
draw left one survivor and the draw ``--seed 2`` left three. Each survivor was
answered with a better test or a proof, or stays listed with its reason. The
two new lines of the rounding-mode ECO were given their own hand-made mutants,
because a draw cannot be aimed at chosen lines.


1 Draws
=======

Every draw below was run with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants``, with ``--seed 2`` where the table says
so. The earlier column is the bench of commit a81c31b, and the later one the
bench of commit 0be85ad, which added the capture phase of section 2. The ECO
figures of the earlier column are those of ``eco_rtl.rst``. Coverage stayed
at 100% of lines and branches in every run, and every bench item passed.

===========================  ====================  ===================  ==========================
Draw                         Bench of a81c31b      Bench of 0be85ad     Survivors left
===========================  ====================  ===================  ==========================
Base, default, all           29 of 30              30 of 30             none
Base, default, control       20 of 20              20 of 20             none
Base, ``--seed 2``, all      28 of 30              29 of 30             28
Base, ``--seed 2``, control  19 of 20              19 of 20             109
ECO, default, all            29 of 30              30 of 30             none
ECO, default, control        20 of 20              20 of 20             none
===========================  ====================  ===================  ==========================

The survivors of the earlier column were these.

======  ======  ===============================================================
Draw    Number  Change
======  ======  ===============================================================
both    11      Test enable of one clock gate stuck at 0: ``round.output_gate``
                in the default draw, ``queue.slot[4].payload_gate`` in
                ``--seed 2``
seed 2  28      Bit 9 of the constant 1010 inverted in ``value >= 11'd1010``
                of ``normalize.g_group_size[16].residue_tens`` (dfu_norm.sv
                line 382)
seed 2  109     ``~request_seen`` stuck at 1 in ``link | ~request_seen`` of
                ``registers.link`` (dfu_csr.sv line 74)
======  ======  ===============================================================

Sign-off still counts 28 and 109 as survivors, because its own proof did not
settle them. The bars are met with both of them left.


2 Clock-gate test enable (mutant 11)
====================================

While ``scan_mode`` is 1 the clock gates are open (Driftwood-DFU
Specification, section 8), and every functional run holds ``scan_mode`` at 0,
so a test pin stuck at 0 could not show. The draw places the fault on one of
the 48 gates by seed.

The ``core_reset`` run now ends with a capture phase on the functional clocks,
with ``scan_mode`` 1 and ``scan_en`` 0, which the bench drives itself after
its final register checks. It makes two checks at the ports.

- An exact product (flags 0, so alike under every rounding code) is granted,
  and ``rst_n`` is pulsed low in the cycle in which the multiply enters the
  normalizer. Its valid bits are cleared and ``res_data`` keeps the previous
  result. With the gates opened, ``res_data`` must take the product's result
  within 16 cycles. It does so after 8, one per register stage.
- Eight multiplies that wait for their sources fill the queue. Two cycles with
  the gates open and a new ``iss_dst`` on the issue port must rewrite every
  payload, so after the wakeups all eight grants carry the new tag.

Before the phase was committed it was run on copies of the RTL with the test
pin of each of the two drawn gates held at 0. Both runs failed, and the
unchanged RTL passed.

.. code-block:: text

   round.output_gate:           BENCH FAIL cycle 6870: capture: res_data never took c28b400d178650a074bad70ffada17da of mul_random line 0 after its valid was reset
   queue.slot[4].payload_gate:  BENCH FAIL cycle 6925: capture: grant op 0 dst 247, expected the issue fields op 0 dst 253

In both draws mutant 11 is now caught by ``test=core_reset``. The run grew
from 6,827 to 6,993 cycles. The phase covers the gates from the normalizer to
``res_data`` and the eight queue payload gates. Section 7 extends it to the
other gates.


3 Early link flop (mutant 109)
==============================

The mutant sets the link flop in the first cycle after ``rst_n`` instead of
once the request is seen low. ``make formal-link`` proves that it equals the
register block at every port in functional operation. Two copies of
``dfu_csr``, the frozen one and the mutant, take the same free inputs with the
test enable at 0, start from one common state that is otherwise free, and have
no reset assumed. The clock gates use the kit cell's latch model, and the
clock toggles at every step. Every port must agree in every step, together
with the internal state and a rule for the link: the two links may differ
only while the frozen one is 0, the mutant's is 1 and the acknowledge is
high, when neither copy performs an access or loads its response.
SymbiYosys with yosys-smtbmc and yices proved this by k-induction (depth 8)
in 2 s.

.. code-block:: text

   SBY [csr_link_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [csr_link_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [csr_link_prove] summary: successful proof by k-induction.
   SBY [csr_link_prove] DONE (PASS, rc=0)

``dfu_csr`` is instantiated once and the rest of the block is common to both,
so equality at its ports gives equality at the block's ports.
``make formal-link-observable`` runs the same setup on the twin mutant that
never sets the link, which answers every access with ERROR. Its port-only
task failed at ``error`` in step 3, and the induction task failed on the link
rule in step 1.

.. code-block:: text

   SBY [csr_link_ports] summary:   failed assertion csr_link_clock.proof._witness_.check_467 at csr_link.sv:116.5-116.35 step 3
   SBY [csr_link_ports] DONE (FAIL, rc=2)

The proof holds ``scan_en`` and ``scan_mode`` at 0. With ``scan_mode`` 1 the
response gate is open, the error flop loads the inverse of the link in every
cycle, and the mutant can show in a scan capture.


4 Digit count under a carry (mutant 28)
=======================================

The mutant moves the lower bound of the second range from 1010 to 498, which
changes the tens flag of group 16 only for group values 1000 to 1009. Such a
group carries into group 17, and its digit count is used only when it is the
leading group. ``make formal-digits`` proves a lemma with two copies of
``dfu_norm`` from one free state of the conversion registers: when the top
group's value before carries is below 100, the two digit counts agree. One
step from a free state covers every held value, and the check passed in 13 s.
The same check fails without the top-group condition, and
``make formal-digits-observable`` shows it failing on a twin that moves the
lower bound of the first range from 10 to 8.

``make formal-top-group`` proves that condition for every state that the
block reaches after a reset, with any operands. The model is ``dfu`` itself
at G = 2, with the kit cell's latch model in every clock gate and one clock
edge per step. The register file's two operands are cut to free inputs, so
each operand can be any 128-bit value. The issue and wakeup ports are free,
apart from the issue fields that the grant report does not depend on. The
only assumption is that ``scan_en`` and ``scan_mode`` are held at 0.

The proof has seven tasks in ``tests/formal/top_group.sby``. Each proves its
property by k-induction with SymbiYosys, yosys-smtbmc and yices, and assumes
only what the tasks above it proved. A task that starts from a bound proved
above it has the signals behind that bound cut, so that it uses the bound
alone. Below the queue task the grant report is cut as well. The seven
properties are listed below, with the induction depth in steps of half a
clock cycle. A limit of a group is 999, and 9 for group 11.

========  =================================================================  =====  ======
Task      Property                                                           Depth  Result
========  =================================================================  =====  ======
queue     Multiply grants are reported at least P cycles apart from the      4      PASS
          first reset on (Driftwood-DFU Interface, section 2.1, rule 3).
          The age order among valid entries is transitive, each slot
          register holds at most one entry, and the bits of the
          multiplier-free timer keep every grant that they must.
control   The array's pass registers and the normalizer's valid bits follow  4      PASS
          the grant pipeline. While the array reads them, the unpack groups
          of both operands stay within their limits, and so do the
          multiplier groups loaded for each later pass.
products  Every registered product, sum plus carry, is at most the product   4      PASS
          of the limits of its two groups in the pass that adds it.
adders    In window columns 9 to 12 the product reduction and the merge      1      PASS
          with the feedback each give the word sum of their inputs,
          modulo 2^24.
sums      Window columns 9 to 12 equal a word-level copy of the window that  4      PASS
          adds each pass's products to the column two places up.
columns   When the normalizer takes the columns, columns 19 to 22 are at     6      PASS
          most 2,013,984, 1,015,983, 17,982 and 81.
groups    Under those column bounds, group 22 of the first resolve stage     6      PASS
          plus the carry out of group 21 is below 100, and group 22 before
          carries is below 100 whenever the conversion registers hold a
          valid multiply.
========  =================================================================  =====  ======

Only columns 19 to 22 have pieces in group 22, and the last two passes form
them in window columns 9 to 12. Their feedback comes from the top columns,
which start from zero in every pass, so those four columns can be followed on
their own. The column bounds are the largest column values for two
coefficients of 34 digits, and the normalizer proof needs nothing else about
the lower columns. The age order needs its invariant because the age flops
are not reset. A cycle in the order among eligible entries would grant none
of them while ``gnt_valid`` still rises, which reports a multiply that the
timer never saw. The seven tasks took 4 min 12 s together, most of it in
synthesis, and no solver call took more than 9 s.

.. code-block:: text

   SBY [top_group_queue] DONE (PASS, rc=0)
   SBY [top_group_columns] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [top_group_columns] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [top_group_columns] DONE (PASS, rc=0)
   SBY [top_group_groups] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [top_group_groups] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [top_group_groups] DONE (PASS, rc=0)

``make formal-top-group-twins`` gives each task a bounded twin, which must
end in ``DONE (FAIL, rc=2)``. Four run on twin designs made with
``tests/formal/mutate.py``, and three let the leading group reach 10 in the
bound that the task assumes. The queue twin checks the grant spacing alone,
because the helper properties name the timer's bits. All seven failed, as
listed below, in 4 min 31 s.

=========  ===========================================================  ===================
Task       Twin                                                         Fails on, at step
=========  ===========================================================  ===================
queue      The multiplier-free timer keeps P - 3 grants, one too few    Grant spacing, 17
control    Unpack decodes a large leading digit as 10 or 11             Unpack groups, 5
products   Leading group up to 10 in the assumed unpack groups          Products, 7
adders     The array's last 3:2 level takes the feedback sum twice      Adder sums, 0
sums       The array keeps the old feedback in the first pass           Window copy, 1
columns    Leading group up to 10 in the assumed product bounds         Column bounds, 17
groups     Leading group up to 10 in the assumed column bounds          Resolve stage, 21
=========  ===========================================================  ===================

.. code-block:: text

   SBY [top_group_queue_twin] summary:   failed assertion top_group_clock.proof._witness_.check_24635 at top_group.sv:411.5-411.28 step 17
   SBY [top_group_queue_twin] DONE (FAIL, rc=2)
   SBY [top_group_groups_relaxed] summary:   failed assertion top_group_clock.proof._witness_.check_24647 at top_group.sv:464.7-464.32 step 21
   SBY [top_group_groups_relaxed] DONE (FAIL, rc=2)

The count is loaded into ``digit_count`` only while the conversion registers
hold a valid multiply, and in every such cycle the lemma's condition holds.
The mutant therefore gives the design's digit count in every functional
cycle after a reset. With ``scan_mode`` at 1 the output gate is open in every
cycle, and a scan capture can load a count taken from any held value, so the
mutant can show there. The proofs cover G = 2 only. Sign-off still counts
mutant 28 as a survivor, because its own proof does not use these tasks.


5 Increment lines of the ECO
============================

signoff draws mutants by seed from each expression's text, and a
configuration can only keep whole modules out, so no draw can be aimed at the
two new lines. ``make eco-mutants`` runs ``scripts/eco_mutants.py``, which
gives the two lines the 22 hand-made mutants below, builds the ECO bench once
on a copy of the patched RTL whose rounder picks a mutant by plusarg, and
runs the twelve runs of ``eco/design.json`` for each. With no mutant on, all
twelve passed. Every mutant was caught, and the table names the first run of
the design file's order that failed.

======  ==============================================  ==========================
Number  Change                                          Caught by
======  ==============================================  ==========================
1       ``round_digit != 4'd0`` stuck at 0              ``test=random,seed=1``
2       ``round_digit != 4'd0`` stuck at 1              ``test=workload``
3       ``round_digit != 4'd0`` inverted                ``test=workload``
4       ``round_sticky`` stuck at 0, code 5             ``test=workload``
5       ``round_sticky`` inverted, code 5               ``test=workload``
6       ``|`` inverted, code 5                          ``test=workload``
7       Bit 0 of constant 0 inverted, code 5            ``test=workload``
8       Bit 3 of constant 0 inverted, code 5            ``test=workload``
9       Bit 0 of case item 5 inverted (4)               ``test=workload``
10      Bit 1 of case item 5 inverted (7)               ``test=workload``
11      ``round_digit > 4'd5`` stuck at 0               ``test=workload``
12      ``round_digit > 4'd5`` stuck at 1               ``test=workload``
13      ``round_digit > 4'd5`` inverted                 ``test=workload``
14      ``round_digit == 4'd5`` inverted                ``test=workload``
15      ``round_sticky`` stuck at 0, code 6             ``test=random,seed=1``
16      ``round_sticky`` stuck at 1, code 6             ``test=random,seed=1``
17      ``&`` stuck at 1, code 6                        ``test=workload``
18      ``|`` inverted, code 6                          ``test=workload``
19      Bit 0 of constant 5 in ``>`` inverted (4)       ``test=random,seed=1``
20      Bit 1 of constant 5 in ``==`` inverted (7)      ``test=random,seed=1``
21      Bit 0 of case item 6 inverted (7)               ``test=random,seed=1``
22      Bit 1 of case item 6 inverted (4)               ``test=random,seed=1``
======  ==============================================  ==========================

Run once with a single equivalent change in place of the list (the operands
of ``|`` swapped in code 5), the script reported it as a survivor and exited
with status 1.


6 Gate-level runs and what was not run
======================================

With the new bench, ``signoff run --only gatesim`` passed 24 of 24 items for
each revision (base 293 s, ECO 244 s), on the synthesized and final netlists
then in the flow's work folder, each run from three random starts and from
all ones. In the netlists the capture phase is a scan capture, since
``scan_en`` stays 0. The make targets of sections 3 to 5 were run at commit
46ad63e with their work folder moved by ``MUTANTS_WORK``, and each gave the
result stated. ``make formal-top-group`` and ``make formal-top-group-twins``
were added later, run on the RTL of commit 2d1ef29, and run again as part of
``make mutant-answers`` in run r12, where every proof passed and every twin
failed as required.

``make traces`` was not run here. The capture phase prints no trace lines.
The reference RTL of commit 905931c has no clock gates and fails the phase's
checks, which the expected differences of ``make traces`` name. The phase
keeps the bench's clock period, because the simulation has no delays, and
test mode at 10 ns is timed by sign-off's ``shift`` mode. No full sign-off
was run.


7 Test enable of every clock gate
=================================

The block has 48 clock gates, and mutant 11 may hold the test enable of any
one of them at 0. Section 2 left 32 of them unseen, among them
``normalize.resolve_gate``, whose enable is still high in the cycle of the
reset. The capture phase of ``core_reset`` now adds four steps after the
queue check. Each puts gated registers into a state where the enable is low
and the D input differs from the contents, raises ``scan_mode`` and checks
the new value at a port.

- A multiply of two operands of 34 digits (1001...001, exponent 0) fills
  every group product, column sum and retired column, and a store of one of
  them sets ``st_data``. With no read launched the operand registers take
  zero, so after 40 cycles with the gates open every gated bank from the
  operand registers to ``res_data`` holds zero. ``res_data`` must then be a
  zero coefficient under the sign, class and exponent that the array's
  enabled result registers kept (``2208...0``), and ``st_data`` must be 0.
- The same flush after a multiply of two quiet NaNs must give a NaN with
  payload 0 (``7c00...0``). The array multiplies a NaN operand's payload by
  one, so an unpack register left with its NaN shows as a payload.
- The four counters are read before and after the first flush and must have
  counted each of its 40 cycles.
- A read of the multiply count with the gates open must answer a count
  taken after the acknowledge. The clean RTL answers five below the final
  count and a closed response gate eleven below, and the limit is eight. A
  write of ``MODE`` right behind a read waits in HOLD, while the bench drives
  other data on ``hwdata`` after the first data cycle. With the write data
  gate open the register takes that data.

Three gates cannot be seen at a port by any stimulus, because their
registers are read only in the cycle after a cycle in which their enable was
high. The load write register (``register_file.load_gate``) feeds the macros
only when ``load_valid`` is high, which is ``load_accept`` of the previous
cycle, and that is the gate's enable. The write data copies
(``pack.write_a_gate``, ``pack.write_b_gate``) feed the macros only when
``res_valid`` is high. ``res_valid`` is set from ``stage_valid[L-1]`` of the
previous cycle, and ``transport_valid``, the gates' enable, equals
``stage_valid[L-1]`` in every cycle, since both are shifted from the same
grant and cleared by the same ``rst_n``. While ``scan_mode`` is 1 the macro writes are held off, so
what these copies load in capture never reaches a macro. They are
observable only through the scan chains of the netlist. This is an argument
from the RTL, and no proof was run.

``make gate-mutants`` runs ``scripts/gate_mutants.py``, which builds the
bench once on a copy of the RTL whose clock gate wrapper holds the test
enable at 0 on the instance named by ``+gate_mutant``. It lists the gates
from the elaborated design, checks the list against the ``dfu_icg``
instances in the RTL text, and runs ``core_reset`` unchanged and with each
gate held. It fails when the unchanged run fails or when a gate outside the
three above passes. ``make eco-gate-mutants`` does the same on the ECO RTL
with the ECO vectors. The table gives the result of both, with the first
check that failed.

=====  ====================================  ==============================================
Count  Result                                Gates
=====  ====================================  ==============================================
8      Caught, grant dst (section 2)         ``queue.slot[0..7].payload_gate``
8      Caught, reset-cut multiply never      ``normalize.convert_gate``,
       reaches ``res_data`` (section 2)      ``normalize.output_gate``, the four gates of
                                             ``round``, ``pack.transport_gate``,
                                             ``pack.result_gate``
20     Caught, ``res_data`` after the        ``normalize.resolve_gate``,
       finite flush                          ``register_file.operand_gate``,
                                             ``array.product_row[0..11].row_gate``,
                                             ``array.window_gate``,
                                             ``array.retire[1..5].retire_gate``
1      Caught, ``st_data`` after the         ``register_file.store_gate``
       finite flush
2      Caught, ``res_data`` after the        ``unpack_a.output_gate``,
       NaN flush                             ``unpack_b.output_gate``
4      Caught, count unchanged over the      ``registers.count[0..3].counter_gate``
       flush
1      Caught, count read 11 below the       ``registers.response_gate``
       final count
1      Caught, ``MODE`` holds the data of    ``bus.write_data_gate``
       the first data cycle
3      Pass, equivalent (above)              ``register_file.load_gate``,
                                             ``pack.write_a_gate``, ``pack.write_b_gate``
=====  ====================================  ==============================================

Some of the failure lines of the base run follow.

.. code-block:: text

   array.product_row[5].row_gate:   BENCH FAIL cycle 7166: capture: res_data 260bc010040100401004010040100401 after the flush that followed a finite multiply, expected 22080000000000000000000000000000
   array.retire[3].retire_gate:     BENCH FAIL cycle 7166: capture: res_data 22080000000000000018050000000000 after the flush that followed a finite multiply, expected 22080000000000000000000000000000
   unpack_b.output_gate:            BENCH FAIL cycle 7329: capture: res_data 7c000030000300003000030000300003 after the flush that followed a multiply of two NaNs, expected 7c000000000000000000000000000000
   registers.count[2].counter_gate: BENCH FAIL cycle 7255: capture: counter 5 went from 2 to 2 over 40 cycles with the gates open
   bus.write_data_gate:             BENCH FAIL cycle 7463: capture: MODE 00000105 after a write with the gates open, expected 00000002 of the held data

The unchanged RTL passed, and every gate outside the three was caught, in
both revisions. ``make gate-mutants`` took 1 min 10 s at four threads and
``make eco-gate-mutants``, run as the script on the ECO RTL, the same. With
the bench of commit 67ae9b0, which has only the checks of section 2, the
script caught 16 gates, left 29 and exited with status 1. Two RTL copies
were also given to it as the RTL under test, with ``.test_enable`` written
as ``1'b0`` at the row gate of ``dfu_array`` (all twelve rows) in one and at
the response gate in the other. In both the run with no gate held failed,
at the finite flush and at the count read, and the script exited with
status 1.

``core_reset`` grew from 6,993 to 7,467 cycles and runs in 0.2 s in
sign-off's build. The workload run is unchanged (3,384 cycles,
``cycles_per_multiply`` 6, ``grant_to_writeback_cycles`` 19). The draws
below were run with the bench of commit 45abf04, and mutant 11 falls on the
same gates as in section 2. Coverage left nothing uncovered in any of them,
with 12 points in constant functions not counted.

=============================  =============  ========  ==========  ============  =========
Draw                           Bench          Coverage  All         Control       Mutant 11
=============================  =============  ========  ==========  ============  =========
Base, default (354 s)          16 of 16       3 of 3    30 of 30    20 of 20      caught
Base, ``--seed 2`` (442 s)     16 of 16       3 of 3    29 of 30    19 of 20      caught
ECO, default (342 s)           16 of 16       3 of 3    30 of 30    20 of 20      caught
=============================  =============  ========  ==========  ============  =========

The survivors of ``--seed 2`` are still 28 and 109 (sections 3 and 4).
``signoff run --only gatesim`` passed 24 of 24 items for each revision (base
244 s, ECO 306 s), on the synthesized and final netlists then in the flow's
work folder, and ``core_reset`` passed on every netlist from every start.

``make traces`` was not run. The phase prints no trace lines, and the
reference RTL already fails it, as the expected differences state. No full
sign-off was run.


8 Macro clock gates
===================

The RTL now clocks each bank's two macros through a read gate and a write
gate of its own, 16 gates over both copies, so the block has 64 clock gates.
Their test enables are tied to 0, because scan mode keeps the macro clocks
stopped. ``signoff run signoff/dfu.toml --only
lock,design,bench,coverage,mutants -j 4`` passed every check on the
RTL of commit 0cdca3b, and the draw ``--seed 2`` was run
without the lock check. Coverage stayed at 100% of lines (574 of 574) and
branches (199 of 199) in both.

=============================  ========  ============  ============  ===================
Draw                           Bench     All           Control       Survivors left
=============================  ========  ============  ============  ===================
Base, default (241 s)          16 of 16  28 of 30      20 of 20      none (4, 5 below)
Base, ``--seed 2`` (266 s)     16 of 16  29 of 30      19 of 20      28 (95 below)
=============================  ========  ============  ============  ===================

Five mutants of the two draws fell on the new lines. Mutant 8 of the default
draw (``write_clk`` stuck at 1 at a macro's ``wclk``) and mutants 10 (bit 5
of ``write_row`` stuck at 0 at a macro) and 93 (``~scan_mode`` stuck at 0 at
a read gate) of ``--seed 2`` were caught by ``test=backpressure``. Three
survived.

======  ======  ==============================================================  ==============================
Draw    Number  Change                                                          Answer
======  ======  ==============================================================  ==============================
seed 1  4       ``scan_mode`` stuck at 0 in the read gate enable of copy A,     ``make rf-scan-read``
                bank 1
seed 2  95      ``~scan_mode`` stuck at 1 in the read gate enable of copy A,    ``make rf-scan-read``
                bank 2
seed 1  5       Clock inverted at the write gate of copy A, bank 1              ``make formal-write-clock``
======  ======  ==============================================================  ==============================

Mutants 4 and 95 open one read gate in scan mode. No run of the bench
launches a read while ``scan_mode`` is 1, so the operands never show them.
The unit bench of the register file (``tests/unit/rf_tb.sv``) raises
``scan_mode`` in 3% of its cycles and launches reads in them, and it now
expects such a read to return the word last read from that bank, as no macro
takes a clock. It counted 300 of them that would otherwise return other
data. ``make rf-unit`` runs it on the RTL, which passed. ``make
rf-scan-read`` runs it on a copy with each mutant, which must fail, and the
copies failed with 351 and 513 errors. The RTL of commit 2b11706, whose
macros read in scan mode, fails the same bench with 1,551 errors.

Mutant 5 moves the writes of that bank to the falling clock edge, half a
cycle early. Only a read of the register in its write cycle could see that,
and the core never launches one (Driftwood-DFU Interface, section 2.1, rule
9). ``make formal-write-clock`` proves that the bank's read data are equal in
two copies of ``dfu_rf``, the frozen one and the mutant, in every step. Their
inputs are free, but change only with the rising clock, as each comes from a
register or a port of the ``clk`` domain, and no read is launched of the
register written in the same cycle. The proof follows one free row, held for
the whole trace, with the load write register. The clock gates use the kit
cell's latch model, and the clock toggles at every step. SymbiYosys with
yosys-smtbmc and yices proved it by k-induction (depth 6) in 3 s. ``make
formal-write-clock-observable`` checks the same property on the same mutant
with such reads allowed, which failed in step 3, and on a twin whose read
gate runs on the inverted clock and so loses every read launched alone,
which failed in step 1.

.. code-block:: text

   SBY [rf_write_clock_prove] summary: successful proof by k-induction.
   SBY [rf_write_clock_prove] DONE (PASS, rc=0)
   SBY [rf_write_clock_unruled] DONE (FAIL, rc=2)
   SBY [rf_write_clock_twin] DONE (FAIL, rc=2)

The unit bench also fails mutant 5, but only because it changes its inputs
at the falling clock edge, which no register of the block does, so that
failure is not taken as an answer. Sign-off still counts mutants 4, 5 and 95
as survivors, because its own proof does not use these targets.

``make gate-mutants`` now classifies each gate from its ``.test_enable``
connection in the RTL text. A gate connected to the module's
``test_enable`` must be caught unless it is one of the three equivalent
gates of section 7. A gate tied to ``1'b0`` is listed as tied, and its run
must pass, since holding a tied pin changes nothing. Any other connection
stops the script with status 1. Run with ``MUTANTS_WORK`` moved, the script
elaborated 64 gates: 45 caught, 3 equivalent and 16 tied (the read and write
gates of both copies and four banks). The reach is therefore 45 of the 48
gates with a functional test enable, as before. ``make eco-gate-mutants``
gave the same counts on the ECO RTL. They took 1 min 2 s and 1 min 9 s. A
copy with ``.test_enable (scan_mode)`` at the read gate stopped the script
with status 1 (``cannot classify 8 gates``).
