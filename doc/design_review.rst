.. ============================================================================
.. design_review.rst  Findings of the architecture review
.. ============================================================================

===========================
Driftwood-DFU Design Review
===========================


1 Method
========

The architecture plan was reviewed against the requirements before any design
work, by reviewers who had no part in the plan and worked concrete cases
through it step by step. Only faults shown by a failing case were reported,
and the plan was corrected for each. Later changes to the architecture get the
same review.


2 Findings
==========

The findings are listed below with the failing case, the severity, the fix now
in the specification and the test or run that covers each one.

======  ===================================  ========  ===================================  ==============================
ID      Failing case                         Severity  Fix                                  Covered by
======  ===================================  ========  ===================================  ==============================
DR-1    The grant is chosen in cycle g from  Serious   ``gnt_*`` is registered and high in  Bench assertion on every
        the ready flops, so a combinational            g + 1, and the result write follows  multiply, and the figure
        report needs 379 ps against the                it by L - 1 cycles. The latency      ``grant_to_writeback_cycles``
        358 ps left by the 720 ps output               figure counts from g                 of ``+test=workload``
        budget
DR-2    A load and an issue accepted in the  Serious   The reset takes effect at the first  ``+test=core_reset``, with a
        first cycle of ``rst_n`` complete              edge that samples ``rst_n`` low.     load and an issue in the first
        at the edge that resets the queue              The load write register is not       cycle of the reset and in the
        and the load register, so the load             reset, so that load is written in    first cycle after it
        is lost                                        the next cycle. The issue is
                                                       dropped, and both readies are low
                                                       from the next cycle
DR-3    A 2-cycle ``rst_n`` between two      Serious   A ``clk``-side link flop, cleared    ``+test=core_reset``, with
        ``hclk`` edges repeats a pending               by ``rst_n`` and set once the        ``rst_n`` pulses of 1, 2 and 4
        AHB write with OKAY, and a 4-cycle             request is seen low. A request seen  cycles at several phases
        one answers ERROR for a write that             while it is clear is answered        during a pending write
        took effect                                    ERROR and not performed
DR-4    A one-cycle ``hresetn`` while the    Serious   The acknowledge synchronizer is not  ``+test=fabric_reset``, with a
        acknowledge is high lets the next              reset, and a new request is raised   one-cycle ``hresetn`` while
        read complete on the old                       only after the acknowledge has been  the acknowledge is high and a
        acknowledge with old data                      seen low                             read in the first cycle after
DR-5    The IR drop was judged at the        Serious   The limit is taken at SS, and the    The ``signoff`` ir check at SS
        typical corner. At SS a grid that              grid is sized for 18.9 mV with       in every full run
        reads 2.5% at typical reads about              2 mW per macro
        3.1%
DR-6    Registering read data in each bank   Minor     Channels hold buffers only. One      ``+test=random``, which checks
        channel pushes the bank select into            bank-select mux and one register     ``st_*`` exactly two cycles
        cycle 2, so the store data or the              per copy, with a copy of the         after the store's grant
        whole pipeline slips a cycle                   operand A register near the north
                                                       pins
DR-7    The rule that a coefficient above    Minor     Rule removed. The 24 redundant       ``+test=special``, with each
        10^34 - 1 is zero cannot fire in               declets decode by the IEEE 754       redundant declet in both
        DPD, so its logic would be dead and            table                                operands
        its branch uncoverable
DR-8    The wakeup budget was given as       Minor     Budget restated. The ready flops     Placed timing of the ``wk_*``
        358 ps. Setup, clock derate and the            sit with the comparators at the      paths at SS, and the trace
        30 ps port register offset leave               west edge, or ``wk_tag`` is          comparison if the match is
        about 285 ps, which a distant ready            registered and the match folded      moved
        flop misses (312 ps)                           into the next cycle's eligibility
DR-9    Setting G after the first verified   Minor     G is fixed from the first synthesis  The trace comparison of every
        RTL is recorded moves every result             before the first verified RTL and    later RTL and netlist against
        by a cycle per pass, so no later               its traces are recorded              that reference
        trace can match it
DR-10   A wakeup sent while the issue that   Serious   The block keeps a wakeup that        ``+test=wakeup``, with the
        needs it waits for ``iss_ready`` is            matches a waiting issue's sources    only wakeup sent while the
        lost when the core holds its ready             and applies it on acceptance. The    issue waits with its ready
        bits, and the operation never                  core holds the payload while it      bits held low, on either
        becomes eligible                               waits                                source
DR-11   After a one-cycle ``hresetn``, an    Serious   No request for eight ``hclk``        ``+test=fabric_reset`` with
        acknowledge still in the                       cycles after the reset, and no       ``hclk`` at 2.3 ns, where cut
        synchronizer completes the next                address taken during it. ``hclk``    reads leave their acknowledge
        read with the old read's data                  is at least twice as slow as         in flight. At 3.33 ns no
                                                       ``clk``                              one-cycle reset can do so
DR-12   A read clock enable formed a cycle   Serious   The read gates take the macros' own  ``make traces`` case check
        early from the queue's registers               read enables from the select in the  ``read-gate``: 33 such issues
        misses an issue accepted into an               grant cycle, and no enable is        over the twelve runs, each
        empty queue and granted in the next            formed early. The enables reach the  with its read edge and operand
        cycle, whose sources are still at              gates with time to spare at SS (run  checked. Seen to fail on an
        the issue ports. Its macro takes no            r16)                                 enable formed from the queue's
        edge and the operand is the                                                         registers. Workload power in
        previous read's word                                                                run r16
DR-13   A macro gate whose test enable is    Minor     The macro gates' test enables are    ``make gate-mutants`` in
        held at 0 changes no port in the               tied low, as no register behind      ``make mutant-answers``: 45 of
        ``core_reset`` capture phase,                  them shifts, and scan mode keeps     the 48 gates with a functional
        because scan mode holds writes off             the gates closed. The gate mutants   test enable seen at a port, 3
        and grants nothing, so the gate                find the tie in the RTL and list     equivalent, 16 tied
        mutants cannot reach it                        the 16 gates as tied
DR-14   The ECO's frozen exceptions name     Serious   The ECO stage writes the names of    ``frozen`` check of the ECO
        synthesized instances, which any               the gates that it removes, and the   revision in ``make signoff``
        RTL change renumbers, so the                   exceptions are taken from that list
        ``frozen`` check fails on the new              one for one
        base
DR-15   A hand-off SDC with one delay per    Serious   Plain SDC for each mode and corner,  ``make handoff``: the views
        port cannot match sign-off at both             written after that corner's          timed in plain OpenSTA at SS
        SS and FF, because the reference               extraction, with the reference       and FF in both modes, every
        register's clock arrival differs by            register's clock pin named in every  port group and end point
        corner. The views also sourced                 port delay, propagated clocks set    within 1 ps of sign-off. Seen
        sign-off's helper, set no                      and the scan-enable case in the      to fail on a 5 ps delay change
        propagated clocks and lacked the               functional views
        scan-enable case, so their scan
        ports read -25.4 ps where sign-off
        reads +255.9 ps
DR-16   The ``record`` check holds the main  Minor     The first full run is recorded with  ``record`` check of both
        figures within 2% of the recorded              ``signoff run --record`` and         revisions in the release run
        ones, so the first full run of the             committed, and the release run is
        gated design, at less than half the            made at that commit
        power, fails it
DR-17   An AHB read made in the 15th cycle   Serious   While ``rst_n`` is low the           ``+test=core_reset``: a read of
        of a 3,000-cycle ``rst_n`` holds               acknowledge also rises once the      ``ID`` and a write of ``MODE``
        ``hreadyout`` low for 996 ``hclk``             link flop is clear, with the error   in a 3,000-cycle reset, each
        cycles, which stalls the whole AHB             bit in the response registers. The   answered ERROR within the
        layer until the core reset ends                access is answered ERROR before the  crossing's wait states
                                                       reset ends, and not performed
DR-18   A multiply that waits for            Serious   The kept wakeups are cleared only    ``+test=core_reset``: the
        ``iss_ready`` through a 2-cycle                by a cycle without ``iss_valid``     multiply held through the
        ``rst_n`` is accepted after it                 or by acceptance, not by ``rst_n``.  reset, with its wakeup before
        without the wakeup sent during its             The core holds ``iss_valid`` low in  and during the reset, granted
        wait, and is never granted                     one cycle of the power-up reset      in the cycle after acceptance
======  ===================================  ========  ===================================  ==============================
