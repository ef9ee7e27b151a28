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

![Routed layout of dfu, run r9](runs/dfu_final.png)

Routed layout of run r9 (r10 adds eight buffers to it), cells coloured by unit (dark: macros and their tie
cells; red: issue queue; orange: register file channels; yellow: unpack;
green: array; blue: normalizer; purple: rounder; pink: repack; cyan: AHB and
registers). Cells without a unit in their name take the unit that most of
their connected cells have; 0.1% keep none and are grey. The global-route
congestion of the same run is in `runs/dfu_congestion.png`.

## Targets and measured results

The base revision's figures come from run r10: the layout of run r9, a
`make signoff` from a clean checkout of commit 1acd7a5, with its repair
stage run again at commit bec4e92 to add hold repair with the extraction
(`runs/r9-closure.rst`, `runs/r10-hold-repair.rst`). In r9 the tree stage
keeps each flop beside its leaf buffer and stitches the scan chains again by
leaf, global routing repairs to a 25% slew margin, and the shift mode times
the scan enable. r9 failed sign-off on hold alone, by 3.4 ps at FF; r10
passes, and `runs/signoff.csv` holds its figures. r10 was made in the
working tree, not from a clean checkout. The ECO revision's
figures come from the ECO stage run on r10's layout (`make eco-rounding`,
same record). The RTL is that of commit 2b11706 (frozen at commit f596096).
Power, IR drop and every path through a macro rest on the macros'
typical-only model and are estimates.

| Target | Limit | Base revision, r10 | ECO revision on r10 | Source |
|---|---|---|---|---|
| Multiplier groups per pass | 2 to 4 | 2 | 2 | bench `test=workload` |
| Cycles per multiply x groups | at most 12 | 6 x 2 = 12 | 6 x 2 = 12 | bench `test=workload` |
| Grant to write-back less passes | at most 14 | 19 - 6 = 13 | 19 - 6 = 13 | bench `test=workload` |
| Core clock, setup at SS, func | 1111 ps, slack >= 0 | +15.5 ps (TT +118, FF +169) | +17.4 ps (TT +116, FF +169) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +4.1 ps at FF (SS +24.8, TT +11.3) | +4.1 ps at FF (SS +24.8, TT +11.3) | sign-off `slack` |
| Shift mode, 100 MHz, setup | slack >= 0 | +4,369 ps at SS, scan enable timed | +4,369 ps at SS, scan enable timed | sign-off `slack` |
| Port registers near the mean clock arrival | 5% of the period (55.6 ps) | 47.7 ps (clk), insertion 298 ps at SS | 47.4 ps (clk) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 28.2 ps | 28.2 ps | sign-off `clocks` |
| Slew, capacitance | Liberty, 320 ps | met at SS, TT and FF | met at SS, TT and FF | sign-off `electrical` |
| Placed cells | about 50,000 | 53,368 (46,473 logic cells) | 53,374 standard cells | sign-off `placement`, `size` |
| Outline | about 1.6:1, 52% at start | 177.478 x 112.544 um die (19,974 um2), 1.58:1, 52.1% | same outline | `make check-layout`, doc/spec.rst section 5.1 |
| Routing layers | M1 to M7 | M2 to M7, no router or deck violation | M2 to M7, no router or deck violation | sign-off `routing`, `drc` |
| SLVT share | at most 32% | 4.1% (2,167 of 53,368 standard cells) | 4.1% (2,170 of 53,374) | `make check-layout` |
| Static IR drop at SS, 2 mW per macro | 3% (18.9 mV) | 12.5 mV, 2.0% (estimate) | 12.5 mV, 2.0% (estimate) | sign-off `ir` |
| Power at SS, workload | none | 120.9 mW, 111.6 mW of it in the macros (estimate) | 120.9 mW (estimate) | sign-off `power` |
| Coverage of lines and branches | 90% | 100% (574 lines, 199 branches) | 100% (576 lines, 201 branches) | sign-off `coverage` |
| Mutants, default draw | 85%, 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants`, bench of 45abf04 (`runs/mutants.rst`) |
| Equivalence, RTL match, crossings, gate-level bench | pass | pass | pass, against the patched RTL | sign-off `equiv`, `rtl`, `crossings`, `gatesim` |
| ECO: instances added or moved, new flops, frozen macros and clock tree | at most 300, at most 4 | n/a | 19 added, 0 moved (13 removed), no flop; macros, clock tree, pins and outline unchanged | sign-off `frozen`, `goals` |
| Scan chains shifted, no unknown output after reset | pass | 8 chains, 6,005 flops; no unknown output | 8 chains, 6,005 flops; no unknown output | `make check-scan`, `make check-xprop` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (`signoff run --record`) | SIGNOFF PASS, 29 checks passed (`signoff run --record`) | `signoff run` |

## Status

RTL freeze is declared at commit f596096, which holds the RTL of commit 2b11706,
and the outline is fixed at 177.478 x 112.544 um (doc/spec.rst section 5.1).
From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

Closed: the specification, interface, design review (DR-1 to DR-11) and
integration documents; the reference model and vectors; the RTL at G = 2
with clock gating and scan ports; the bench (twelve runs, all passing, 100%
line and branch coverage, a scan capture phase that sees 45 of the 48 clock
gates); the port-trace comparisons against the first verified RTL (commit
905931c) and between RTL and netlists (`make traces`, `runs/traces.rst`);
the answers to the mutation survivors (`make mutant-answers`,
`runs/mutants.rst`); the mode constraints, with the scan enable timed in
shift; the flow from synthesis to GDS with scan, clock tree, routing and a
scripted repair stage on the routed database (which stopped with a router
error in r11, under Open below); the project's scan, reset and
layout checks; the hand-off views with their own checks (`make handoff`,
`make handoff-rounding`); the layout and congestion pictures.

Run r7 (a clean checkout of commit 87e6332) signed off the base revision
with SIGNOFF PASS and every own check passing, and run r8 the ECO revision
on r7's layout. Run r9 rebuilt the layout from a clean checkout with the
closure fixes: clock-pin slew 28.2 ps at TT (r7 38.0 ps), no slew or
capacitance miss before repair, hold buffers 2,542 (r7 3,815), 1,263 fewer
cells. It failed sign-off on hold by 3.4 ps at FF. Run r10 repaired that on
r9's routed database with the new hold step of the repair stage, and passes
with every own check (setup +15.5 ps, hold +4.1 ps), as does its ECO
revision (29 checks). Run r11, a clean checkout of the present flow,
confirmed the tree stage's dummy-load move: its repair stage found no clock
pin to buffer, and the worst clock-pin slew at TT before repair was 24.3 ps.

The rounding-mode ECO revision (codes 5 and 6 round away from zero and to
nearest with ties toward zero) is a patch in `eco/` applied to a copy of the
frozen RTL, and a script on the repaired routed database that replaces the
increment cone of the rounder (`make eco-rounding`). Its RTL passes the
bench, coverage and mutants, each revision's RTL fails the other's vectors,
and the port traces of the two RTLs match except in the data of results
rounded under codes 5 and 6 (`runs/eco_rtl.rst`, `make traces`). Its two
new increment lines carry 22 hand-made mutants, and the ECO bench catches
every one (`make eco-mutants`). Both revisions share one LEF and one pin
order.

No item is pending: `tb/pending` is empty, and there is no
`signoff/pending`. The hold miss of r9 was repaired in r10, not accepted.

Open:

- Release 1.0 is not made. Its run, r11 (`make signoff NUM_CORES=8` from a
  fresh clone of commit 4cd2917 with an empty `build/`), stopped in the
  repair stage. The stage had added one slew buffer and two hold buffers
  for its margins (none for a miss). The detailed router then failed in its
  third pass over the whole block with `DRT-1231` on the scan-in pin of
  `array.accumulate[1].products[78]`, a flop 32 um from the nearest new
  cell, on a net that the stage had not touched (`runs/r11-release.rst`).
  No sign-off step ran in r11. Run again on the same database with the same
  settings, the stage failed in the same way on the same pin. A router
  session on the unchanged database finds about 340 violations in its first
  pass, which is where the stage's passes over the whole block come from.
- r11's routed database before repair, judged apart with
  `signoff run signoff/dfu.toml -D variant=base` from a checkout with no
  lock beside it (`lock` not applicable), passed every other check but
  `drc` and `lvs`, which had no GDS of that variant to read: setup
  +11.0 ps, hold +8.4 ps at FF, clock-pin slew 24.3 ps at TT, port
  registers 50.5 ps, 53,291 cells, and `record` against r10's figures.
- The base layout that passes sign-off (r10) was made in the working tree
  from r9's routed database, not from a clean checkout. `runs/signoff.csv`
  holds its figures and those of its ECO revision. There are no release
  notes yet.
- The port registers stand 47.7 ps (r10) and 50.5 ps (r11 before repair)
  from the mean clock arrival, within the 55.6 ps allowed but not back at
  r5's 35.8 ps.
- `make traces` has run on the r7 and r8 netlists (`runs/traces.rst`), not
  yet on those of r9, r10 or r11.

CI: `.ci/run` passed on a clean clone of commit 2676e35 with an empty HOME
and `NUM_CORES=8` in 26 minutes, printing 5 passed, 0 failed (model tests,
the own checks' tests, design, bench, coverage and mutants, the flow through
global placement with its checks, and the early sign-off run). The clone
had no lock beside it, so sign-off's `lock` check was not applicable there.
The commit after 2676e35 changes only the README. No
[[fault]] is listed, so the `faults` check is N/A.

Known weaknesses:

- Hold margins are thin: +4.1 ps at FF in r10, on the scan link into the
  flop whose clock the repair stage buffered. In r7 the issue inputs held
  +7.3 ps at FF (+6.7 ps in the ECO revision of r8, whose rerouting moved
  the registers' mean clock arrival, from which the input budgets count,
  1.0 ps earlier), and in r9 the same paths missed by 3.4 ps.
- About 2,500 hold buffers remain in r9, most on the issue and load inputs,
  the macro write data and the scan links where a chain changes leaf.
- The mutant draw `--seed 2` catches 29 of 30 and 19 of 20, and leaves 28
  and 109 (`runs/mutants.rst`). Mutant 109, the AHB link flop set early, is
  proved equal at every port in functional operation (`make formal-link`).
  Mutant 28, a digit count under a carry, leaves the count unchanged while
  the top group of the product stays below 100 (`make formal-digits`), and
  every state after a reset keeps it there (`make formal-top-group`), with
  scan off.
- The capture phase of the `core_reset` run catches a stuck test enable on
  45 of the 48 clock gates (`make gate-mutants`). The load and repack
  write-data gates (`register_file.load_gate`, `pack.write_a_gate`,
  `pack.write_b_gate`) feed macros only in the cycle after their enable was
  high, and macro writes are held off in scan mode, so no port shows them.
  That is argued, not proved, and only the scan chains of the netlist see
  them.
- The bench cannot see the cycle in which an AHB access takes effect, so a
  FLAGS clear against a same-cycle set and a counter write against a
  same-cycle increment are checked only as ranges. The nominal 3.33 ns
  `hclk` cannot leave a cut read's acknowledge in flight; only the 2.3 ns
  run covers DR-11.
- `hrdata` is nonzero in the cycle after an `hresetn` edge that cut a read
  whose response was due. The frozen RTL does this, so the interface now
  states it as the one exception to `hrdata` being 0 outside response
  cycles, and the bench exempts that cycle.
- The reset check in Icarus takes an unknown `if` condition as false in the
  RTL, so the RTL run can hide an X; the netlist runs do not, and pass.
- Paths through the macros, power and IR drop rest on the macros'
  typical-only model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dfu` |
| `tb/` | Top-level testbench, the reset check's bench, and the macro and clock-gate models |
| `model/` | Python reference model and DPD codec |
| `tests/` | Vector generator, vectors in `tests/cases/`, model tests, unit benches |
| `constraints/` | SDC of the `func` and `shift` modes, and sign-off's scan-enable case |
| `flow/` | ORFS settings and Tcl hooks by stage |
| `eco/` | RTL patch and design description of the rounding-mode ECO revision |
| `signoff/` | Sign-off configurations of both revisions, locked limits and open items |
| `scripts/` | Port-trace tool, the ECO's cone extraction, the pin order, and the floorplan, scan, reset and layout checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 kit in `$PDK_ROOT`.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model tests, the tests of the project's own checks on inputs
that must fail, `signoff run signoff/dfu.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its constraint, macro, supply and floorplan checks, and `signoff run --early`
on the placed database.

The whole sign-off of both revisions, from a clean checkout:

    make signoff

It runs the flow to GDS (`make gds`), the repair on the routed database
(`make eco`, variant `repair`, the base revision), the rounding-mode ECO on
that database (`make eco-rounding`, variant `rounding`), `signoff run` with
`signoff/dfu.toml` and `signoff/dfu_rounding.toml`, and for each revision the
project's checks that the command does not make: `make check-scan` (every
chain shifted through the final netlist), `make check-xprop` (no unknown
control output after any reset, RTL and final netlist, four-state Icarus)
and `make check-layout` (SLVT share, outline, a single flat level, so the
whole run is flat timing), with `-rounding` targets for the ECO revision.
It then runs `make traces` (the port traces of the twelve bench runs on the
reference RTL of commit 905931c, the frozen RTL, the ECO RTL and both final
netlists, compared against `tests/cases/traces/expected.toml`),
`make mutant-answers` (the proofs and hand-made mutants behind the mutation
figures, `runs/mutants.rst`) and `make pictures` (the layout and global-route
congestion pictures). Each step runs even when an earlier one failed, and
make fails if any did. Each stage is redone when the content of its inputs
changes. The ECO stage applies `eco/rounding.patch` to a copy of the RTL
(`make eco-rtl`), synthesizes it (`make eco-synth`), and copies the new
increment cone from that netlist onto the routed database.

Hand-off views (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC, pin
order and port-trace comparisons): `make handoff` and `make handoff-rounding`
after `make signoff`, whose extractions they hand off, into
`build/flow/handoff/`. `scripts/check_views.py` checks the pins and sums of
each folder (Driftwood-DFU Integration Notes, section 2). Reports:
`make timing-report-final` (setup at SS and hold at SS and FF by path group),
`make clock-report-final` (clock arrival at the port registers),
`make picture-final`, `make congestion-picture`.
