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

The views of each revision are written from its routed database by the
Makefile, and none of them is committed. ``make handoff`` writes the views of
the base revision, from the layout after the routed repair (flow variant
``repair``), into ``build/flow/handoff/base/``. ``make handoff-rounding``
writes those of the ECO revision (flow variant ``rounding``) into
``build/flow/handoff/rounding/``. Each target depends on the final database
and GDS of its revision.

Each folder contains the files below and a ``SHA256SUMS`` list of them.

=================  ===========================================================
File               Content
=================  ===========================================================
``dfu.gds``        Layout of the block. The register file macro is referenced
                   by name, since the kit gives it no layout
``dfu.lef``        Abstract with the outline, every signal pin as placed, the
                   M7 supply pins and obstructions over the whole outline on
                   M1 to M7
``dfu_slow.lib``   Timing model at SS with the extracted parasitics and the
                   propagated clock insertion
``dfu_fast.lib``   Timing model at FF, made in the same way
``dfu.v``          Final Verilog netlist with the scan chains stitched, without
                   well taps, fill or other physical-only cells
``dfu.spef``       Parasitics of the routed block, one extraction for both
                   corners
``dfu_func.sdc``   Functional mode constraints
``dfu_shift.sdc``  Scan shift mode constraints
``dfu_pins.txt``   Pin order by edge, from the south or west end of each edge,
                   with the layer and the pin centre in um
=================  ===========================================================

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that loads only its own corner, because with both corners loaded the FF model
would take the SS clock-to-output delays and hide hold misses at the chip. The
models are written from ``dfu_func.sdc`` without its ``set_driving_cell``,
since ``write_timing_model`` counts an input's driving cell into every arc of
that input and the chip times its own drivers. Case analysis holds
``scan_mode`` at 0, so the models describe functional operation. The clock
insertion of ``clk`` and ``hclk`` is given as clock tree path arcs, to which
the chip's clock tree is balanced (section 4).

Note that ``write_timing_model`` leaves out the timing derates of the SDC. The
models carry neither the 5% on-chip variation nor the 10% derate of the
register file macro, so the chip's timing must apply its own derates to them.
The macro has a typical view only, and every figure of the models that rests
on it is an estimate.

The pin order is written from the routed database. The hand-off stops if the
abstract lacks a terminal of the block or has a pin that the block lacks. Both
SDC files source ``/opt/signoff/sdc.tcl``, which places the port delays against
the mean clock arrival at the block's registers, so they must be read where
that file is installed.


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
power-up. What a reset of one domain does at the ports is specified in the
Driftwood-DFU Interface, section 3.


5 Scan
======

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are on ``clk`` and chain 7 is on ``hclk``, and no chain crosses
between them. Test runs both clocks at 10 ns with ``scan_mode`` at 1, which
holds the macro write enables off and opens the clock gates. ``scan_mode`` must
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
