# Driftwood-DFU

Driftwood-DFU is the Decimal128 floating-point multiply unit and operand register
file of a server core, built as one flat hardened level `dfu` in ASAP7 for
900 MHz. It holds 256 renamed registers in IEEE 754 DPD encoding in two read
copies of eight `fakeregfile_64x64` macros, queues decoded multiplies and
store-data reads in an eight-entry queue, multiplies 34-digit coefficients in
radix-1000 groups with two multiplier groups per pass (a multiply every six
cycles, written back 19 cycles after its grant), rounds in all five IEEE 754
directions and repacks the result to DPD. An AHB-Lite slave on the fabric clock
holds the rounding mode, trap enables and counters. Each bank of macros is
clocked only in a cycle in which it reads or writes.

![Routed layout of dfu, run r16](runs/dfu_final.png)

Routed layout of the base revision in run r16, cells coloured by unit (dark:
macros and their tie cells; red: issue queue; orange: register file
channels; yellow: unpack; green: array; blue: normalizer; purple: rounder;
pink: repack; cyan: AHB and registers). Cells without a unit in their name
take the unit that most of their connected cells have, and 0.2% keep none
and are grey. The global-route congestion of the same run is in
`runs/dfu_congestion.png`. Both pictures come from r16's `make pictures`.

Release 2.0 gates the register file's macro clocks, which brings the
workload power at SS from 120.9 mW to 47.6 mW (estimate), and hands
off constraints that a timer reads with nothing else. Its first full run,
r16 (`runs/r16-macro-clock-gates.rst`, commit 4fbd9ef), passed every step
of `make signoff` but sign-off's `record` check, which compares with release
1.1's figures, and `signoff run --record` then gave SIGNOFF PASS for the
base revision (28 checks) and the rounding-mode ECO revision (29 checks)
and wrote their figures to `runs/signoff.csv`.
Release 2.0 is not yet made: it is made by one `make -j2 signoff` in a clean
checkout with an empty build folder at the commit that holds those
figures, and that run has not been made. Release 1.1 stays buildable at
commit f70ab32 (run r15, `runs/r15-release.rst`, doc/release-1.1.rst), and
release 1.0 at commit 90c6d76.

## Targets and measured results

Every figure below comes from run r16 at commit 4fbd9ef (section 4 of its
record), made in the development checkout, with release 1.1's figures (run
r15) in parentheses. The base revision is the layout after the scripted
repair stage, and the ECO revision is the rounding ECO on that layout.
Power, IR drop and every path through a macro rest on the macros'
typical-only model and are estimates.

| Target | Limit | Base revision | ECO revision | Source |
|---|---|---|---|---|
| Multiplier groups per pass | 2 to 4 | 2 | 2 | bench `test=workload` |
| Cycles per multiply x groups | at most 12 | 6 x 2 = 12 | 6 x 2 = 12 | bench `test=workload` |
| Grant to write-back less passes | at most 14 | 19 - 6 = 13 | 19 - 6 = 13 | bench `test=workload` |
| Power at SS, workload | at most 55 mW | 47.6 mW, 38.6 mW of it in the macros (120.9, 111.6), estimate | 47.6 mW (120.9), estimate | sign-off `power`, `goals` |
| Core clock, setup at SS, func | 1111 ps, slack >= 0 | +13.6 ps (+9.6); TT +114.1 ps, FF +168.2 ps | +14.1 ps (+9.4); TT +115.1 ps, FF +168.3 ps | sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +3.8 ps at FF (+7.2); SS +30.7 ps, TT +13.2 ps | +3.8 ps at FF (+7.1); SS +30.8 ps, TT +14.2 ps | sign-off `slack` |
| Shift mode, 100 MHz, setup | slack >= 0 | +4,405 ps at SS | +4,405 ps at SS | sign-off `slack` |
| Port registers near the mean clock arrival | 5% of the period (55.6 ps) | 25.7 ps (29.1), insertion 300 ps at SS | 25.7 ps (29.1) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 24.5 ps (25.1) | 24.5 ps (25.1) | sign-off `clocks` |
| Slew, capacitance | Liberty, 320 ps | met at SS, TT and FF (worst 291 ps) | met at SS, TT and FF (worst 291 ps) | sign-off `electrical` |
| Placed cells | about 50,000 | 52,759 (46,625 logic cells); 1,780 hold buffers (2,304) | 52,766 standard cells (46,757 logic cells) | sign-off `placement`, `size` |
| Outline | about 1.6:1, 52% at start | 177.571 x 112.602 um die (19,995 um2), 1.58:1, 52.0% | same outline | `make check-layout`, doc/spec.rst section 5.1 |
| Routing layers | M1 to M7 | M2 to M7, no router or deck violation | M2 to M7, no router or deck violation | sign-off `routing`, `drc` |
| SLVT share | at most 32% | 4.6% (2,446 of 52,759 standard cells) | 4.6% (2,450 of 52,766) | `make check-layout` |
| Static IR drop at SS, 2 mW per macro | 3% (18.9 mV) | 4.4 mV, 0.7% (12.5 mV), estimate | 4.4 mV, 0.7%, estimate | sign-off `ir` |
| Coverage of lines and branches | 90% | 100% (574 lines, 199 branches) | 100% (576 lines, 201 branches) | sign-off `coverage` |
| Mutants, default draw | 85%, 70% in control | 28 of 30, 20 of 20 (survivors 4 and 5 answered) | 28 of 30, 20 of 20 | sign-off `mutants` (`runs/mutants.rst`) |
| Equivalence, RTL match, crossings, gate-level bench | pass | pass | pass, against the patched RTL | sign-off `equiv`, `rtl`, `crossings`, `gatesim` |
| ECO: instances added or moved, new flops, frozen macros and clock tree | at most 300, at most 4 | n/a | 20 added or moved (13 removed), no flop; macros, clock tree, pins and outline unchanged | sign-off `frozen`, `goals` |
| Scan chains shifted, no unknown output after reset | pass | 8 chains, 6,005 flops; no unknown output | 8 chains, 6,005 flops; no unknown output | `make check-scan`, `make check-xprop` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | `signoff run --record` on r16 |


The ECO revision's figures of r16 are those of its `signoff run --record`
on r16's ECO layout, and the base revision's those of its `--record` run,
whose checks passed as in the make run's sign-off step (which failed only
`record`, as expected of a first run at the new power).

## Status

RTL freeze was declared at commit f596096 on the RTL of commit 2b11706. The
macro clock gates are the one RTL change after it (commit 0cdca3b), made
for power, with r15's power figure as its reason. The outline is sized from
the synthesized area at 52% utilization and grew with the gates from
177.478 x 112.544 um to 177.571 x 112.602 um, within the outline goal.

Closed: the specification, interface, design review (DR-1 to DR-16) and
integration documents; the reference model and vectors; the RTL at G = 2
with clock gating of the registers and of the macros, and scan ports; the
bench (twelve runs, all passing, 100% line and branch coverage, a scan
capture phase that sees 45 of the 48 clock gates with a functional test
enable); the port-trace comparisons against the first verified RTL (commit
905931c), against the RTL frozen before the macro gates (commit 2b11706, no
difference in any cycle of the twelve runs) and between RTL and netlists,
with the check that each issue into an empty queue gets its read clock
(`make traces`, `runs/traces.rst`); the answers to the mutation survivors
(`make mutant-answers`, `runs/mutants.rst`); the mode constraints; the flow
from synthesis to GDS with scan, clock tree, routing and a scripted repair
stage on the routed database; the rounding-mode ECO stage; the project's
scan, reset and layout checks; the hand-off views with plain SDC of each
mode and corner, timed against sign-off (`make handoff`,
`make handoff-rounding`); the layout and congestion pictures; releases 1.0
and 1.1.

Run r16 is the first full run of the gated design. The make run's steps
passed except sign-off's `record` check, which compares with the figures of
release 1.1, and both revisions gave SIGNOFF PASS when recorded with
`signoff run --record`, whose figures `runs/signoff.csv` now holds. The run
was made in the development checkout, and three faults found on the way were
fixed in the flow and the run continued from the stage each fix changed (its
record, table at the top). `make handoff handoff-rounding` then built the
views of both revisions from r16, and both `check_views.py` and
`check_view_timing.py` passed on each, every port group of the plain SDC
views reading sign-off's slack in both modes at SS and FF (the record,
section 6).

No target of the table is missed, so `tb/pending` lists nothing and there
is no `signoff/pending`. The items below are open without a miss.

Open:

- Release 2.0 needs one `make -j2 signoff NUM_CORES=8` in a clean checkout
  with an empty build folder at the commit that holds r16's recorded
  figures, and the hand-off views built from it. That run has not been
  made, so DR-16 is covered only once it is, and 2.0 is not released.
- Each change on the routed database is routed as a full pass of the
  router over the block (about 25 minutes at 8 threads). In that pass the
  router can stop with `DRT-1231` on a pin that the change did not touch.
  The repair stage then runs again in a new session started by make, with
  the nets of the named pins routed again, up to four attempts. In r16 it
  needed three; r15 needed two, and the ECO stage routed clean in its first
  attempt in r16. Why the router repeats the whole block was not looked
  into in its sources.
- Sign-off's `rtl` check proves all but 4 of its 20,723 compare points,
  and `array.col_sum[501]`, `normalize.partial_carry_q[318]`, `[334]` and
  `[350]` rest on 20,000 random cycles (release 1.1: the last three).

CI: `.ci/run` passed on a clean clone of commit 864724e with an empty
HOME and `NUM_CORES=4` (5 passed, 0 failed: model tests, the own checks'
tests, design, bench, coverage and mutants, the flow through global
placement with its checks, and the early sign-off run). The clones had no
lock beside them, so sign-off's `lock` check was not applicable there. No
[[fault]] is listed, so the `faults` check is N/A. The commits after
864724e change only documents and run records.

Known weaknesses:

- Hold margins are thin: +3.8 ps at FF in both revisions of r16, on the
  load input port paths into the load write register (`ld_data[113]` to
  `register_file.load_data[113]`), where release 1.1 had +7.2 ps on the
  repack's link from `pack.transport_word[86]` into `pack.wr_data_a[86]`.
  The by-group report reads +3.3 ps on that path, 0.5 ps below sign-off,
  which was not traced.
- Mutant 28 of the draw `--seed 2` (a digit count under a carry) is proved
  equal at the ports in every functional cycle after a reset
  (`make formal-digits`, `make formal-top-group`), with scan off and at
  G = 2 only. In a scan capture it can show. Sign-off's own draw still counts
  it as a survivor. Mutant 109 (the AHB link flop set early) is proved equal
  at every port in functional operation (`make formal-link`).
- The capture phase of the `core_reset` run catches a stuck test enable on
  45 of the 48 clock gates that have a functional test enable
  (`make gate-mutants`); the 16 macro gates have theirs tied low. The load and repack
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
- `hrdata` is not 0 in every cycle outside a read's OKAY cycle. It may show
  a register value in the response cycles of a write or an ERROR and in the
  cycle after an `hresetn` edge that cut an access whose response was due,
  and any value in the cycle after the first `hresetn` edge after power-up
  (Driftwood-DFU Interface, section 4). A master ignores it there.
- The reset check in Icarus takes an unknown `if` condition as false in the
  RTL, so the RTL run can hide an X; the netlist runs do not, and pass.
- Paths through the macros, power and IR drop rest on the macros'
  typical-only model.
- Survivors 4 and 95 (a read gate open in scan mode) are caught only by the
  register file's unit bench (`make rf-scan-read`), and survivor 5 (a write
  gate on the falling edge) is proved equal under the interface's rule that
  no register is read in its write cycle (`make formal-write-clock`), on
  one bank. Sign-off's own draw still counts all three as survivors.
- The read-gate case check counts issues into an empty queue on the base
  RTL only, not on the ECO RTL or the netlists; the netlists are held to
  that RTL by their trace comparisons.
- The shift-mode hand-off views time correctly in OpenSTA only with the
  kit's sequential Liberty changed as sign-off changes it (Driftwood-DFU
  Integration Notes, section 2.2). `make handoff` writes such copies.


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

    make -j2 signoff

With `-j2` the base revision's steps run while the rounding-mode ECO revision
is built, and that revision's synthesis runs beside the base flow; each flow
stage and each step stays a serial make. `make signoff` runs the same steps
one after another.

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
reference RTL of commit 905931c, the RTL frozen before the macro gates
(commit 2b11706, which must match in every cycle), the present RTL with
the read-gate monitor bound in, the ECO RTL and both final netlists,
compared against `tests/cases/traces/expected.toml`; `make traces-rtl`
runs the RTL comparisons alone),
`make mutant-answers` (the proofs and hand-made mutants behind the mutation
figures, `runs/mutants.rst`) and `make pictures` (the layout and global-route
congestion pictures). Each step runs even when an earlier one failed, and
make fails if any did. Each stage is redone when the content of its inputs
changes. The ECO stage applies `eco/rounding.patch` to a copy of the RTL
(`make eco-rtl`), synthesizes it (`make eco-synth`), and copies the new
increment cone from that netlist onto the routed database.

Hand-off views (GDS, LEF, Liberty and SPEF at SS and FF, netlist, plain
SDC of each mode at each corner, pin order and port-trace comparisons):
`make handoff` and `make handoff-rounding` after `make signoff`, whose
extractions they hand off, into `build/flow/handoff/`.
`scripts/check_views.py` checks the pins and sums of each folder, and
`scripts/check_view_timing.py` times the views' SDC in plain OpenSTA and
holds every port group and end point to sign-off's slack within 1 ps
(Driftwood-DFU Integration Notes, section 2). Reports:
`make timing-report-final` (setup at SS and hold at SS and FF by path group,
under the func mode of sign-off, with the scan enable held at 0),
`make clock-report-final` (clock arrival at the port registers),
`make picture-final`, `make congestion-picture`.
