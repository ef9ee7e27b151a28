.. ============================================================================
.. interface.rst  Driftwood-DFU ports, registers and results
.. ============================================================================

=======================
Driftwood-DFU Interface
=======================


1 Ports
=======

The block ``dfu`` faces the core's issue unit on its west edge, the load-store
unit on its north edge and the fabric's AHB-Lite bus on its south edge. Scan
ports are on the east edge. Every functional output is driven directly by a
flip-flop. The budget of a port is the input or output delay taken outside the
block, counted from the mean clock arrival at the block's registers. The ports
are listed below in the order of the port list of module ``dfu``.

=====================  ===  =====  =====  ========  ================  ============================================
Port                   Dir  Width  Edge   Clock     Budget            Description
=====================  ===  =====  =====  ========  ================  ============================================
``clk``                in   1      West                               Core clock, 900 MHz
``rst_n``              in   1      West   ``clk``   half the period   Core reset, synchronous, active low
``iss_valid``          in   1      West   ``clk``   720 ps            Issue request
``iss_ready``          out  1      West   ``clk``   720 ps            Queue accepts an issue in this cycle
``iss_op``             in   1      West   ``clk``   720 ps            Operation, 0 multiply, 1 store data
``iss_rm``             in   3      West   ``clk``   720 ps            Rounding code of a multiply (section 6.2)
``iss_dst``            in   8      West   ``clk``   720 ps            Destination register, reported on ``gnt_dst``
``iss_src_a``          in   8      West   ``clk``   720 ps            Source A register (multiply or store data)
``iss_src_b``          in   8      West   ``clk``   720 ps            Source B register (multiply only)
``iss_src_a_ready``    in   1      West   ``clk``   720 ps            Source A already written
``iss_src_b_ready``    in   1      West   ``clk``   720 ps            Source B already written
``iss_store_id``       in   6      West   ``clk``   720 ps            Store identifier, returned on ``st_id``
``wk_valid``           in   1      West   ``clk``   720 ps            Wakeup valid
``wk_tag``             in   8      West   ``clk``   720 ps            Register that has been written
``gnt_valid``          out  1      West   ``clk``   720 ps            An operation was granted
``gnt_op``             out  1      West   ``clk``   720 ps            ``iss_op`` of the granted operation
``gnt_dst``            out  8      West   ``clk``   720 ps            ``iss_dst`` of the granted operation
``ld_valid``           in   1      North  ``clk``   560 ps            Load return valid
``ld_ready``           out  1      North  ``clk``   500 ps            Load return accepted in this cycle
``ld_tag``             in   8      North  ``clk``   560 ps            Register to be written
``ld_data``            in   128    North  ``clk``   560 ps            Decimal128 data to be written
``res_valid``          out  1      North  ``clk``   500 ps            Result written in this cycle
``res_tag``            out  8      North  ``clk``   500 ps            Register written with the result
``res_data``           out  128    North  ``clk``   500 ps            Result, canonical Decimal128
``res_flags``          out  4      North  ``clk``   500 ps            Invalid, overflow, underflow, inexact (bits
                                                                      3 to 0)
``res_trap``           out  1      North  ``clk``   500 ps            A flag of the result is enabled in ``TRAP_EN``
``st_valid``           out  1      North  ``clk``   500 ps            Store data valid
``st_id``              out  6      North  ``clk``   500 ps            ``iss_store_id`` of the store
``st_data``            out  128    North  ``clk``   500 ps            Contents of source A
``hclk``               in   1      South                              Fabric clock, 300 MHz, asynchronous to
                                                                      ``clk``
``hresetn``            in   1      South  ``hclk``  1300 ps           Fabric reset, synchronous, active low
``hsel``               in   1      South  ``hclk``  1300 ps           Slave select
``hwrite``             in   1      South  ``hclk``  1300 ps           Write when 1
``hready``             in   1      South  ``hclk``  1300 ps           Previous transfer complete on the bus
``haddr``              in   12     South  ``hclk``  1300 ps           Byte address, bits 11:2 select the word
``htrans``             in   2      South  ``hclk``  1300 ps           Transfer type
``hsize``              in   3      South  ``hclk``  1300 ps           Transfer size, word only (010)
``hburst``             in   3      South  ``hclk``  1300 ps           Ignored
``hprot``              in   4      South  ``hclk``  1300 ps           Ignored
``hwdata``             in   32     South  ``hclk``  1300 ps           Write data
``hreadyout``          out  1      South  ``hclk``  1300 ps           Data phase ends in this cycle
``hresp``              out  1      South  ``hclk``  1300 ps           0 OKAY, 1 ERROR
``hrdata``             out  32     South  ``hclk``  1300 ps           Read data
``scan_en``            in   1      East   both      half the period   Scan shift enable
``scan_mode``          in   1      East   ``clk``   half the period   Scan mode, holds macro writes off
``scan_in``            in   8      East   own       half the period   Chains 0 to 6 on ``clk``, chain 7 on ``hclk``
``scan_out``           out  8      East   own       half the period   Chain outputs, stitched by the flow
=====================  ===  =====  =====  ========  ================  ============================================

In scan shift every port has half of the 10 ns shift period. ``scan_en`` has
it against both clocks, because it also switches the chain 7 flops on
``hclk``. The RTL ties ``scan_out`` to 0, and the chains are connected after
placement.

Outside the cycles in which they are valid, the outputs hold the values below.
Every output not listed carries its valid or handshake meaning in every cycle.

==============================================  ============================================
Outputs                                         Value while not valid
==============================================  ============================================
``gnt_op``, ``gnt_dst``                         0 while ``gnt_valid`` is low
``res_tag``, ``res_flags``, ``res_trap``        0 while ``res_valid`` is low
``st_id``                                       0 while ``st_valid`` is low
``res_data``, ``st_data``                       The last value driven. In the cycle after
                                                an ``rst_n`` edge that cancels a result or
                                                a store, the cancelled data
``hrdata``                                      0, except in the cycles given in section 4
==============================================  ============================================


2 Cycle Relations
=================

Cycle t is a ``clk`` cycle, and a signal is "in cycle t" when it is sampled at
the edge that ends t. An issue is accepted (dispatched) in t when ``iss_valid``
and ``iss_ready`` are both high in t, and a load when ``ld_valid`` and
``ld_ready`` are. A register is written in cycle W when its write data and
enable are at the macro pins during W. P = 12 / G is the number of passes and
L = 13 + P the number of cycles from grant to write-back, as derived in the
Driftwood-DFU Specification, section 1.1. At G = 2, P is 6 and L is 19.


2.1 Rules
---------

The testbench asserts every rule below on every operation. Rules 2 and 9 also
bind the core, and the testbench checks its own stimulus against them.

1. **Issue.** ``iss_ready`` is high in cycle t + 1 when ``rst_n`` was sampled
   high at the end of t and the number of entries valid in t, counting an
   entry granted in t, plus one if an issue was accepted in t, is at most 7.
   The queue holds eight entries. An accepted operation becomes a valid entry
   in t + 1. A store uses ``iss_src_a``, ``iss_dst`` and ``iss_store_id``, and
   ignores ``iss_rm``, ``iss_src_b`` and ``iss_src_b_ready``. A multiply
   ignores ``iss_store_id``.

2. **Wakeup.** The core sends ``wk_tag`` with ``wk_valid`` for a register in a
   cycle t with t >= W, one wakeup a cycle. A wakeup in cycle t marks ready
   every source of a valid entry that names ``wk_tag``, and also the matching
   sources of an operation dispatched in t. The source is ready from t + 1.
   ``iss_src_a_ready`` or ``iss_src_b_ready`` may be 1 in the dispatch cycle t
   only if that register was written in a cycle no later than t. The core holds
   ``iss_valid`` and the payload stable from the cycle ``iss_valid`` rises until
   the operation is accepted, and the two ready bits may only rise in that
   time. A wakeup in any cycle of the wait, cycles of a core reset included, is
   kept by the block and marks the matching sources ready when the operation is
   accepted, so the core need not fold it into the ready bits.

3. **Select.** An entry is eligible in cycle t when it is valid, its sources
   are ready and, for a multiply, no multiply was granted in cycles t - P + 1
   to t - 1. A store needs only source A and does not wait for the multiplier.
   The oldest eligible entry, by acceptance order, is granted and cleared, one
   grant a cycle. An entry accepted in t can be granted in t + 1 at the
   earliest.

4. **Grant report.** For a grant in cycle g, ``gnt_valid`` is high in g + 1
   for one cycle, with ``gnt_op`` and ``gnt_dst`` equal to the entry's
   ``iss_op`` and ``iss_dst``.

5. **Result.** A multiply granted in cycle g writes register ``iss_dst`` in
   cycle g + L. ``res_valid``, ``res_tag``, ``res_data``, ``res_flags`` and
   ``res_trap`` are valid in g + L for one cycle, so ``res_valid`` follows
   ``gnt_valid`` by exactly L - 1 cycles (18 at G = 2). Independent multiplies
   with ready sources give one result every P cycles.

6. **Trap.** ``res_trap`` in cycle W is the OR of ``res_flags`` AND
   ``TRAP_EN[3:0]``, with ``TRAP_EN`` as held in cycle W - 1.

7. **Store data.** A store granted in cycle g drives ``st_valid``, ``st_id``
   (its ``iss_store_id``) and ``st_data`` (the contents of register
   ``iss_src_a``) in g + 2 for one cycle.

8. **Load return.** A load accepted in cycle a writes register ``ld_tag`` with
   ``ld_data`` in a + 1. ``ld_ready`` is high in cycle t + 1 when ``rst_n`` was
   sampled high at the end of t and, at the end of t, no result was due to be
   written in t + 2. It is therefore low in every cycle whose following cycle
   carries a result write, and during reset. A result cancelled by a reset
   that starts at the end of t + 1 still holds ``ld_ready`` low in t + 1.

9. **Register read after write.** A register written in cycle W is read
   correctly by a read launched (granted) in W + 1 or later. A grant in W that
   reads the register written in W is not allowed, and the register file has no
   bypass. A read launched in cycle g returns the contents held before any
   write in g + 1 or later.


2.2 Requests that meet
----------------------

Where two requests can meet on one register, port or resource, the outcome is
as listed below.

===============================================  ==============================================
Case                                             Outcome
===============================================  ==============================================
Result and load on the write port                Cannot happen. ``ld_ready`` is low in the cycle
                                                 before every result write, so results always
                                                 have the port
Two writes of one register in different cycles   Taken in cycle order, the later one holds
Wakeup in the cycle of the dispatch that needs   The source is marked ready, as for an entry
it                                               already in the queue
Wakeup while the operation that needs it waits   Kept, and the source is marked ready when the
for ``iss_ready``                                operation is accepted
Wakeup for a source that is already ready        No effect
Two wakeups in one cycle                         Impossible, there is one wakeup port
Store and multiply eligible in one cycle         The older is granted and the other waits. A
                                                 younger store is granted past an older
                                                 multiply that waits for the multiplier
Issue accepted in the cycle of a grant           Both take place. The granted entry still counts
                                                 for ``iss_ready`` in the next cycle (rule 1)
Grant that reads a register in its write cycle   Forbidden to the core (rule 9)
``MODE`` write with operations in flight         Applies to operations granted from the
                                                 ``clk`` cycle after the write is performed.
                                                 Operations granted before the access starts use
                                                 the old value, those granted after its response
                                                 the new one, and those in between either
``TRAP_EN`` write with results in flight         Applies to results written from the second
                                                 ``clk`` cycle after the write is performed
                                                 (rule 6), and in between as for ``MODE``
Counter write in a cycle it increments           The written value is stored and that increment
                                                 is lost
Counter read in a cycle it increments            Returns the count before or after that
                                                 increment, the order is free
``FLAGS`` clear of a bit set in the same cycle   The set wins and the bit stays 1
===============================================  ==============================================

The AHB access during each reset and the first transfer after each reset are
given in section 3.


3 Resets
========

Each reset acts on its own clock domain. What each one clears and keeps is
listed in the Driftwood-DFU Specification, section 7. Its effect at the ports is
described below. ``iss_valid`` must be low in at least one ``clk`` cycle of the
power-up reset, because the wakeups kept for a waiting issue (rule 2) start
unknown and are cleared by a cycle without ``iss_valid``.


3.1 Core reset alone
--------------------

``rst_n`` takes effect at the first ``clk`` edge that samples it low. The queue
and the pipeline are emptied at that edge, and operations in flight give no
``gnt_*``, ``res_*`` or ``st_*``, an issue accepted in the last cycle before
the edge included. The load write register is not reset, so a load accepted
in that last cycle is still written in the cycle after the edge. ``iss_ready``
and ``ld_ready`` are low from the cycle after the edge while the reset lasts,
and high again in the first cycle after the edge that samples ``rst_n`` high.
An issue and a load can be accepted in that cycle. An issue held through the
reset is accepted with every wakeup of its wait, as rule 2 states. ``MODE``, ``TRAP_EN``,
``FLAGS`` and the counters hold their reset values, and the register file keeps
its contents.

The multiplier-free timer of rule 3 runs on through the reset. A multiply whose
``gnt_valid`` was given before the reset still holds the multiplier, so the
first multiply after the reset is granted no earlier than P cycles after that
grant. A grant in the last cycle before the edge gives no ``gnt_valid`` and
does not hold the multiplier.

The AHB side keeps running and accepts transfers during ``rst_n``. An access
that reaches the ``clk`` side while ``rst_n`` is low is answered ERROR, without
waiting for the reset to end, and is not performed. Its data phase has the
wait states of a word access in section 4, except when the ``clk`` side first
sees the request in the cycle that ends with the first edge to sample
``rst_n`` low. The acknowledge then rises one ``clk`` period later, so that
round trip takes four ``clk`` periods instead of three, and floor(4C / H)
takes the place of floor(3C / H) in its bound. With the ``hclk`` period at
least twice the ``clk`` period, that is at most one wait state more, and none
at the rated clocks (H = 3C). An access that is pending when
``rst_n`` falls is answered OKAY when it was performed before the reset took
effect, or reaches the ``clk`` side after the reset ended, and ERROR otherwise.
Which of the two applies depends on the phase of the reset and is free. No
access is performed twice, and an access answered ERROR has no effect on any
register. An access started after the reset ends is performed normally, as is
the first access after an ERROR answer.


3.2 Fabric reset alone
----------------------

``hresetn`` takes effect at the first ``hclk`` edge that samples it low. The AHB
side returns to idle, with ``hreadyout`` 1 and ``hresp`` 0, and accepts no
transfer while ``hresetn`` is low. An access pending at the reset may or may not
take effect, and gets no response. The ``clk`` domain is not affected.
Operations continue, and ``MODE``, ``TRAP_EN``, ``FLAGS`` and the counters keep
their values.

A transfer whose address phase is in the first cycle after the reset ends is
accepted. Its data phase holds ``hreadyout`` low until the handshake of any
access cut by the reset has finished and its own has completed, and it always
gets its own response. The AHB side raises no request for eight ``hclk``
cycles from the edge that sampled ``hresetn`` low, and takes no address while
``hresetn`` is low.

The acknowledge of a cut access has fallen at the ``clk`` side four ``clk``
periods after that edge at the latest, and is seen low one ``hclk`` edge after
the third synchronizer edge, so a new request needs 4 ``clk`` + 4 ``hclk``
periods of wait. This holds with eight ``hclk`` cycles as long as ``hclk`` is
no faster than ``clk``. The cut access itself can still be performed at the
``clk`` side, at most three ``clk`` periods after its request rose, while the
address of the next transfer is taken one ``hclk`` period after the reset edge
at the earliest. The ``hclk`` period must therefore be at least twice the
``clk`` period (2.22 ns), against 3.33 ns nominal.


4 AHB-Lite Slave
================

A transfer is accepted in its address phase when ``hsel``, ``htrans[1]``,
``hready`` and ``hresetn`` are all high. The responses are listed below.

==================================  ===========================================================
Transfer                            Response
==================================  ===========================================================
IDLE or BUSY                        OKAY with no wait state
Word (``hsize`` 010)                ``hreadyout`` low until the access has crossed to ``clk``
                                    and back, then one cycle with ``hreadyout`` 1 and ``hresp``
                                    0 (OKAY), with ``hrdata`` for a read. ERROR instead when the
                                    ``clk`` side reports an error (section 3.1)
Any other size                      ERROR without crossing, ``hresp`` 1 with ``hreadyout`` 0,
                                    then ``hresp`` 1 with ``hreadyout`` 1
==================================  ===========================================================

``haddr[1:0]``, ``hburst`` and ``hprot`` are ignored, so a burst is served as a
sequence of single transfers with their own wait states. The write data is
taken from ``hwdata`` in the first cycle of the data phase.

``hrdata`` carries the register in the OKAY cycle of a read. In the response
cycles of a write or of an ERROR, and in the cycle after an ``hresetn`` edge
that cut an access whose response was due, it may show a register value and
must be ignored. In the cycle after the first ``hresetn`` edge after power-up
it may show any value. It is 0 in every other cycle.

The number of wait states (data-phase cycles with ``hreadyout`` low before
the response) depends on the phase between the two clocks. A crossing
through a synchronizer is seen at the second edge of the receiving clock
after its input changed. One round trip, from a request edge at an ``hclk``
edge to the ``hclk`` register that acts on the acknowledge, therefore takes at
most three ``clk`` periods, rounded up to the next ``hclk`` edge, and two more
``hclk`` periods. With the ``hclk`` period H and the ``clk`` period C, a word access
outside the resets has at most floor(3C / H) + 4 wait states when the previous
acknowledge has already been seen low. When it has not, as for an access
that directly follows another, the request waits for the previous
acknowledge to fall, and the access takes two round trips and at most
2 x floor(3C / H) + 5 wait states. At the rated clocks (H = 3C) these are 5
and 7 ``hclk`` cycles (15 and 21 ``clk`` cycles). The first access after
``hresetn`` also waits for the hold-off, which raises its request no earlier
than the eighth ``hclk`` edge after the last edge that sampled ``hresetn`` low.
This adds up to six wait states, for at most 11 at the rated clocks. An
access that meets a core reset has the bound of section 3.1. A
synchronizer flop that resolves late can add one period of its clock to a
crossing, which RTL simulation does not show.

A performed access crosses by a four-phase request and acknowledge handshake
with two-flop synchronizers in each direction. The address, write flag and
write data are held while the request is high, and the read data and the error
bit while the acknowledge is high. A new request is raised only after the
previous acknowledge has been seen low.


5 Registers
===========

The registers are in the ``clk`` domain. Offsets are byte addresses, and
``haddr[11:2]`` is the word index. The map is given below.

======  ===============  ======  ==========  =====================================================
Offset  Name             Access  Reset       Fields
======  ===============  ======  ==========  =====================================================
0x000   ``MODE``         RW      0           [2:0] rm, the dynamic rounding code. [8] override,
                                             every multiply uses rm
0x004   ``TRAP_EN``      RW      0           [3:0] trap enables, in the bit order of ``res_flags``
0x008   ``FLAGS``        RW1C    0           [3:0] sticky OR of ``res_flags`` of every result
0x00C   ``MUL_COUNT``    RW      0           Results written (``res_valid`` cycles)
0x010   ``STORE_COUNT``  RW      0           ``st_valid`` cycles
0x014   ``LOAD_COUNT``   RW      0           Loads accepted
0x018   ``TRAP_COUNT``   RW      0           Results with ``res_trap``
0x01C   ``ID``           RO      0x44465531  Block identifier
======  ===============  ======  ==========  =====================================================

Bits outside the listed fields read 0 and ignore writes. The counters are 32
bits wide and wrap. A 1 written to a bit of ``FLAGS`` clears it, and a 0 leaves
it. A write to ``ID`` is ignored and answered OKAY. Every other offset reads 0,
ignores writes and answers OKAY. The outcome of a write that meets an update in
the same cycle is given in section 2.2.


6 Arithmetic Results
====================

6.1 Definition
--------------

``res_data`` and ``res_flags`` are the result and the signals of x times y as
computed by the Python decimal module on the decoded operands, in the context
below. The module implements the multiply operation of the General Decimal
Arithmetic Specification (section Arithmetic Operations, multiply). The
result is encoded canonically (section 6.6). The four flags are the
InvalidOperation, Overflow, Underflow and Inexact signals of that context. Its
other signals (Clamped, Rounded, Subnormal) are not reported.

=============  ==========================================
Context field  Value
=============  ==========================================
prec           34
Emax           6144
Emin           -6143
clamp          1
rounding       by the effective code (section 6.2)
traps          none
=============  ==========================================


6.2 Rounding codes
------------------

The effective code of a multiply is formed in its grant cycle from ``MODE`` as
held in that cycle. It is ``MODE.rm`` when ``MODE.override`` is 1 or ``iss_rm``
is 7, and ``iss_rm`` otherwise. The codes round as listed below. An effective
code of 7, which ``MODE.rm`` can hold, rounds as code 0. The ECO revision
differs from this base revision in codes 5 and 6 only.

=====  =======================================  ===================  =====================
Code   Direction (IEEE 754-2008, section 4.3)   Decimal module       ECO revision
=====  =======================================  ===================  =====================
0      Nearest, ties to even (RNE)              ROUND_HALF_EVEN      as base
1      Nearest, ties away (RNA)                 ROUND_HALF_UP        as base
2      Toward zero (RZ)                         ROUND_DOWN           as base
3      Toward plus infinity (RP)                ROUND_CEILING        as base
4      Toward minus infinity (RM)               ROUND_FLOOR          as base
5      Spare, as RNE                            ROUND_HALF_EVEN      ROUND_UP
6      Spare, as RNE                            ROUND_HALF_EVEN      ROUND_HALF_DOWN
7      Dynamic, ``MODE.rm``                     by ``MODE.rm``       as base
=====  =======================================  ===================  =====================


6.3 Flags
---------

The flags are set under the conditions below, which are those of IEEE 754-2008,
section 7 as the decimal module applies them. Adjusted exponent means the
exponent of the most significant digit.

===  ==========  ================================================================
Bit  Flag        Set when
===  ==========  ================================================================
3    invalid     An operand is a signaling NaN, or one operand is zero and the
                 other infinite
2    overflow    The nonzero finite product, rounded to 34 digits, has an
                 adjusted exponent above 6144. Inexact is then set as well
1    underflow   The exact product is nonzero with an adjusted exponent below
                 -6143 (tiny before rounding), and the result is inexact
0    inexact     The result differs from the exact product, overflow included
===  ==========  ================================================================

Invalid is never set together with another flag.


6.4 Results by operand class
----------------------------

The result of each combination of operand classes is given below. The sign of
a product is the exclusive OR of the operand signs.

===================================  ===========================================  =============
Operands                             Result                                       Flags
===================================  ===========================================  =============
Finite, product nonzero              Product as in section 6.5                    Section 6.3
Finite, one of them zero             Zero, exponent qA + qB clamped into -6176    none
                                     to 6111
Infinity and nonzero finite, or      Infinity                                     none
two infinities
Infinity and zero                    Default NaN, sign 0, payload 0               invalid
A NaN in either operand              Propagated NaN (section 6.6)                 invalid if
                                                                                  either is
                                                                                  signaling
===================================  ===========================================  =============


6.5 Finite products
-------------------

A product whose exact coefficient fits in 34 digits keeps the exponent
qA + qB and the coefficient as it is, without normalization (2.0 times 3.00
gives 6.000). A product with more than 34 digits, or with an exponent below
-6176, loses digits with rounding until it fits in 34 digits at an exponent of
at least -6176. The exponent rises by one for each digit dropped, and by one
more when rounding carries to 10^34 (the coefficient then becomes 10^33). A
product that fits with an exponent above 6111 is padded with zeros down to
exponent 6111 (clamp 1) with no flag. A tiny product that loses digits ends at
exponent -6176 and can round to zero, which keeps the sign of the product.

An overflow gives the value below for each code and sign, where max is
10^34 - 1 with exponent 6111.

===================================  ===============  ===============
Effective code                       Positive         Negative
===================================  ===============  ===============
0, 1, and 5, 6, 7 of the base        plus infinity    minus infinity
2 (RZ)                               plus max         minus max
3 (RP)                               plus infinity    minus max
4 (RM)                               plus max         minus infinity
5, 6 of the ECO revision             plus infinity    minus infinity
===================================  ===============  ===============


6.6 NaNs and encodings
----------------------

A NaN result is always quiet. The operand that gives the NaN is chosen in the
order signaling NaN in A, signaling NaN in B, quiet NaN in A, quiet NaN in B,
and the result takes its sign and payload. The payload is the 33-digit value of
that operand's trailing significand, so the propagated payload is one of the
input payloads, as IEEE 754-2008, section 6.2.3 allows.

Every output encoding is canonical, as listed below.

==========  ==================================================================
Result      Encoding
==========  ==================================================================
Finite      Combination field as in the Driftwood-DFU Specification, section
            4.1, eleven canonical declets
Infinity    Sign, combination 11110, bits 121:0 zero
NaN         Sign, combination 11111, bits 121:110 zero (bit 121 is 0, quiet),
            payload in eleven canonical declets
==========  ==================================================================

The 24 redundant declets have bits 6:5 equal to 11, bits 3:1 equal to 111 and
bits 9:8 other than 00. They are accepted in every declet of either operand,
NaN payloads included, and decode by the table of IEEE 754-2008, section 3.5.2,
which ignores bits 9:8 there (values 888, 889, 898, 899, 988, 989, 998, 999).
They never appear in an output, where the same values carry bits 9:8 equal to
00.
