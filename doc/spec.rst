.. ============================================================================
.. spec.rst  Driftwood-DFU block specification
.. ============================================================================

===========================
Driftwood-DFU Specification
===========================


1 Design
========

The DFU multiplies Decimal128 operands held in the IEEE 754 densely packed
decimal (DPD) encoding. It holds the 256 renamed Decimal128 registers of one
processor core, accepts decoded multiplies and store-data reads from the core's
issue unit, and writes results and load returns into its register file. An
AHB-Lite slave on the fabric clock carries the rounding mode, the trap enables
and the event counters. The block is built in ASAP7 for 900 MHz as one flat
hardened level named ``dfu``, with a top module of the same name. At about
50,000 placed cells a single level keeps both critical loops inside one
placement, and neither loop crosses a boundary budget.

Operations wait in an eight-entry queue until their operands have been written
and, for a multiply, the multiplier is free. The register file keeps two read
copies, one for each operand, of eight 64 x 64 macros each. Unpack splits each
34-digit coefficient into twelve groups of three digits and converts every group
to a binary value from 0 to 999. In each pass the array multiplies the twelve
groups of one operand by G groups of the other and adds the products into 23
carry-save binary column sums. The normalizer resolves the columns into
radix-1000 groups, converts them back to BCD and finds the leading digit. The
rounder then rounds to 34 digits with the exponent, clamping and flags, and the
result is repacked to DPD and written back. The ports, the cycle relations and
the results seen at the ports are specified in the Driftwood-DFU Interface.


1.1 Sizing parameter
--------------------

The parameter ``MUL_GROUPS`` (G) sets the multiplier groups per pass and moves
the size of the block more than any other choice. An operation takes P = 12 / G
passes, a multiply can be granted every P cycles, and grant to write-back takes
L = 13 + P cycles. The core's dependent issue is timed to that latency and
allows at most 14 + P cycles. The table gives the three legal values, with the
planned logic cell count of each and the cells of the synthesis runs.

=====  =====  ======  =============  ==========  ===========  ===============
G      P      L       Multiply rate  Limit on L  Logic cells  Synthesized
                                                 (planned)    cells
=====  =====  ======  =============  ==========  ===========  ===============
2      6      19      1 in 6 cycles  20          33,000       48,303
3      4      17      1 in 4 cycles  18          37,000       78,771
4      3      16      1 in 3 cycles  17          41,000
=====  =====  ======  =============  ==========  ===========  ===============

G is 2. The first synthesis was made at G = 3 with the flow's own synthesis,
ASAP7 LVT and SLVT cells and the SS corner, before the datapath registers were
clock-gated. It mapped to 78,771 cells and 12,719 um2 including the macros,
far above the planned 37,000 logic cells, so G = 2 is the legal value nearest
to 50,000 placed cells. With one ``dfu_icg`` on each wide register bank, the
synthesis at G = 2 maps to 48,255 cells and 9,670 um2 including the macros,
and with the 16 macro clock gates of section 6 to 48,303 cells and 9,679 um2.
Both cell counts include the 16 macros. Synthesis takes each macro at its Liberty
area of 229.3 um2 (3,669 um2 for all 16), which leaves 9,050 um2 of standard
cells at G = 3 and 6,001 um2 at G = 2.

G is fixed before the first verified RTL is recorded, because each pass moves
every result by one cycle and the port trace of that RTL is the reference for
every later change. Cycle numbers in this document are written in terms of P,
or given for G = 2, where P is 6 and L is 19.


2 Units
=======

The block contains the units listed below. The synthesis is flat, so the cell
count is known for the whole block only. At G = 2 it holds 6,000 flip-flops and
64 clock gates among its 48,303 cells.

==================  ===============================================================
Module              Function
==================  ===============================================================
``dfu_iq``          Eight entries, wakeup match, age matrix, oldest-eligible select,
                    read address launch, multiplier-free timer, effective rounding
                    code at grant, ``iss_ready`` and ``gnt_*`` registers
``dfu_rf``          Two read copies of eight macros, bank select, operand and
                    store-data registers, load write register, write port with
                    result priority, ``ld_ready``
``dfu_unpack`` x2   Combination field, eleven declets to binary groups, leading
                    digit group, class and exponent
``dfu_array``       12 x G group products in carry-save, 23 column sums, one pass
                    per cycle
``dfu_norm``        Columns to radix-1000 groups, groups to BCD, leading digit
``dfu_round``       Align, shift with sticky, round decision, excess-3 increment,
                    exponent, clamping, flags, special values
``dfu_pack``        BCD to DPD, trap, write-back transport registers
``dfu_ahb``,        AHB-Lite slave on ``hclk``, mode, trap and counter registers
``dfu_csr``         on ``clk``, handshake crossing
``dfu_rf_macro``,   Wrappers of the register file macro (``fakeregfile_64x64``),
``dfu_icg``,        the clock gate (``ICGx2_ASAP7_75t_L``) and the two-flop
``dfu_sync``        synchronizer
==================  ===============================================================


3 Pipeline
==========

Cycle 0 is the grant of an operation. The stages below hold at every G, and
the second column gives the cycle at G = 2.

==========  ========  ==========  ===========  ==================================================
Cycle       G = 2     Unit        Stage        Work
==========  ========  ==========  ===========  ==================================================
0           0         dfu_iq      Select       Oldest eligible entry granted and cleared, both
                                               read addresses at the macro pins
1           1         dfu_rf      Read         Macro data out through the channel buffers, one
                                               bank-select mux per copy, operands registered
2           2         dfu_unpack  Unpack       Class, exponent and binary groups of both operands
3 to 2+P    3 to 8    dfu_array   Product      Pass k in cycle 3 + k, group products registered
                                               in carry-save
4 to 3+P    4 to 9    dfu_array   Accumulate   Pass k added into the column sums in cycle 4 + k
4+P, 5+P    10, 11    dfu_norm    Resolve      Column sums to radix-1000 groups
6+P         12        dfu_norm    Convert      Groups to BCD, leading digit
7+P         13        dfu_round   Align        Digits to drop, fold-down amount, exponent
8+P         14        dfu_round   Shift        34 digits kept, round digit, sticky, parity
9+P         15        dfu_round   Round        Increment decision and excess-3 increment
10+P        16        dfu_round   Finish       Carry-out, overflow, clamping, flags, special
                                               values
11+P        17        dfu_pack    Repack       DPD encode, trap
12+P        18        dfu_pack    Transport    Registers beside both register file rows and the
                                               north pins
13+P = L    19        dfu_rf      Write-back   Write data at the macro pins, ``res_*`` valid
==========  ========  ==========  ===========  ==================================================

A store-data operation granted in cycle g reads copy A in g. Its data is
registered at the end of g + 1 into the store-data register, a copy of the
operand A register placed near the north pins that drives ``st_*``.

The first pass of a multiply starts from zero in the cycle after the last pass
of the previous one, while the resolve stage reads the previous column sums. The
array therefore takes a new multiply every P cycles without an idle cycle.
Every register bank of 32 bits or more is clock-gated by its stage valid
through its own ``dfu_icg``.


4 Arithmetic
============

4.1 Format
----------

Operands and results use the Decimal128 interchange format with a DPD
coefficient (IEEE 754-2008, section 3.5.2). The fields are placed as follows.

=========  ============================  ============================================
Bits       Field                         Content
=========  ============================  ============================================
127        Sign
126:122    Combination G0 to G4          Exponent MSBs and leading digit, or a special
                                         value (G0 is bit 126)
121:110    Exponent continuation         Low 12 bits of the biased exponent. Bit 121
                                         marks a signaling NaN
109:0      Trailing significand          Eleven declets, declet 10 in bits 109:100 and
                                         declet 0 in bits 9:0
=========  ============================  ============================================

The combination field is decoded as below.

============  ============  ====  ===================================================
G0 G1         G2 G3         G4    Meaning
============  ============  ====  ===================================================
not 11        any           any   Exponent MSBs G0 G1, leading digit G2 G3 G4 (0 to 7)
11            not 11        any   Exponent MSBs G2 G3, leading digit 8 + G4
11            11            0     Infinity
11            11            1     NaN, signaling when bit 121 is 1
============  ============  ====  ===================================================

The biased exponent has 14 bits and runs from 0 to 12287 with a bias of 6176.
The exponent q of the coefficient therefore runs from -6176 to 6111, the
precision is 34 digits, Emax is 6144 and Emin is -6143.


4.2 Unpack
----------

Each operand is decoded in cycle 2 by its own ``dfu_unpack``. The leading digit
comes from the combination field and becomes group 11 (0 to 9). Declet i
(i = 0 to 10) is decoded to a binary value from 0 to 999 and becomes group i,
so that the coefficient is the sum of group i times 1000^i. The 24 redundant
declets decode by the table of IEEE 754-2008, section 3.5.2, so no coefficient
exceeds 10^34 - 1 and no input needs a range check. The unit also gives the
biased exponent, the sign and the class (zero coefficient, infinity, NaN,
signaling NaN). For a NaN operand, groups 0 to 10 still hold the payload
declets and group 11 is forced to 0.


4.3 Column sums
---------------

The array forms the 23 columns of the group product. Column j (j = 0 to 22)
is the sum of X(i) Y(k) over all i + k = j, where X and Y are the group vectors
of the two operands. A column reaches at most 12 x 999 x 999 = 11,976,012,
which is below 2^24, so each column is held as a 24-bit sum and a 24-bit carry
whose total modulo 2^24 is the column value.

Pass k takes multiplier groups kG to kG + G - 1. Its 12 x G products, each at
most 998,001 (20 bits), are registered in carry-save in cycle 3 + k and added
into the columns in cycle 4 + k. At G = 2 a column receives at most two new
products in a pass. They are reduced to two vectors first, and the column's own
sum and carry join in the last two 3:2 levels, so the accumulate loop holds two
full-adder levels per column bit. The
columns are valid in cycle 4 + P for that cycle only.

Beside the columns, the array gives the sign of the result, the sum of the two
biased exponents (15 bits, at most 24,574), the class of the result (finite,
infinity or NaN) and the invalid flag. For a NaN result, X is the payload groups
of the propagated NaN operand and Y is 1, so the payload passes through the
same columns as a coefficient.


4.4 Resolve and convert
-----------------------

In cycles 4 + P and 5 + P each column is resolved from its sum and carry, and
the columns are carried in radix 1000 into 23 groups from 0 to 999. The product
is below 10^68, so the top group is below 100. In cycle 6 + P the groups are
converted to 68 BCD digits and the digit count n is found, which is the
position of the most significant nonzero digit plus one, and 0 for a zero
product.


4.5 Align and shift
-------------------

The rounder works on the product N of n digits with the biased product exponent
e = (sum of biased exponents) - 6176. In cycle 7 + P it finds the number of
digits to drop, d = max(n - 34, -e, 0), and the exponent e + d. A product with
d = 0 and e above 12287 is folded down. It is shifted left by e - 12287 digits
and takes exponent 12287, which fits whenever the product does not overflow.
The product overflows before rounding when n + e - 34 exceeds 12287.

In cycle 8 + P the product is shifted right by d digits. The kept coefficient
C has 34 digits, the round digit r is digit d - 1 of N (0 when d is 0), and
the sticky s is 1 when any digit below the round digit is nonzero. The sticky
is formed beside the shift from the nonzero digits and d, not from the shifted
result (Energy and Delay Improvement via Decimal Floating Point Units,
section 2.1). The parity p of the least significant digit of C is registered
with r, s, the sign and the effective rounding code.


4.6 Round
---------

In cycle 9 + P the increment decision is taken from those five registers alone.
The conditions per effective code are listed below. The result is inexact when
r is above 0 or s is 1.

=====  ==================================  ====================================
Code   Direction                           Increment when
=====  ==================================  ====================================
0      RNE, nearest, ties to even          r > 5, or r = 5 and (s = 1 or p = 1)
1      RNA, nearest, ties away from zero   r >= 5
2      RZ, toward zero                     never
3      RP, toward plus infinity            sign 0 and (r > 0 or s = 1)
4      RM, toward minus infinity           sign 1 and (r > 0 or s = 1)
5, 6   Spare, base revision                as code 0
7      MODE holds 7                        as code 0
=====  ==================================  ====================================

Each condition is the carry out of an injection added at the round digit
(Energy and Delay Improvement via Decimal Floating Point Units, section 2.1).
The injection is 5 for the nearest codes, with the tie of RNE settled by the
parity, and 9 with the sticky as carry-in for rounding away from zero.

The increment adds one to C. The propagate of a digit is true when the digit
is 9, which is the all-ones test of the excess-3 sum used by the prefix decimal
adder of the same reference. A prefix tree over the 34 propagates gives the
carry into every digit, and each digit selects itself or its successor (9
becomes 0).


4.7 Finish and repack
---------------------

In cycle 10 + P a carry out of the top digit replaces C by 10^33 and raises the
exponent by one. The result overflows when the product overflowed before
rounding or the exponent after the carry-out exceeds 12287. The overflow value
and the flags follow the rules of the Driftwood-DFU Interface, section 6. The
product is tiny when n + e is below 34, which is an adjusted exponent below
Emin before rounding, and underflow is a tiny and inexact result. A zero
product takes the exponent e clamped into 0 to 12287 and never overflows or
underflows. Infinities and NaNs bypass the rounding, and a NaN keeps its
payload digits.

In cycle 11 + P the leading digit goes into the combination field and the other
33 digits into eleven canonical declets (IEEE 754-2008, section 3.5.2).
``res_trap`` is formed from the flags and ``TRAP_EN``. In cycle 12 + P the
result is held in duplicate registers beside each register file row and in the
result registers at the north pins.


5 Floorplan
===========

5.1 Outline
-----------

Utilization is the area of the cells and macros over the area of the core
rows. It starts at 52%, and the outline is a rectangle of about 1.6:1. Each
macro is 8.36 x 28 um. The outline is fixed at RTL freeze from the synthesis
of the frozen RTL, which maps to 48,191 cells of 5,923 um2 (9,669 um2 with
the macros). The floorplan step takes the macros at their full size and adds
the buffers and ties it inserts, so it reads that netlist as 6,001 um2 of
cells and 3,745 um2 of macros, 9,746 um2 in all. It sizes the core to 52% of
that, and rounds the core down to whole rows and sites. The die adds a margin
of 2.16 um on each side for the pins.

================================================  ==========================
Step                                              Value
================================================  ==========================
Cells and macros, 6,001 + 3,745                   9,746 um2
Core area at 52%, 9,746 / 0.52                    18,743 um2
Width, square root of (1.6 x 18,743)              173.17 um
Height, 173.17 / 1.6                              108.23 um
Rows, 400 x 0.27 um high, 3,206 x 0.054 um wide   173.124 x 108.000 um
Core area                                         18,697 um2
Die, 2.16 um beyond the core on each side         177.478 x 112.544 um
Die area                                          19,974 um2
Aspect ratio of the die, 177.478 / 112.544        1.577
Starting utilization, 9,746 / 18,697              52.1%
================================================  ==========================

The core spans (2.16, 2.16) to (175.284, 110.160) um. These sizes hold for
the base revision and the ECO revision, which is made on the routed base.


5.2 Macro rows
--------------

Each read copy is one row of eight macros, copy A along the north core edge
and copy B along the south core edge. Each row is moved inwards from its edge
by less than one M4 track, to the first height that puts the macro pins on the
M4 tracks. A row is four channel cells, one for each bank, 1 um apart. A cell
holds the two macros of its bank (bits 63:0 west and 127:64 east), mirrored so
that their M4 pin edges face a channel of 10 um between them. Copy B is flipped
so that its read data faces north, towards the core. A cell is
2 x 8.36 + 10 = 26.72 um wide, so a row is 4 x 26.72 + 3 = 109.9 um and the
rows occupy the west 110 um of the core. The rows are 28 um high and leave
about 52 um between them. Every macro has a halo of 1 um.

A channel holds its bank's address buffers, write data buffers and read data
buffers, and no register. The read data is registered once for each copy,
after the bank-select mux.


5.3 Placement of units
----------------------

The units are placed along the data flow as listed below. The result leaves
through the east part of the north edge and returns west to both rows for the
write.

====================  ========================================================
Unit                  Region
====================  ========================================================
``dfu_iq``            West band between the rows, with the wakeup comparators
                      and the ready flops they set at the west edge
``dfu_rf``            Both macro rows, with the buffers in the channels
``dfu_unpack``        East of the rows
``dfu_array``         Centre of the core
``dfu_norm``,         East part of the core
``dfu_round``
``dfu_pack``          East part, with its transport registers beside both rows
                      and at the north pins
Store-data register   Near the north pins
``dfu_ahb``,          South-east corner
``dfu_csr``
====================  ========================================================


5.4 Pins
--------

Each port group is placed on the edge that faces its partner, as counted below.
The floorplan spreads the pins of each group evenly over its span, on the
routing tracks of the edge's layer, and fixes them there. West and east pins
are on M4, north and south pins on M5.

=====  ======================================  ====  ===============  ============
Edge   Groups                                  Pins  Span             Pitch
=====  ======================================  ====  ===============  ============
West   ``clk``, ``rst_n``, issue, wakeup,      59    46.0 um          0.79 um
       grant
North  Load return, store data, result         415   169.1 um         0.38 to
                                                                      0.42 um
South  ``hclk``, ``hresetn``, AHB-Lite         95    57.1 um          0.61 um
East   Scan                                    18    Nine pairs       1 um
=====  ======================================  ====  ===============  ============

The west pins lie between the two macro rows, 3 um clear of each. On the north
edge the load return takes 52.5 um over the west half of the copy A row, the
store data 54.0 um over its east half and the result 59.1 um east of the row.
The north edge is the densest, with about eight M5 tracks (0.048 um pitch) for
each pin. North pins above the copy A row are reached on M5 and above, because
the macros block only M1 to M4.


5.5 Power grid and IR drop
--------------------------

The grid uses the kit's M1 and M2 rails along the cell rows, with straps on M5,
M6 and M7 over the whole core as listed below. Each strap layer carries one
VDD and one VSS strap per pitch. The M7 straps are the block supply pins.

=====  ===========  ========  =========  ==========================================
Layer  Direction    Width     Pitch      Connection
=====  ===========  ========  =========  ==========================================
M1     Horizontal   0.018 um  0.54 um    Cell rails, to M2
M2     Horizontal   0.018 um  0.54 um    Over the M1 rails, to M5
M5     Vertical     0.120 um  3.6 um     Macro M4 rails, M2 and M6
M6     Horizontal   0.288 um  5.4 um     M5 and M7
M7     Vertical     0.544 um  10.8 um    Block supply pins
=====  ===========  ========  =========  ==========================================

At 3.6 um at least two M5 straps of each supply cross the 8.2 um M4 supply
rails of every macro, and the macro rails join the straps that pass over them.
The M6 to M7 via cuts are set at a pitch of 78 nm, because the default arrays
leave 34 nm between cuts, under the 45 nm that the rule deck asks. Signals route on M2
to M7.

The static drop is at most 3% of the supply on each rail at SS, 0.63 V, 100 C,
which is 18.9 mV. The check is made at that corner because every target holds
there, and a grid that reads 2.5% at the typical corner reads about 3.1% at SS.
Each macro is taken at 2 mW, which is 2 / 0.63 = 3.17 mA, or 50.8 mA for all 16.
``dfu`` is one flat level, so the whole 3% belongs to it, from its supply pins
to every cell and macro pin.


6 Clocking
==========

The block has two clocks, which are asynchronous to each other. Their
periods per mode are given below. The ``hclk`` period must be at least twice
the ``clk`` period, because the handshake after a fabric reset relies on it
(Driftwood-DFU Interface, section 3.2).

========  ====================  ========  ==========  ===============
Clock     Function              func      shift       Root
========  ====================  ========  ==========  ===============
``clk``   Core clock            1111 ps   10 ns       Middle of west
``hclk``  Fabric clock          3333 ps   10 ns       South edge
========  ====================  ========  ==========  ===============

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks. The clock
tree is built from ``BUFx12_ASAP7_75t_L`` and aims at about 300 ps insertion at
SS. Registers on port paths are held within 30 ps of their mean clock arrival,
from which the port budgets count, so the port constraints are applied again
once the tree is built. Clock gates are ICG cells behind ``dfu_icg``, placed
beside the registers they drive. Their test enable is ``scan_en`` or
``scan_mode``, except at the macro gates below.

The tree builder delays the branch of the ungated registers by a chain of
buffers to match the gated branches, and overshoots by about one buffer. The
port registers sit on that branch, so buffers are taken off the chain, one at
a time, while the branch is later than the mean of all registers by more than
half a buffer delay. Left in, the late capture registers drew hold buffers of
60 to 90 ps onto the wakeup and issue input paths.

The register file macros are clocked through gates of their own. Each bank of
each read copy has a read gate and a write gate, and each gate clocks the pins
of one kind (``rclk`` or ``wclk``) of the bank's two macros. A macro is
therefore clocked only in a cycle in which it reads or writes. The gates and
their enables are listed below.

==============  ===========  ==============================================  ===========
Gate            Clocks       Enable                                          Test enable
==============  ===========  ==============================================  ===========
``read_gate``   ``rclk``     Read enable of the copy and bank, from the      Tied low
                             select in the grant cycle, and not
                             ``scan_mode``
``write_gate``  ``wclk``     Write enable of the bank, from the write        Tied low
                             registers, which holds ``scan_mode`` off
==============  ===========  ==============================================  ===========

Each enable is exactly the macros' own read or write enable in func, so no read
or write loses its edge, and the macros' ``ren_in`` and ``wen_in`` pins keep the
same enables. A macro that takes no edge holds its read data, as it does when
it takes an edge without a read, so the read data stays valid until the next
read of that bank. The read enable reaches its gate from the select in the
grant cycle, and no enable is formed a cycle early. An issue accepted into an
empty queue in one cycle and granted in the next is therefore read with its
own edge. Scan mode keeps both gates closed, so the macros take no clock in
shift or capture. Their test enables are tied low, because no register behind
them is shifted.

The gates were added after RTL freeze for power. Release 1.1 (run r15) drew
120.9 mW at SS on the workload, 111.6 mW of it in the 16 macros, and the
macro's Liberty view charges 1.345 pJ on every edge of either clock pin,
whether the macro reads or writes or not. About 94% of those edges fell in
cycles without a read or write (estimate, typical-only macro model). Gating per
bank costs no more than gating per macro, because the bank's two macros share
their enables and face each other across the bank channel. Gating per copy and
port would leave about 63 mW.

The macro gates' clock pins are taken off the clock net before the tree is
built, so that no separate branch is made for them. Each gate is then placed
in its bank channel, between the two clock pins that it clocks, beside a
buffer of the leaf level that drives both pins. The gate is fed from the net
one level above the nearest leaf buffer of the register tree that reaches
``clk`` through buffers alone, so that gate and buffer stand in for a leaf
buffer and the buffer above it, and the macros are clocked at about the
arrival of the registers. Driving the two pins (52 fF) itself, the gate gave
them 320 ps of slew and clocked them 170 ps after the registers. Fed at the
level of the leaf buffers, gate and buffer clocked the macros about 35 ps
late, and hold repair on the macro inputs then put hold buffers into the
select loop. A macro hung directly on a leaf sat at the end of up to 45 um of
clock wire, 145 ps after the leaf's registers.

The tree builder moves leaf buffers that land on a macro out to the nearest
free rows, and in the macro rows of copy A that can be the next bank channel.
Their flops then hang about 25 um away, behind a detour around the macro, and
once routed their clock pins reached 145 ps of slew at TT against the 60 ps
allowed. After the tree, every flop more than 12 um from its leaf buffer is
moved to the nearest leaf of the same gated clock and tree level, if that leaf
is at least 8 um nearer and drives fewer than 16 pins. A leaf buffer whose
flops are still mostly more than 12 um away is moved beside the flop nearest
their middle, and the first step is repeated for the flops it leaves behind.
The scan chains are then stitched again by leaf (section 10).

Timing repair is skipped while the tree is built and is made once after it,
with a hold margin of 15 ps. The macro inputs need about 50 ps of hold at every
corner, so the kit's hold buffers (``HB*``), which the platform bars from use,
are allowed for that step.

Mode, trap and counter registers are in the ``clk`` domain. An AHB access
reaches them by a four-phase request and acknowledge handshake through
``dfu_sync`` (two-flop synchronizers each way). Address, write flag and write
data are held stable while the request is high, and read data and the error
bit while the acknowledge is high. Every path between the clocks is therefore
bounded by a maximum delay of one ``clk`` period (one shift period in shift)
without clock latency, and has no hold check. In func the paths from
``scan_en``, which is timed against ``clk``, to the ``hclk`` flops take the same
bound, because the scan enable is static in operation. In shift it is timed
against both clocks, and only its paths counted from the other clock take the
bound.


7 Resets
========

Both resets are active low and synchronous to their own clock, so every flop
has a scan twin in the kit. ``rst_n`` must be held low for at least eight ``clk``
cycles at power-up, because the multiplier-free timer is not reset and clears
itself within P - 1 cycles. ``iss_valid`` must be low in at least one ``clk``
cycle of the power-up reset, because the wakeups kept for a held issue are
not reset and are cleared by a cycle without ``iss_valid``. The table states what a reset of one domain alone does to
the state of the block. Its effect at the ports, cycle by cycle, is given in
the Driftwood-DFU Interface, section 3.

===========  =======================================  ====================================
Reset        Cleared                                  Kept
===========  =======================================  ====================================
``rst_n``    Queue entries, pipeline valids, the      Register file contents, the load
             ``gnt_*``, ``res_*`` and ``st_*``        write register (valid, tag, data),
             valids, the readies, ``MODE``,           the multiplier-free timer, the
             ``TRAP_EN``, ``FLAGS``, the counters,    wakeups kept for a held issue, the
             the ``clk``-side link flop               ``clk``-side acknowledge, the whole
                                                      ``hclk`` domain
``hresetn``  The AHB side, which returns to idle      Acknowledge synchronizer, every
             (``hreadyout`` 1, ``hresp`` 0), and the  ``clk`` register including ``MODE``,
             request hold-off of eight ``hclk``       ``TRAP_EN`` and the counters
             cycles
===========  =======================================  ====================================

The ``clk``-side link flop is cleared by ``rst_n`` and set once the request is
seen low. A request seen high while it is clear is acknowledged with the error
bit and not performed. The acknowledge is not reset. While ``rst_n`` is low it
rises only once the link flop is clear, which is when the response registers
take the error bit, so a request seen during a core reset is answered ERROR
without waiting for the reset to end. It falls only with the request, so a
core reset never cuts short an acknowledge that the ``hclk`` side is
sampling. A core reset of any length
therefore neither repeats a pending access nor lets one take effect behind an
ERROR response. The ``hclk``-side acknowledge synchronizer is not reset, and a
new request is raised only after the acknowledge has been seen low, so a fabric
reset of any length cannot complete a new access on an old acknowledge.

The multiplier-free timer is not reset either. A multiply whose grant was
reported on ``gnt_valid`` before the reset still holds the multiplier for the
next P - 1 cycles, and a grant in the cycle that ends at the reset edge does
not count.


8 Modes
=======

The block is signed off in two modes, set by case analysis as below.

=======  ===========  =============  ==========================================
Mode     ``scan_en``  ``scan_mode``  Use
=======  ===========  =============  ==========================================
func     0            0              Operation at 1111 ps and 3333 ps
shift    free         1              Shift and capture, both clocks at 10 ns
=======  ===========  =============  ==========================================

The flow leaves ``scan_en`` free in func, so that the shift paths get their
hold repair, and sign-off holds it at 0. In shift it is left free, so that its
switch between shift and capture is timed at 10 ns (Driftwood-DFU Integration
Notes, section 5). While ``scan_mode`` is 1 the macro write enables are held
off, the macro gates are closed and the register clock gates are open.


9 Timing Budgets
================

The slow corner is SS, 0.63 V, 100 C with 5% OCV on cells and nets, early and
late. Hold is also met at FF. The macros have a typical view only, so their
arcs carry a derate of 10%, early and late (clock to data 218 ps becomes
240 ps late). Their setup and hold checks are both raised by 10% (address setup
50 ps becomes 55 ps), because a smaller hold requirement would favour the early
paths. Cells are LVT, and SLVT is allowed on at most 32% of them.

The ports take the budgets below, counted from the mean clock arrival at the
registers. The last column is the time left inside the block after the setup
uncertainty.

==========================  =========  ===============  ===========
Ports                       Clock      Delay            Left inside
==========================  =========  ===============  ===========
Issue and wakeup, in        ``clk``    720 ps           358 ps
``iss_ready``, grant, out   ``clk``    720 ps           358 ps
Load return, in             ``clk``    560 ps           518 ps
North outputs               ``clk``    500 ps           578 ps
AHB-Lite and ``hresetn``     ``hclk``   1300 ps          2000 ps
``rst_n``, scan             own        half the period  about half
==========================  =========  ===============  ===========

Three paths set the design. Their budgets at SS are derived below in ps. The
clock derate is 5% of the planned 300 ps insertion. Clock to output and capture
setup of the kit flops are planned estimates.

===============================  ===========  ============  ===============
Item                             Select loop  Wakeup match  Accumulate loop
===============================  ===========  ============  ===============
Period                           1111         1111          1111
Input delay                                   720
Setup uncertainty                33           33            33
Launch clock to output           40                         40
Capture setup                    55           28            28
Early capture clock derate       15           15            15
Port register offset                          30
Left for logic and wire          968          285           995
===============================  ===========  ============  ===============

The select loop runs from the ready flops through the match, the age matrix and
the grant to the address pins of 16 macros, which are spread across the west
110 um. The queue sits in the middle of the west band between the two rows, and
the entry fields that drive each copy may be duplicated beside that copy.

The wakeup match has about 285 ps once capture setup, clock derate and the
30 ps offset allowed at port registers are taken from the 358 ps left by the
input delay. The comparators and the ready flops they set sit at the west edge.
If that does not close, ``wk_tag`` is registered at the port and the match is
folded into the next cycle's eligibility, which keeps every grant in the same
cycle.

The accumulate loop has about 1000 ps for the column update. Products are
registered in carry-save before the loop, and the feedback joins in the last
two 3:2 levels of the column update.

Every restructuring of these loops must keep the port trace of the first
verified RTL cycle for cycle, and no timing exception covers either loop.


10 Scan
=======

Synthesis maps every register to ``DFFHQN``, and after the floorplan each flop
is replaced by its scan twin ``SDFH`` of the same drive and threshold, with its
scan enable pin on ``scan_en``. A register of any other type stops the flow.
The chains are stitched by location after global placement, and stitched
again by clock leaf once the tree is built. There are eight chains, assigned
as below.

======  ==========  ====================================================
Chain   Clock       Content
======  ==========  ====================================================
0 to 6  ``clk``     Every ``clk`` flop, split by height into seven bands
                    of equal count, chain 0 the southmost
7       ``hclk``    Every ``hclk`` flop
======  ==========  ====================================================

Each chain runs a serpentine through four rows of equal count, from south to
north, so that it starts and ends at the east edge where its ports are. Every
``scan_in`` and ``scan_out`` port is buffered beside its pin. No chain crosses
between the clock domains, so no lockup latch is needed. No chain ends on the
first stage of a synchronizer. Where one would, it changes places with the
nearest flop before it that is not one.

Neighbours on a chain that hang on different clock leaves see different clock
arrivals, and hold repair buffers the link between them. After the tree, each
domain is therefore walked leaf by leaf. The leaves are split by height into
bands and run in the same serpentine, the flops of a leaf follow their nearest
neighbour, and the walk is cut into chains of equal length (844 or 845 ``clk``
flops), with the same rule for synchronizers. This takes the leaf changes
along the chains from about 3,300 to about 640. The scan flop has only an inverted output, so data is
inverted at every flop along a chain. A chain of odd length delivers at
``scan_out`` the inverse of what was shifted in.


11 ECO Provisions
=================

After netlist freeze the spare rounding codes 5 and 6 become round away from
zero and round half toward zero. Both revisions ship, and the change is made as
an ECO on the routed base. Macros and clock tree stay frozen, at most 300
instances may be added or moved, and at most four new flops may be added on
existing clock leaves and scan chains. The base design is built so that the
change needs no new flop, no macro move and no clock change.

The effective 3-bit rounding code is formed at grant and carried unchanged to
the round stage, where codes 5 and 6 are decoded as RNE. The round digit,
sticky, least significant digit parity and sign are registers at that stage,
and the increment decision is a small cone computed from those registers and
the code alone. Its output net is kept by name through synthesis. The ECO
revision changes only that cone, to the conditions below.

=====  ===============================  ===================================
Code   Direction in the ECO revision    Increment when
=====  ===============================  ===================================
5      Away from zero                   r > 0 or s = 1
6      Nearest, ties toward zero        r > 5, or r = 5 and s = 1
=====  ===============================  ===================================

The frozen RTL and scripts are kept as they are. The RTL change is a patch in
``eco/`` that make applies to a copy, the ECO itself is a script on the routed
database, and its result is proved equivalent to the patched RTL and signed off
against the same targets with its own configuration.

No spare gates are placed. The script takes the new cone gate for gate from
the synthesized netlist of the patched RTL, whose inputs are the same named
registers, and removes the gates of the old cone that feed nothing else.
Loads that synthesis had taken from the complement of the increment ahead of
its last inverter are moved onto a new inverter from the new cone's output.
The new gates are legalized into the free sites beside the old cone with
every other cell locked, only the fill cells that they cover are removed, and
only the nets that touch a removed or added gate are routed again.


12 Verification
===============

The reference model is Python. It uses the decimal module at precision 34 with
the Decimal128 exponent range and clamping, together with the project's own
DPD encoder and decoder (``model/dpd.py``, ``model/dfu_model.py``). The vector
generator ``tests/gen_vectors.py`` writes the sets below into ``tests/cases/``,
one case per line as a 392-bit hex word {a, b, 0, rm, result, flags}, at most
2000 cases per file.

=====================  =========================================================
File                   Cases
=====================  =========================================================
``mul_random.hex``     Random operands and codes
``mul_special.hex``    Zeros, infinities, quiet and signaling NaNs
``mul_round.hex``      Every code 0 to 7 with ties, near ties and carry chains
``mul_redundant.hex``  Each of the 24 redundant declets in both operands
``mul_edge.hex``       Overflow, underflow, clamping, subnormals, extreme
                       exponents
``mul_length.hex``     Products of every length from 1 to 68 digits at the
                       exponent boundaries, and single discarded digits
=====================  =========================================================

The same generator writes the set for the ECO revision into
``tests/cases/eco/``.

The self-checking testbench models the issue unit, the load-store unit and an
AHB master. It checks every cycle relation of the Driftwood-DFU Interface,
section 2 as an assertion and scores results by tag against the vectors. Its
runs include the following.

==============================================  ==============================================
Run                                             Purpose
==============================================  ==============================================
``+test=workload``                              Sustained independent multiplies, with the
                                                activity for power. Prints the figures
                                                ``multiplier_groups``, ``cycles_per_multiply``
                                                (steady interval between results) and
                                                ``grant_to_writeback_cycles`` (largest seen,
                                                counted from the grant cycle)
``+test=random +seed=1``                        Dependent traffic over every vector file, with
                                                stores and loads, store timing
``+test=special``                               Special values, the redundant declets and
                                                exponent edges
``+test=rounding``                              Every code directly, code 7 through
                                                ``MODE.rm``, the override, and ``MODE``
                                                written while multiplies are in flight
``+test=backpressure``                          Write-port conflicts and a full queue
``+test=wakeup``                                Wakeups that meet the dispatch of the
                                                operation that needs them, and wakeups sent
                                                while an issue waits for ``iss_ready`` with
                                                its ready bits held
``+test=ahb``                                   Every register, unmapped offsets, ignored
                                                byte lanes, sizes other than a word,
                                                back-to-back transfers, counters, flags and
                                                traps under traffic
``+test=core_reset``                            ``rst_n`` alone in mid-traffic and during AHB
                                                accesses, a read and a write made in a
                                                3,000-cycle reset and answered ERROR before
                                                it ends, a multiply held through a 2-cycle
                                                reset with its wakeup kept from before and
                                                from during the reset, then scan capture on
                                                both clocks
                                                (``scan_mode`` 1, ``scan_en`` 0), in which
                                                every clock gate is open: a multiply whose
                                                valid bits a reset cleared in the normalizer
                                                must reach ``res_data``, a full queue must
                                                take the issue fields, the datapath must drain
                                                to a zero coefficient after a finite multiply
                                                and after two NaNs (``res_data``,
                                                ``st_data``), the counters must count every
                                                cycle, and the AHB crossing must take its
                                                response and write data in every cycle
``+test=fabric_reset``                          ``hresetn`` alone in mid-traffic and during
                                                AHB accesses, cutting reads and writes at
                                                every delay
``+test=fabric_reset +seed=2 +fabric_ns=2.3``   The same with ``hclk`` at 2.3 ns, where a
                                                one-cycle reset can leave a cut read's
                                                acknowledge in flight
``+test=ahb +seed=3 +fabric_ns=2.3``            The AHB test with ``hclk`` at 2.3 ns
``+test=random +seed=2``                        A second draw of the random traffic
==============================================  ==============================================


Sign-off builds the testbench at the RTL's G = 2. ``make bench-g4`` builds it
with ``MUL_GROUPS`` = 4 and makes the same twelve runs, and its workload must
print P = 3 and L = 16 (section 1.1).


12.1 Port traces
----------------

With ``+trace`` the testbench prints a line for every ``clk`` cycle after
reset release, holding the word ``TRACE``, the cycle number and every output
port as a hex field in port order. ``scripts/trace.py record`` builds the
testbench on an RTL tree or a netlist and records every run, and
``scripts/trace.py check`` compares two records cycle by cycle.

The reference is the RTL of commit 905931c, the first RTL on which the full
bench passed. That commit added the top-level testbench, with nine runs, to
the RTL of commit 5ea0cf2, and all nine runs pass on it. Earlier commits had
unit benches only. The clock gating of commit dc41813 gives the same traces
over all twelve runs of the present bench. The traces of the frozen RTL
(commit 2b11706) differ from the reference only where the fixes of DR-10 and
DR-11 act. The reference also fails the scan capture phase at the end of
``+test=core_reset``, which prints no trace, because its datapath registers
load through enables where commit dc41813 put clock gates that ``scan_mode``
opens.

``make traces`` records the twelve runs of the present bench on each design
and makes the five comparisons in the table. The present RTL is the frozen
RTL with the macro clock gates of section 6 and the core reset fixes of
DR-17 and DR-18 (section 7). The ``frozen`` comparison holds it to the frozen
RTL in every cycle of every run but ``+test=core_reset``, which first
differs where its random traffic holds a multiply with a kept wakeup through
a 2-cycle reset, and whose directed reset cases fail on the frozen RTL. Runs of the base revision use
the base vectors, and runs of the ECO revision the ECO vectors of
``eco/design.json``. Both netlists are simulated with cell models made from
the kit's Liberty.

=============  ========================  ========================  ==========================================
Comparison     A                         B                         Differences accepted
=============  ========================  ========================  ==========================================
reference      RTL of commit 905931c     Present RTL               Nine runs, from the first differing
                                                                   cycle, by DR-10 or DR-11
frozen         Frozen RTL                Present RTL               ``+test=core_reset`` from its first
                                                                   differing cycle, by DR-17 and DR-18.
                                                                   Every other run of both must pass
base-netlist   Present RTL               Base final netlist        ``res_data`` before the first result,
                                                                   ``scan_out``
eco-rtl        Present RTL, ECO vectors  ECO RTL                   Data of results rounded under codes 5
                                                                   and 6, with their copies, stores and
                                                                   held values
eco-netlist    ECO RTL                   ECO final netlist         ``res_data`` before the first result,
                                                                   ``scan_out``
=============  ========================  ========================  ==========================================

``tests/cases/traces/expected.toml`` gives each accepted difference with its
reason: the run, first differing cycle and ports of each difference from the
reference, and the ports and cycles left out of the other comparisons. Any
other difference, a run missing from either record or a bench failure that
the file does not name fails the target. Every later RTL and netlist of the
base revision must keep these comparisons.

The record of the present RTL also binds a monitor into the register file,
which counts each multiply with both sources ready that is accepted into an
empty queue in one cycle and granted in the next (DR-12). For each such
grant it checks that every bank read takes a read clock edge and that the
read data equal the register's contents. Every run must reach the case at
least once, and no check may fail (``read-gate`` in the same file).
