.. ============================================================================
.. integration.rst  Driftwood-DFU notes for chip integration
.. ============================================================================

===============================
Driftwood-DFU Integration Notes
===============================


1 Block
=======

``dfu`` is delivered as one flat hard block in ASAP7, one for each of the eight
cores on the die. It contains its 16 register file macros, its clock trees and
its power grid. Two revisions are delivered, the base and the ECO revision,
which differ only in the rounding of codes 5 and 6. The ECO moves no macro, pin
or clock tree, so both revisions share one outline, one LEF and one pin order.
The outline, the pins per edge and the grid are derived in the Driftwood-DFU
Specification, section 5. The ports, cycle relations and registers are
specified in the Driftwood-DFU Interface.


2 Hand-off Views
================

The views of each revision are written from its final database by the
Makefile, and none of them is committed. ``make handoff`` writes the views of
the base revision, from the layout after the routed repair (flow variant
``repair``), into ``build/flow/handoff/base/``. ``make handoff-rounding``
writes those of the ECO revision (flow variant ``rounding``) into
``build/flow/handoff/rounding/``. Each target depends on the final database
and GDS of its revision, on its port-trace comparisons, and on the SS and FF
extractions of its own sign-off run (``build/signoff/dfu/parasitics/`` and
``build/signoff/dfu-rounding/parasitics/``). ``make signoff`` therefore comes
first, and make stops with "No rule to make target" where an extraction is
missing. The databases and sign-off folders of another run can be named with
``HANDOFF_BASE_RESULTS``, ``HANDOFF_BASE_SIGNOFF``,
``HANDOFF_ROUNDING_RESULTS`` and ``HANDOFF_ROUNDING_SIGNOFF``, and are then
only read.

Each folder contains the files below, how each was made and what the hand-off
checks on it. ``scripts/check_views.py`` runs the checks on the files, and
``scripts/check_view_timing.py`` then times the constraints against sign-off
(section 2.3). When either fails it removes ``SHA256SUMS`` and make stops, so
an incomplete folder is never left with a list of sums. Every check is seen to
fail on spoiled views in the project's check tests.

==========================  ===================================  ======================================
File                        Made by                              Checked against
==========================  ===================================  ======================================
``dfu.gds``                 Copy of the final GDS. The register  Every LEF pin rectangle is a pin shape
                            file macro is referenced by name,    on the same layer, and every pin label
                            since the kit gives it no layout     lies on its pin. No other pin shape or
                                                                 label. Outline against the LEF size
``dfu.lef``                 ``write_abstract_lef``, in the SS    Pins against the database's
                            session: outline, signal pins as     terminals, the GDS and the pin order
                            placed, M7 supply pins and
                            obstructions on M1 to M7
``dfu_slow.lib``            ``write_timing_model`` at SS with    Library ``dfu_slow``, one cell,
                            ``dfu_slow.spef``                    nominal 0.63 V, signal pins and their
                                                                 directions against the LEF
``dfu_fast.lib``            ``write_timing_model`` at FF with    Library ``dfu_fast``, one cell,
                            ``dfu_fast.spef``                    nominal 0.77 V, pins as at SS
``dfu.v``                   ``write_verilog`` in the SS          Ports and directions against the LEF
                            session, without well taps, fill or
                            other physical-only cells
``dfu_slow.spef``           Copy of sign-off's SS extraction     Design name, ports and directions
                                                                 against the LEF
``dfu_fast.spef``           Copy of sign-off's FF extraction     As at SS
``dfu_func_slow.sdc``       ``write_sdc`` in a session with the  Timed in OpenSTA against sign-off at
                            SS Liberty and ``dfu_slow.spef``,    SS (section 2.3)
                            from the functional constraints
``dfu_func_fast.sdc``       As at SS, with the FF Liberty and    As at SS, at FF
                            ``dfu_fast.spef``
``dfu_shift_slow.sdc``      As ``dfu_func_slow.sdc``, from the   As ``dfu_func_slow.sdc``
                            shift mode constraints
``dfu_shift_fast.sdc``      As ``dfu_func_fast.sdc``, from the   As ``dfu_func_fast.sdc``
                            shift mode constraints
``dfu_pins.txt``            ``scripts/pin_order.py`` from the    Names, layers and pin centres against
                            database, by edge from the south or  the LEF, order along each edge
                            west end, layer and centre in um
``dfu_traces_*.txt``        Port-trace comparison reports:       Sum only. A failed comparison leaves
                            ``reference`` and ``base-netlist``   no report under this name, so the
                            (base), ``eco-rtl`` and              target stops
                            ``eco-netlist`` (ECO)
``SHA256SUMS``              ``sha256sum`` of the files above     Every file listed once, every sum
                                                                 matching
==========================  ===================================  ======================================

The sign-off run extracts the routed block once, with the kit's one rules
file, and gives that extraction to every corner. The SS and FF files of runs
r7, r8, r12 and r15 are therefore the same apart from their name, and equal the flow's
final extraction apart from its date. Each is still handed off under its own
corner, so that a corner-specific extraction takes its place unchanged.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that loads only its own corner and that corner's extraction, because with both
corners loaded the FF model would take the SS clock-to-output delays and hide
hold misses at the chip. The models are written from
``constraints/dfu_func.sdc`` without its ``set_driving_cell``, since ``write_timing_model`` counts an input's
driving cell into every arc of that input and the chip times its own drivers.
Case analysis holds ``scan_mode`` at 0, so the models describe functional
operation. The clock insertion of ``clk`` and ``hclk`` is given as clock tree
path arcs, to which the chip's clock tree is balanced (section 4).


2.1 On-chip Variation
---------------------

``write_timing_model`` leaves out the timing derates of the SDC, so the models
carry none. The block is signed off with 5% on cell and net delays (0.95 early,
1.05 late) and with 10% on the delays and checks of the register file macro,
whose view is typical only. The chip applies the 5% to each model as a whole,
for example::

    set_timing_derate -early 0.95 -late 1.05 -cell_delay [get_lib_cells dfu_slow/dfu]
    set_timing_derate -early 0.95 -late 1.05 -cell_check [get_lib_cells dfu_slow/dfu]

A model arc nets the block's data path against its clock insertion, and a
derate of the whole arc scales only their difference. It therefore falls short
of the block's own derates by up to a tenth of the insertion, which the SS
model gives as 238 to 385 ps for ``clk`` in release 1.0 (r12) and as 239 to
372 ps on the rising edge in release 1.1 (r15), so about 40 ps. Where a port
path has less slack than that at the chip, the chip times the block flat from
``dfu.v``, the SPEF of its corner and the functional SDC view of that corner
(section 2.2), as the block's sign-off does.

No constrained path from an input or to an output starts, ends or passes at a
pin of a register file macro (r7 at SS, ``find_timing_paths`` on the
hand-off's constraints and extraction), so the macro's 10% enters no model
arc. Paths through the macros stay inside the block. Their figures, like the
block's power and IR drop, rest on the macro's typical-only view at every
corner and are estimates.

The pin order is written from the routed database.


2.2 Constraints
---------------

The SDC views hold the constraints that sign-off reads in each mode, as plain
SDC that sources no other file. The functional views are written from
``constraints/dfu_func.sdc`` followed by ``constraints/dfu_func_scan_off.sdc``,
which holds ``scan_en`` at 0. Without that case the scan group read -25.4 ps
at SS in r15, where sign-off read +255.9 ps. The shift views are written from
``constraints/dfu_shift.sdc``.

The project's constraints count every port delay from the mean clock arrival
at the block's registers. They take the register whose arrival lies nearest
that mean from the sign-off tool's helper, and name its clock pin as the
delay's reference pin, so that a timer adds that pin's clock arrival to the
delay. The mean differs by corner, and in r15b it was 296.7 ps for ``clk`` at
SS and 178.9 ps at FF. The views keep that reference in standard SDC, and
every ``set_input_delay`` and ``set_output_delay`` of a view names the
register's clock pin with ``-reference_pin``. One view is written for each mode and corner,
by ``write_sdc`` in an OpenROAD session that loads the final database, that
corner's Liberty and extraction, and then the mode's constraints, in the order
in which sign-off reads them. Each view therefore names the register that
sign-off chose at that corner.

A single view for each mode would not match sign-off. The register nearest the mean at SS
is not the one nearest it at FF, because the branches of the clock tree scale
differently between the corners. On the r15b layout no register lies within
1 ps of sign-off's reference at both corners, at both the early and the late
arrival, and the best lies 1.4 ps from it. The views still keep the reference
pin rather than a fixed figure for each port. A timer then takes the early and
the late arrival of that pin, as sign-off does under on-chip variation, and
the delays stay right when the chip extracts the block again.

``write_sdc`` lists every port bit and writes neither the units nor the
analysis type, so each view adds ``set_units -time ps -capacitance fF`` and
``set_operating_conditions -analysis_type on_chip_variation``. Each view sets
propagated clocks itself. The derates of the register file macro name its
library cell as ``fakeregfile_64x64/fakeregfile_64x64``, the library of the
kit's macro Liberty. Sign-off also times recovery, removal and clock gating
checks, which no SDC command enables. OpenSTA enables them with the variables
``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``.

In the kit's Liberty the clock gate passes the rising clock edge through an
arc without a condition and the falling edge through two conditional arcs.
Where ``scan_mode`` holds the gates open, OpenSTA takes the condition of one
falling arc as true and disables the unconditioned arc, so no rising edge
reaches the gated registers. On the r15b layout it then times 2623 of the
19622 end points of the shift mode at SS. The views are written and timed with copies of the kit's
sequential libraries from which that condition is removed, as sign-off times
the block. A chip that times the shift mode in OpenSTA needs the same copies.
The functional mode is not affected, because ``scan_mode`` is 0 there.


2.3 Constraints Against Sign-off
--------------------------------

``scripts/check_view_timing.py`` times the views in plain OpenSTA (``sta``),
which sources nothing else. For each mode at SS and at FF it reads the kit's
Liberty of the corner with the clock gate copies of section 2.2, the macro's
Liberty, ``dfu.v``, the view of that mode and corner, and the corner's
extraction. It lists the worst setup and hold slack of every end point with
the start point of that path, in the form in which sign-off keeps its own in
``timing/MODE/CORNER/sta.tsv`` of its run folder. Both lists are grouped as
``flow/report_groups.tcl`` groups paths. A path belongs to ``wakeup``
(``wk_*``), ``scan`` (``scan_*``), ``issue_inputs`` (``iss_*`` and
``rst_n``), ``load_inputs`` (``ld_*``) or ``ahb_inputs`` (``h*``) by the
input port where it starts, and to ``outputs`` where it ends at a port. The
reference is
therefore sign-off's own figures, not a second timing with its constraints.

The check fails when a group or an end point differs from sign-off by more
than 1 ps, when an end point is timed on one side only, when a view reads
another file, and when OpenSTA gives a warning or an error on a view. It also
fails when sign-off's rows are missing or cut off, and when a session can't
run. Its report goes to ``build/flow/handoff/base-timing.txt``
(``rounding-timing.txt`` for the ECO revision). A failed report is kept as
``base-timing.failed.txt``.

A group's figure is the worst slack of the end points whose worst path starts
in it, as the group report reads it. A path from a port that is worst at no
end point is compared through that end point's slack alone, so a group can
show no figure, as the FF hold of ``wakeup`` does on the r15b layout.

The check was run on the routed base layout of r15b before its repair, with
the extractions and timing rows of a sign-off timing run on that layout. It
gave the figures below, where each port group figure is the worst of the six
groups and the difference is the largest over groups and end points.

=====  ======  ==========  ==================  ======================  ==========
Mode   Corner  End points  Setup (ps)          Hold (ps)               Difference
=====  ======  ==========  ==================  ======================  ==========
func   SS      13633       8.0 (``wakeup``)    39.9 (``scan``)         0.000 ps
func   FF      13633       162.8 (``wakeup``)  13.8 (``load_inputs``)  0.000 ps
shift  SS      19622       4371.7 (``scan``)   39.9 (``scan``)         0.000 ps
shift  FF      19622       4562.9 (``scan``)   13.8 (``load_inputs``)  0.003 ps
=====  ======  ==========  ==================  ======================  ==========

``make handoff handoff-rounding`` then built the views of both revisions
of run r16, the first layout with the macro clock gates, from its final
databases and sign-off's extractions, and the check passed on both. Every
port group read sign-off's figure to 0.01 ps and every end point lay within
1 ps of sign-off's, in every mode and corner. The worst port groups were
these:

========  =====  ======  ==========  =====================  ======================
Revision  Mode   Corner  End points  Setup (ps)             Hold (ps)
========  =====  ======  ==========  =====================  ======================
Base      func   SS      13649       13.6 (``wakeup``)      30.7 (``load_inputs``)
Base      func   FF      13649       168.2 (``wakeup``)     3.8 (``load_inputs``)
Base      shift  SS      18390       4404.7 (``scan``)      30.7 (``load_inputs``)
Base      shift  FF      18390       4582.9 (``scan``)      3.8 (``load_inputs``)
ECO       func   SS      13649       14.1 (``wakeup``)      30.8 (``load_inputs``)
ECO       func   FF      13649       168.3 (``wakeup``)     3.8 (``load_inputs``)
ECO       shift  SS      18390       4404.9 (``scan``)      30.8 (``load_inputs``)
ECO       shift  FF      18390       4583.0 (``scan``)      3.8 (``load_inputs``)
========  =====  ======  ==========  =====================  ======================

A copy of the views in which the ``-max`` input delay of ``wk_valid`` in
``dfu_func_slow.sdc`` was raised from 720 to 725 ps failed with "wakeup setup:
3.011 ps in the view, 8.011 ps at sign-off, -5.000 ps apart" and nine end
points 5 ps apart. The same change on ``ld_data[39]``, whose paths are the
worst of no group, failed at its end point alone. With sign-off's FF hold row
of ``ld_ready`` raised by 5 ps, ``make handoff`` stopped, removed
``SHA256SUMS`` and kept ``base-timing.failed.txt``. The check tests time a
small netlist (``tests/cases/checks/view_timing.v``) once to stand in for
sign-off's rows. The check then passes on the same views and fails on a
changed input or output delay, on a view that sources the sign-off helper, on
a reference pin that names no pin, and on rows that are cut off.


3 Pin Order
===========

The flow places the pins and writes their order into the LEF, which is the
reference for chip routing. West and east pins are on M4, north and south pins
on M5. The groups lie along each edge as listed below.

=====  ======================================================================
Edge   Groups in order
=====  ======================================================================
West   Between the two macro rows from north to south, grant, ``iss_ready``
       and the issue fields, ``clk`` and ``rst_n`` at the middle of the edge,
       the source fields, then the wakeup
North  Load return over the west half of the copy A row, store data over its
       east half, and the result east of the row
South  AHB-Lite east of the copy B row, with ``hclk`` and ``hresetn`` in the
       middle of the group
East   ``scan_in`` and ``scan_out`` of chains 0 to 6 at the middle of seven
       bands from south to north, chain 7 at the south-east corner, and
       ``scan_en`` and ``scan_mode`` near the middle
=====  ======================================================================


4 Clocks and Resets
===================

``clk`` (1111 ps) enters at the middle of the west edge and ``hclk``
(3333 ps) on the south edge. They are asynchronous to each other, and the block
needs no phase relation between them. The ``hclk`` period must be at least
twice the ``clk`` period, which the handshake after a fabric reset relies on. The port budgets of the Driftwood-DFU
Interface, section 1 count from the mean clock arrival at the block's
registers, which is about 300 ps after the clock pin at SS. The chip's clock
tree is balanced to that arrival, as the Liberty model gives it.

``rst_n`` is synchronous to ``clk`` and ``hresetn`` to ``hclk``, both active
low. Each must come from a reset synchronizer in its own clock domain, and each
may be asserted alone. ``rst_n`` must be low for at least eight ``clk`` cycles at
power-up, with ``iss_valid`` low in at least one of them. What a reset of one domain does at the ports is specified in the
Driftwood-DFU Interface, section 3.


5 Scan
======

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are on ``clk`` and chain 7 is on ``hclk``, and no chain crosses
between them. Test runs both clocks at 10 ns with ``scan_mode`` at 1, which
opens the register clock gates and stops the macro clocks. ``scan_mode`` must
be 0 in operation. The chains are stitched after placement, so their lengths
are those of the delivered netlist. Every scan flop has an inverted output, so
a chain of odd length delivers the inverse of the data shifted in.

``scan_en`` is 1 for shift, and 0 for capture and in operation. In test it may
change only after a rising edge of both ``clk`` and ``hclk``, and must be stable
within 5 ns of each edge, counted from the mean clock arrival as the port
budgets are (an input delay of 0 to 5000 ps against each clock). Both clocks
rising together leaves the whole 5 ns. The shift mode times this switch into
every scan flop. Capture uses the functional paths, which func times at the
operating periods and shift at 10 ns.


6 Power
=======

The supplies are ``VDD`` and ``VSS``, at 0.63 V at the SS corner. The block
supply pins are the M7 straps, which the chip grid must contact across the
whole block. The block's own share of the IR-drop limit is 3% of the supply
(18.9 mV at SS), from its M7 pins to every cell and macro pin, with each macro
taken at 2 mW. The drop from the chip supply to those pins is outside that
share and belongs to the chip's own budget. The power at the workload's
activity is recorded with the sign-off runs in ``runs/``.


7 Issue Timing
==============

The core's issue logic times dependent issue to the fixed grant to write-back
latency L = 13 + P, which is 19 cycles at G = 2 and never changes for a
netlist or ECO of the same G. The table gives the cycles that follow a grant
in cycle g, from the rules of the Driftwood-DFU Interface, section 2.1.

==================================================  ===========  =========
Event                                               Cycle        At G = 2
==================================================  ===========  =========
``gnt_valid`` with ``gnt_op`` and ``gnt_dst``       g + 1        g + 1
``st_*`` of a store                                 g + 2        g + 2
Earliest grant of the next multiply                 g + P        g + 6
Result write and ``res_*``                          g + L        g + 19
Earliest wakeup for the result register             g + L        g + 19
Earliest grant of an operation that reads it        g + L + 1    g + 20
==================================================  ===========  =========

The core can therefore send the wakeup of a multiply's destination exactly
L - 1 cycles after ``gnt_valid`` (18 at G = 2). A wakeup in the dispatch cycle
of the operation that needs it is taken, so the core need not hold an issue
back for one cycle. A load return is taken only in a cycle with ``ld_ready``
high, and ``ld_ready`` is low in the cycle before every result write, so the
load-store unit holds ``ld_valid`` and its data until then.
