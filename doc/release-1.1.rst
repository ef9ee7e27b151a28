.. ============================================================================
.. release-1.1.rst  Driftwood-DFU release notes, 1.1
.. ============================================================================

===============================
Driftwood-DFU Release Notes 1.1
===============================


1 Release
=========

Release 1.1 of ``dfu`` is made at commit f70ab32, from run r15: ``make -j2
signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone with an empty
``build/``. Like release 1.0, it holds two revisions of the same hard block,
which share one outline, one LEF and one pin order:

- the base revision, from the RTL frozen at commit f596096 (the RTL of
  commit 2b11706), built by the flow to GDS and finished by the scripted
  repair stage on the routed database (flow variant ``repair``);
- the rounding-mode ECO revision, in which the spare rounding codes 5 and 6
  round away from zero and to nearest with ties toward zero
  (Driftwood-DFU Specification, section 11), built by the ECO stage on the
  base layout (flow variant ``rounding``).

The RTL of both revisions, the outline, the pins and the constraints are
those of release 1.0. The layout is new. Since release 1.0 the flow has
changed in three places (``git diff 90c6d76 f70ab32``):

- the clock-tree stage (``flow/cts_post.tcl``) balances the ungated
  register branch after the 16 macro clock buffers load its nets, so the
  port registers now stand 29.1 ps from the mean clock arrival at SS (50.5
  ps in release 1.0), with 2,304 hold buffers (2,488);
- the repair stage on the routed database (``flow/eco_repair.tcl``) runs
  again by itself when the router stops with ``DRT-1231``, as the ECO stage
  already did;
- ``make -j2 signoff`` builds the ECO revision while the base revision's
  sign-off steps run (``Makefile``), and the by-group timing report reads
  the extraction ahead of the constraints (``flow/report_groups.tcl``).

Both revisions gave SIGNOFF PASS in r15, the base revision with 29 checks
passed and the ECO revision with 30, and every step of ``make signoff``
passed. Run again with sign-off's release bars (``signoff run --release``),
both revisions gave SIGNOFF PASS with the same counts. The run is recorded in ``runs/r15-release.rst``. Its sign-off
figures equal those of run r14 (``runs/r14-clean-run.rst``), which ran the
same flow at commit 4022624 on another machine.


2 Contents
==========

The release is the repository at the release commit. The views below are
built from it by make and are not committed.

=========================  ==========================================================
Item                       How it is made
=========================  ==========================================================
Layout of both revisions   ``make -j2 signoff``, which also runs sign-off and the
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

The table gives sign-off's figures for both revisions in run r15, at the
worst corner of the named mode, with release 1.0's in parentheses. Power,
IR drop and every path through a register file macro rest on the macros'
typical-only model and are estimates.

=======================================  ===========================  ===========================
Figure                                   Base revision                ECO revision
=======================================  ===========================  ===========================
Setup slack, func, SS                    +9.6 ps (+11.0)              +9.4 ps (+14.2)
Setup slack, func, TT and FF             +107, +162 ps                +108, +163 ps
Hold slack, func, FF                     +7.2 ps (+8.4)               +7.1 ps (+8.4)
Hold slack, func, SS and TT              +34.1, +20.8 ps              +34.8, +21.0 ps
Setup slack, shift, SS                   +4,371 ps (+4,373)           +4,372 ps (+4,372)
Port registers from the mean, SS         29.1 ps (50.5)               29.1 ps (50.9)
Clock-pin slew, TT                       25.1 ps (24.3)               25.1 ps (24.3)
Hold buffers                             2,304 (2,488)                2,304 (2,488)
Placed standard cells                    53,125 (53,291)              53,131 (53,297)
Cell area                                7,005 um2 (7,021)            7,006 um2 (7,022)
Wire length                              355,347 um (354,817)         355,406 um (354,913)
Static IR drop, SS (estimate)            12.5 mV, 2.0%                12.5 mV, 2.0%
Power, SS, workload (estimate)           120.9 mW                     120.9 mW
Line and branch coverage                 100%                         100%
Mutants caught, default draw             30 of 30, 20 of 20           30 of 30, 20 of 20
ECO instances added, moved               n/a                          19, 0
=======================================  ===========================  ===========================

The die is 177.478 x 112.544 um (19,974 um2) in both revisions, with 16
``fakeregfile_64x64`` macros and signal routing on M2 to M7. The sign-off
limits are those of the Driftwood-DFU Specification. The pins, their order
and the LEF are those of release 1.0. In the SS timing model, the clock
insertion of ``clk`` reads 239 to 372 ps on the rising edge.


4 Open Items
============

The release is signed off with these items open. None of them is a miss
against a limit, so ``tb/pending`` is empty and there is no
``signoff/pending``.

- Hold margins are thin: +7.2 ps at FF in the base revision, on the
  repack's link from ``pack.transport_word[86]`` into
  ``pack.wr_data_a[86]``.
- Each change on the routed database makes the router work over the whole
  block. The repair stage's first attempt stops on router error
  ``DRT-1231`` in every run of this flow, on the same pin, and its scripted
  second attempt routes clean.
- Mutant 28 of the mutation draw ``--seed 2`` is proved equal at the ports
  in functional operation, with scan off and at G = 2. Three clock gates'
  test enables are argued, not proved, to be unobservable at the ports.
- Three compare points of the RTL comparison rest on random simulation
  rather than proof.
- Power, IR drop and every path through a register file macro rest on the
  macros' typical-only model and are estimates.
