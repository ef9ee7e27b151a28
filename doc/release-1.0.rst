.. ============================================================================
.. release-1.0.rst  Driftwood-DFU release notes, 1.0
.. ============================================================================

===============================
Driftwood-DFU Release Notes 1.0
===============================


1 Release
=========

Release 1.0 of ``dfu`` is made at commit 90c6d76, from run r12: ``make
signoff NUM_CORES=8`` in a fresh clone with an empty ``build/``. It holds
two revisions of the same hard block, which share one outline, one LEF and
one pin order.

- The base revision, from the RTL frozen at commit f596096 (the RTL of
  commit 2b11706), built by the flow to GDS and finished by the scripted
  repair stage on the routed database (flow variant ``repair``).
- The rounding-mode ECO revision, in which the spare rounding codes 5 and 6
  round away from zero and to nearest with ties toward zero
  (Driftwood-DFU Specification, section 11). Its RTL is the frozen RTL with
  ``eco/rounding.patch`` applied, and its layout is the base layout with
  the rounder's increment cone replaced by a script (flow variant
  ``rounding``).

Both revisions gave SIGNOFF PASS in r12, the base revision with 29 checks
passed and the ECO revision with 30 (its ``frozen`` check holds it to the
base layout), and every step of ``make signoff`` passed: the project's scan, reset and layout
checks of both revisions, the port-trace comparisons, the mutation answers
and the pictures. The run is recorded in ``runs/r12-release.rst``.


2 Contents
==========

The release is the repository at the release commit. The views below are
built from it by make and are not committed.

=========================  ==========================================================
Item                       How it is made
=========================  ==========================================================
Layout of both revisions   ``make signoff``, which also runs sign-off and the
                           project's own checks
Hand-off views             ``make handoff`` and ``make handoff-rounding``: GDS, LEF,
                           Liberty and SPEF at SS and FF, netlist, SDC of both
                           modes, pin order and port-trace comparisons
                           (Driftwood-DFU Integration Notes, section 2)
Port-trace comparisons     ``make traces``, summaries in ``runs/traces/``
Mutation answers           ``make mutant-answers``, record in ``runs/mutants.rst``
=========================  ==========================================================


3 Figures
=========

The table gives sign-off's figures for both revisions in run r12, at the
worst corner of the named mode. Power, IR drop and every path through a
register file macro rest on the macros' typical-only model and are
estimates.

=======================================  ======================  ======================
Figure                                   Base revision           ECO revision
=======================================  ======================  ======================
Setup slack, func, SS (TT, FF)           +11.0 ps (+113, +167)   +14.2 ps (+113, +165)
Hold slack, func, FF (SS, TT)            +8.4 ps (+34.3, +21.0)  +8.4 ps (+34.7, +21.4)
Setup slack, shift, SS                   +4,373 ps               +4,372 ps
Port registers from the mean, SS         50.5 ps                 50.9 ps
Clock-pin slew, TT                       24.3 ps                 24.3 ps
Worst data slew, SS                      291 ps                  291 ps
Placed standard cells                    53,291                  53,297
Cell area                                7,021 um2               7,022 um2
Wire length                              354,817 um              354,913 um
Static IR drop, SS (estimate)            12.5 mV (2.0%)          12.5 mV (2.0%)
Power, SS, workload (estimate)           120.9 mW                120.9 mW
Line and branch coverage                 100%                    100%
Mutants caught, default draw             30 of 30, 20 of 20      30 of 30, 20 of 20
ECO instances added, moved               n/a                     19, 0
=======================================  ======================  ======================

The die is 177.478 x 112.544 um (19,974 um2) in both revisions, with 16
``fakeregfile_64x64`` macros and signal routing on M2 to M7. The sign-off
limits are those of the Driftwood-DFU Specification.


4 Open Items
============

The release is signed off with these items open. None of them is a miss
against a limit, so ``tb/pending`` is empty and there is no
``signoff/pending``.

- The port registers stand 50.5 ps from the mean clock arrival (the limit is
  55.6 ps). A change of the tree stage that brings them to about 29 ps has
  been tried up to global routing only.
- Hold margins are thin, +8.4 ps at FF on one scan link.
- Each change on the routed database makes the router work over the whole
  block, because a new router session finds about 400 violations that the
  flow's own routing did not count. The ECO stage therefore stopped once on
  router error ``DRT-1231`` in r12, and its second attempt routed clean.
- Mutant 28 of the mutation draw ``--seed 2`` is proved equal at the ports
  in functional operation, with scan off and at G = 2. Three clock gates'
  test enables are argued, not proved, to be unobservable at the ports.
- Three compare points of the RTL comparison rest on random simulation
  rather than proof.
- Power, IR drop and every path through a register file macro rest on the
  macros' typical-only model and are estimates.
