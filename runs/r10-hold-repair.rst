.. ============================================================================
.. r10-hold-repair.rst  Repair stage with hold repair on routed r9
.. ============================================================================

================================
r10 Hold repair on routed r9
================================

Run r9 failed sign-off on hold alone, by 3.4 ps at FF on two endpoints
behind ``iss_valid``. The port budgets count from a register at the mean
clock arrival. The flow picked that register once, after the tree with
placement parasitics, and wrote it into its constraints, while sign-off picks
its own with the extraction. The repair stage (``flow/eco_repair.tcl``, commit
bec4e92) now reads the constraints again after the extraction, and repairs
hold with a 10 ps margin after the slew repair.

``make eco`` ran in the working tree at commit bec4e92 on r9's routed
database, with make told to take that database as built (``-o``). The
stage's log:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO FLW-0952] eco_repair.tcl: 1 sinks of clknet_4_1_0_pack.write_a_clk moved to clock_slew_buffer_0
   worst slack min -3.4327
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   worst slack min 10.2674
   [INFO FLW-0951] eco_repair.tcl: 16 nets routed again

Detailed routing of the 16 nets took five passes and ended with no
violation. The whole ``signoff run signoff/dfu.toml --record`` on the result
ended ``SIGNOFF PASS dfu: 28 passed``, and wrote the base revision's rows of
``runs/signoff.csv``. The project's checks passed on it, run by hand with the
commands that ``make signoff`` uses: ``check_scan`` (8 chains shifted),
``check_xprop`` (RTL and netlist) and ``check_layout`` (SLVT 2,167 of 53,368
standard cells, 4.1%, one flat level).

=====================================  ==============  ==============  ==============
Figure                                 r7              r9              r10
=====================================  ==============  ==============  ==============
Setup slack, func SS                   +9.2 ps         +24.1 ps        +15.5 ps
Setup slack, func TT and FF            +123, +174 ps   +128, +177 ps   +118, +169 ps
Hold slack, func FF                    +7.3 ps         -3.4 ps         +4.1 ps
Hold slack, func SS and TT             +24.6, +12.9    +5.1, -0.2 ps   +24.8, +11.3 ps
Clock-pin slew at TT, worst            38.0 ps         28.2 ps         28.2 ps
Port registers from the mean, SS       53.8 ps         47.7 ps         47.7 ps
Hold buffers (instances)               3,815           2,542           2,548
Placed cells                           54,625          53,362          53,368
Cell area (um2)                        7,158           7,029           7,029
Wire length (um)                       354,364         357,934         357,936
Power at SS (estimate)                 120.94 mW       120.94 mW       120.94 mW
=====================================  ==============  ==============  ==============

The hold buffers behind ``iss_valid`` moved the worst setup path at SS to
that input (``iss_valid`` to ``queue.low_slot_taken``, +15.5 ps). The worst
hold at FF is now a scan link into ``pack.wr_data_a[10]`` (+4.1 ps), the
flop whose clock the stage buffered in the same session. Its new clock net
had no extracted parasitics there, so repair saw a faster clock than
sign-off did. The dummy-load fix of the tree stage (commit 6e0c8c3) takes
that clock buffer away in the next full run.

The ECO stage (``make eco-rounding``, with make told to take r10's repaired
database as built) then removed the same 13 gates of the old increment cone
that ``signoff/dfu_rounding.toml`` lists, added 19 and routed 32 nets again,
with no router violation. The whole ``signoff run
signoff/dfu_rounding.toml --record`` ended ``SIGNOFF PASS dfu-rounding: 29
passed`` (setup +17.4 ps at SS, hold +4.1 ps at FF, port registers 47.4 ps,
clock-pin slew 28.2 ps, ``eco_instances`` 19, ``frozen`` passed), and wrote
the ECO revision's rows of ``runs/signoff.csv``. ``check_scan``,
``check_xprop`` on the netlist and ``check_layout`` passed on it.

Both layouts were made in the working tree and are not a clean-checkout
run.
