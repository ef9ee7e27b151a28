.. ============================================================================
.. r8-rounding-eco.rst  Rounding-mode ECO on the routed base
.. ============================================================================

=================================
r8 Rounding-mode ECO on the base
=================================

The ECO revision gives the spare rounding codes 5 and 6 their new directions
on the repaired routed database of r7 (flow variant ``repair``), into the flow
variant ``rounding``. ``make eco-rounding`` (commit 78919ac) applied ``eco/rounding.patch`` to a
copy of the frozen RTL, synthesized the copy with the base's settings, and ran
``flow/eco_rounding.tcl`` on the routed base with the increment cone that
``scripts/eco_cone.py`` took from the patched netlist.

.. code-block:: text

   eco_cone.py: 18 cells from 10 register outputs to round.round_increment
   [INFO FLW-0968] eco_rounding.tcl: 4 loads of the increment's complement or copies to move
   [INFO FLW-0962] eco_rounding.tcl: 17 gates in the old cone, 13 of them removed
   [INFO FLW-0965] eco_rounding.tcl: 19 gates added at 168.95 87.72 um
   [INFO FLW-0966] eco_rounding.tcl: 12 fill cells under the new gates removed
   [INFO FLW-0967] eco_rounding.tcl: 32 nets routed again

The ten register outputs at the cone's edge are the rounding code, round
digit, sticky, sign and least significant digit registers, found by name in
both netlists. Synthesis of the base had fed four loads of the adder from the
increment's complement, ahead of the cone's last inverter. The script moved
them onto a new inverter from the new cone's output, which is the nineteenth
gate. Four gates of the old cone stay, because they also drive the
``finish_rm`` and ``finish_inexact`` registers, whose function the ECO does
not change.

A first trial on the unrepaired database took all fill out of an 8 um window
(336 cells), which would have counted against the 300-instance limit once
refilled. The script now puts back, under its own name, every fill cell that
the legalized new gates do not cover.

Detailed routing went from 265 violations after the first pass to none in
five more passes (217, 222, 6, 2, 0) and took 50 minutes at 8 threads, most
of it in passes that visit the whole block. Antenna check found none. The
whole stage, with the final report and GDS, took about an hour.

Sign-off
========

``signoff run signoff/dfu_rounding.toml --record -j 12`` judged the ECO revision
with the same limits as the base, its own design description
(``eco/design.json``, the patched RTL and the ECO vectors), the patched
netlist for equivalence, and a ``[frozen]`` table against the repaired base.
It ended SIGNOFF PASS with 29 checks passed and wrote the revision's rows
into ``runs/signoff.csv``. Equivalence proved the layout's netlist equal to
the patched RTL's, register by register. The frozen table found the ports,
clock tree, pins, pin order, outline and placement unchanged apart from the
thirteen removed gates that it lists, and the goal of at most 300 added or
moved instances read 19. The router moved the wiring of 242 nets, most of
them neighbours of the 32 that were routed again, which cost 0.6 ps of hold
at FF on the issue inputs. Setup is unchanged, since the worst path is in
the normalizer.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 243 s
   PASS  frozen       7 of 7 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 579 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dfu-rounding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  =============  =============
Figure                                      Base, r7       ECO, r8
==========================================  =============  =============
Setup slack, func SS                        +9.239 ps      +9.212 ps
Hold slack, func FF                         +7.325 ps      +6.708 ps
Hold slack, func SS                         +24.6 ps       +24.7 ps
Port registers from the mean, SS            53.8 ps        53.5 ps
Clock-pin slew at TT, worst                 38.0 ps        38.0 ps
IR drop at SS (estimate)                    12.5 mV        12.5 mV
Power at SS (estimate)                      120.94 mW      120.94 mW
Cell area (um2)                             7,158.1        7,158.4
Wire length (um)                            354,364        354,414
Cells added, removed, moved                 n/a            19, 13, 0
Nets with changed wiring                    n/a            242
==========================================  =============  =============

The scan, reset and layout checks passed on the ECO revision
(``make check-scan-rounding``, ``check-xprop-rounding``,
``check-layout-rounding``): eight chains with 6,005 flops, no unknown control
output after any reset in the netlist, SLVT 2,176 of 54,631 standard cells
(4.0%), one flat level.

The hand-off views of both revisions were written (``make handoff``, ``make
handoff-rounding``). Their LEF and pin-order files are byte-identical, as the
integration notes require.

Port traces of the ECO revision's final netlist were recorded with
``scripts/trace.py record --netlist`` (the netlist written by
``make check-scan-rounding``, with cell models from the kit's Liberty) over
the twelve runs with the ECO vectors, and compared with those of the patched
RTL. All twelve runs pass on the netlist and have the same length. They match
cycle for cycle in every port except two. ``res_data`` differs in the first
25 cycles of each run, before any result, because its registers have no
reset and power up at 0 in the RTL run and at all ones behind the netlist's
inverting flop outputs. ``scan_out`` is tied low in the RTL and carries the
chain ends in the netlist. With those two left out, ``trace.py compare``
prints TRACE MATCH for all twelve runs.
