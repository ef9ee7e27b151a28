# Driftwood-DFU

Driftwood-DFU is the Decimal128 floating-point multiply unit and operand register
file of a server core, built as one flat hardened level `dfu` in ASAP7 for
900 MHz. It holds 256 renamed registers in IEEE 754 DPD encoding in two read
copies of eight `fakeregfile_64x64` macros, queues decoded multiplies and
store-data reads in an eight-entry queue, multiplies 34-digit coefficients in
radix-1000 groups with two multiplier groups per pass (a multiply every six
cycles, written back 19 cycles after its grant), rounds in all five IEEE 754
directions and repacks the result to DPD. An AHB-Lite slave on the fabric clock
holds the rounding mode, trap enables and counters.

![Placement of dfu, run r3](runs/dfu_place.png)

Placement of run r3 (dark: macros; red: issue queue; orange: register file
channels; green: array; blue: normalizer; purple: rounder; pink: repack;
cyan: AHB and registers).

## Targets and measured results

The figures come from the runs named in the table, on the RTL of tag
`trace-ref` (commit dc41813) unless the row says otherwise. The flow figures
come from `make place` and `make cts` at the commit that added run r4. Figures marked
(estimate) rest on the macros' typical-only timing model or stop before the
clock tree.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Multiplier groups per pass | 2 to 4 | 2 | bench `test=workload` |
| Cycles per multiply x groups | at most 12 | 6 x 2 = 12 | bench `test=workload` |
| Grant to write-back less passes | at most 14 | 19 - 6 = 13 | bench `test=workload` |
| Core clock, setup at SS | 1111 ps, WNS >= 0 | +8.5 ps after the clock tree, +34.5 ps before it (flow estimates) | runs r4, r3 |
| Hold at SS and FF after the tree | WNS >= 0 | +6.15 ps (flow estimate, 3,362 hold buffers) | run r4 |
| Placed cells | about 50,000 | 52,805 instances incl. 3,485 taps; 57,559 after the tree | runs r3, r4 |
| Starting utilization | 52% | 52.4% | run r3 floorplan |
| Outline aspect | about 1.6:1 | 177.49 x 112.55 um (1.58:1) | run r3 floorplan |
| Routing layers | M1 to M7 | M2 to M7 set in the flow | flow/config.mk |
| Hold at FF, both modes, sign-off | WNS >= 0 | not measured by sign-off | open |
| SLVT share | at most 32% | 3.8% of the cells after the tree | run r4 |
| Static IR drop | 3% (18.9 mV) at SS | 13.4 mV on VDD, 12.5 mV on VSS, default activity, no tree (estimate) | run r3, `make ir-report` |
| Sign-off checks | SIGNOFF PASS | lock, design, bench and mutants (29 of 30) pass; early run passes | `signoff run --only lock,design,bench,mutants`, `--early` |

## Status

Closed: specification and interface documents, the reference model and
vectors, the full RTL at G = 2 with clock gating and scan ports, the
self-checking bench (nine runs, all passing), the port-trace reference
(tag `trace-ref`), the mode constraints, and the flow through placement with
scan swap and chain stitching. `signoff run --early` on the placed database
passes its lock, placement, constrained, exceptions and sdc checks.

Open: the clock tree, routing, GDS and the whole sign-off run, and with them
gate-level simulation, coverage, equivalence, crossings, the IR drop, the SLVT
share and hold at the fast corner. No whole `signoff run` has been made yet,
so `signoff/pending` does not exist and `tb/pending` is empty. The design is
not signed off, and RTL freeze is not declared.

Known weaknesses:

- The mutation check catches 29 of 30 mutants of the default draw. The
  survivor holds one clock gate's test enable at 0, which has no specified
  port behaviour. Another draw (`--seed 2`) left four survivors: two digit
  counts of one radix-1000 group under an incoming carry, the round stage's
  valid stuck high (it only keeps clock gates open), and the AHB link flop
  set while a request is still high, which the bench cannot tell from an
  access that legally reached the `clk` side after a core reset ended.
- DR-4 holds only at the nominal clock ratio. With hclk at 2.6 ns or less, a
  one-cycle `hresetn` that cuts a pending access lets the `clk` side still
  perform it, because its request synchronizer shows the request for up to
  two more `clk` cycles. The first read after the reset then completes on that
  access's acknowledge and returns its data. At 3.33 ns the margin in
  zero-delay simulation is under one `clk` period. A fixed wait after
  `hresetn` or a sequence bit on request and acknowledge would close it. No
  run in the bench list covers a fast `hclk` yet.
- The bench cannot see the cycle in which an AHB access takes effect, so a
  FLAGS clear against a same-cycle set, and a counter write against a
  same-cycle increment, are checked only as ranges.
- Slack figures before the clock tree use ideal clocks, and every macro arc
  rests on the typical-only model with a 10% derate, so they are estimates.
- The select-loop and wakeup margins after the clock tree have not been
  judged by sign-off timing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dfu` |
| `tb/` | Top-level testbench and the macro and clock-gate models |
| `model/` | Python reference model and DPD codec |
| `tests/` | Vector generator, vectors in `tests/cases/`, model tests, unit benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS settings and Tcl hooks by stage |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Port-trace tool and the floorplan check |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 kit in `$PDK_ROOT`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model tests, `signoff run signoff/dfu.toml --only lock,design,bench,mutants`,
the flow through global placement with its constraint, macro, supply and
floorplan checks, and `signoff run --early` on the placed database. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make timing-report`, `make picture`. Port traces are recorded and compared
with `scripts/trace.py record` and `scripts/trace.py compare`.
