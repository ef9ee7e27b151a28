.. ============================================================================
.. release-2.0.rst  Driftwood-DFU release notes, 2.0
.. ============================================================================

===============================
Driftwood-DFU Release Notes 2.0
===============================


1 Release
=========

Release 2.0 of ``dfu`` clocks each bank of register-file macros only in a
cycle in which it reads or writes, answers an AHB access made during a core
reset without waiting for the reset to end, keeps the wakeups of an issue
held through a core reset, and hands off constraints that a timer reads
with nothing else sourced. It holds two revisions of the same hard
block, which share one outline, one LEF and one pin order:

- the base revision, from the RTL of commit 25c96c5, built by the flow to
  GDS and finished by the scripted repair stage on the routed database
  (flow variant ``repair``);
- the rounding-mode ECO revision, in which the spare rounding codes 5 and 6
  round away from zero and to nearest with ties toward zero
  (Driftwood-DFU Specification, section 11), built by the ECO stage on the
  base layout (flow variant ``rounding``).

The release commit is 25c96c5. Release 2.0 was made by run r18
(``runs/r18-release-2.0.rst``): one ``make -j2 signoff NUM_CORES=8
SIGNOFF_JOBS=6`` in a fresh clone of that commit with an empty ``build/``,
which passed every step in both revisions, ``record`` included, against the
figures of run r17 that the commit holds in ``runs/signoff.csv``. The
views were then built by ``make handoff handoff-rounding`` in the same
clone, and their checks passed. The RTL of 25c96c5 is that of commit
11a414d, which run r17 laid out, and r18's layouts are r17's, DEF for DEF,
so the figures below are those of both runs. Release 1.1 stays buildable at
commit f70ab32.


2 Changes since release 1.1
===========================

The changes are listed below by the part of the block that they touch
(``git diff f70ab32 25c96c5``).

==================  =============================================================
Part                Change
==================  =============================================================
RTL                 A read gate and a write gate (``dfu_icg``) for each bank of
                    each read copy, whose enables are the macros' own read and
                    write enables. Scan mode keeps them closed. This is a change
                    after RTL freeze, for power. While ``rst_n`` is low the
                    AHB crossing's acknowledge rises once the link flop is
                    clear, and ``rst_n`` no longer clears the wakeups kept for
                    a waiting issue (DR-17, DR-18)
Clock tree          The 16 gates go into their bank channels, each with a
                    leaf-level buffer that drives the two macro pins, fed one
                    level above the nearest leaf
Repair stage        ``scan_mode``'s net is repaired with its case taken off. Each
                    router attempt after ``DRT-1231`` runs in a session of its
                    own, started by make
ECO stage           Kept buffers of a register or named net are accepted. The
                    removed gates are listed, and the ``[frozen]`` exceptions
                    are taken from that list
Hand-off            Plain SDC for each mode and corner, timed in OpenSTA against
                    sign-off (Driftwood-DFU Integration Notes, section 2)
Verification        Trace comparison with the frozen RTL over all twelve runs,
                    the read-gate case check, gate mutants that classify each
                    gate's test enable, and answers to three new survivors.
                    Core reset cases in ``+test=core_reset``, a random core
                    that holds its issue through ``rst_n``, and the bench at
                    G = 4 (``make bench-g4``)
Sign-off            A goal of at most 55 mW on ``power_mw`` in both
                    configurations
Documents           The wait states of an AHB access that meets a core reset
                    (Driftwood-DFU Interface, section 3.1)
==================  =============================================================

The outline changed from 177.478 x 112.544 um to 177.506 x 112.561 um,
because the floorplan is sized from the synthesized area at 52% utilization. It stays within the outline goal of 19,950 to 20,000
um2, and the LEF and pin positions change with it.


3 Figures
=========

The table gives sign-off's figures of runs r17 and r18 for both revisions, beside
release 1.1's (run r15). Power, IR drop and every path
through a register file macro rest on the macros' typical-only model and
are estimates.

==================================  ================  ================  ================  ================
Figure                              Base, r15         ECO, r15          Base, r17         ECO, r17
==================================  ================  ================  ================  ================
Power, SS, workload                 120.9 mW          120.9 mW          47.5 mW           47.5 mW
Macro power (with 2 mW a macro)     111.6 mW          n/a               38.6 mW           38.6 mW
Clock power                         3.1 mW            n/a               2.77 mW           2.77 mW
Internal power                      82.8 mW           n/a               9.70 mW           9.70 mW
Switching power                     3.3 mW            n/a               3.00 mW           3.00 mW
Leakage power                       2.8 mW            n/a               2.83 mW           2.83 mW
Static IR drop, SS                  12.5 mV (2.0%)    12.5 mV (2.0%)    4.4 mV (0.7%)     4.4 mV (0.7%)
Setup slack, func, SS               +9.6 ps           +9.4 ps           +19.6 ps          +19.8 ps
Hold slack, func, FF                +7.2 ps           +7.1 ps           +3.5 ps           +3.0 ps
Setup slack, shift, SS              +4,371 ps         +4,372 ps         +4,364 ps         +4,364 ps
Port registers from the mean, SS    29.1 ps           29.1 ps           25.1 ps           25.5 ps
Clock-pin slew, TT                  25.1 ps           25.1 ps           30.1 ps           30.1 ps
Hold buffers                        2,304             2,304             1,575             1,575
Placed standard cells               53,125            53,131            52,404            52,411
Cell area                           7,005 um2         7,006 um2         6,946 um2         6,947 um2
Wire length                         355,347 um        355,406 um        346,464 um        346,498 um
==================================  ================  ================  ================  ================

Power by class for release 1.1 comes from run r15b, which rebuilt release
1.1's flow, on its routed base before the repair stage; its total equals
r15's. Both revisions of r17 gave SIGNOFF PASS when recorded (``dfu`` 28
checks, ``dfu-rounding`` 29), and again in a second ``make -j2 signoff`` on
the same layout at commit 0ea20dd, which passed every step (29 and 30
checks, ``record`` included). The release run r18 passed every step with
the same checks and the same figures. The goal of at most 55 mW passed in
both revisions.


4 Open Items
============

The items below are open. None is a miss against a limit, so
``tb/pending`` lists nothing and there is no ``signoff/pending``.

- Hold at FF is +3.0 ps in the ECO revision and +3.5 ps in the base, on
  the repack's link into the write data register, against +7.2 ps in
  release 1.1.
- The router stops with ``DRT-1231`` on pins that a change on the routed
  database did not touch, and each retry is a full pass of the router over
  the block. In run r17 the repair stage needed one attempt and the ECO
  stage two.
- Sign-off's ``rtl`` check leaves the next states of 3 of 6,048 registers
  (``normalize.partial_carry_q[318]``, ``[334]`` and ``[350]``) to 64 random
  runs of 20,000 cycles.
- Survivors 4, 5 and 95 of the mutation draws are answered by the register
  file's unit bench and a proof on one bank, outside sign-off's own draw
  (``runs/mutants.rst``, section 8).
- The shift-mode views time correctly in OpenSTA only with the kit's
  sequential Liberty changed as sign-off changes it (Driftwood-DFU
  Integration Notes, section 2.2).
