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

![Routed layout of dfu, run r15](runs/dfu_final.png)

Routed layout of the base revision in runs r14 and r15, cells coloured by unit (dark:
macros and their tie cells; red: issue queue; orange: register file
channels; yellow: unpack; green: array; blue: normalizer; purple: rounder;
pink: repack; cyan: AHB and registers). Cells without a unit in their name
take the unit that most of their connected cells have; 0.1% keep none and
are grey. The global-route congestion of the same run is in
`runs/dfu_congestion.png`. Both pictures come from r14's `make pictures`,
and r15's `make pictures` gave byte-identical files.

Release 1.1 is made at commit f70ab32 from run r15 (`runs/r15-release.rst`,
release notes in doc/release-1.1.rst): one `make -j2 signoff` in a clean
checkout with an empty build folder, from synthesis to the sign-off steps
of both revisions, with no step started or changed by hand. Both revisions
give SIGNOFF PASS (base 29 checks, ECO 30) and every one of the project's
own checks passes. Its repair stage stopped once on router error `DRT-1231`
and its automatic second attempt routed clean. It carries the tree stage of
commit 795cc53, which brings the port registers to 29.1 ps from the mean
clock arrival (50.5 ps in release 1.0). Run r15 repeated run r14
(`runs/r14-clean-run.rst`, commit 4022624, the same flow) on a newly
installed machine and gave the same figures. Release 1.0 is at commit
90c6d76 from run r12 (`runs/r12-release.rst`, doc/release-1.0.rst).

## Targets and measured results

Every figure below comes from run r15, `make -j2 signoff NUM_CORES=8
SIGNOFF_JOBS=6` in a fresh clone of commit f70ab32 beside the lock with an
empty `build/`; run r14 (commit 4022624, the same flow) gave the same
figures. The base revision is the layout after the scripted repair
stage, which inserted one slew buffer on a register-file write-data net,
and the ECO revision is the rounding ECO on that layout. The RTL is that of
commit 2b11706 (frozen at commit f596096). Power, IR drop and every path
through a macro rest on the macros' typical-only model and are estimates.

| Target | Limit | Base revision | ECO revision | Source |
|---|---|---|---|---|
| Multiplier groups per pass | 2 to 4 | 2 | 2 | bench `test=workload` |
| Cycles per multiply x groups | at most 12 | 6 x 2 = 12 | 6 x 2 = 12 | bench `test=workload` |
| Grant to write-back less passes | at most 14 | 19 - 6 = 13 | 19 - 6 = 13 | bench `test=workload` |
| Core clock, setup at SS, func | 1111 ps, slack >= 0 | +9.6 ps (TT +107, FF +162) | +9.4 ps (TT +108, FF +163) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +7.2 ps at FF (SS +34.1, TT +20.8) | +7.1 ps at FF (SS +34.8, TT +21.0) | sign-off `slack` |
| Shift mode, 100 MHz, setup | slack >= 0 | +4,371 ps at SS, scan enable timed | +4,372 ps at SS, scan enable timed | sign-off `slack` |
| Port registers near the mean clock arrival | 5% of the period (55.6 ps) | 29.1 ps (clk), insertion 297 ps at SS | 29.1 ps (clk) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 25.1 ps | 25.1 ps | sign-off `clocks` |
| Slew, capacitance | Liberty, 320 ps | met at SS, TT and FF (worst 302 ps) | met at SS, TT and FF (worst 302 ps) | sign-off `electrical` |
| Placed cells | about 50,000 | 53,125 (46,473 logic cells) | 53,131 standard cells (46,636 logic cells) | sign-off `placement`, `size` |
| Outline | about 1.6:1, 52% at start | 177.478 x 112.544 um die (19,974 um2), 1.58:1, 52.1% | same outline | `make check-layout`, doc/spec.rst section 5.1 |
| Routing layers | M1 to M7 | M2 to M7, no router or deck violation | M2 to M7, no router or deck violation | sign-off `routing`, `drc` |
| SLVT share | at most 32% | 4.1% (2,159 of 53,125 standard cells) | 4.1% (2,162 of 53,131) | `make check-layout` |
| Static IR drop at SS, 2 mW per macro | 3% (18.9 mV) | 12.5 mV, 2.0% (estimate) | 12.5 mV, 2.0% (estimate) | sign-off `ir` |
| Power at SS, workload | none | 120.9 mW, 111.6 mW of it in the macros (estimate) | 120.9 mW (estimate) | sign-off `power` |
| Coverage of lines and branches | 90% | 100% (574 lines, 199 branches) | 100% (576 lines, 201 branches) | sign-off `coverage` |
| Mutants, default draw | 85%, 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` (`runs/mutants.rst`) |
| Equivalence, RTL match, crossings, gate-level bench | pass | pass | pass, against the patched RTL | sign-off `equiv`, `rtl`, `crossings`, `gatesim` |
| ECO: instances added or moved, new flops, frozen macros and clock tree | at most 300, at most 4 | n/a | 19 added, 0 moved (13 removed), no flop; macros, clock tree, pins and outline unchanged | sign-off `frozen`, `goals` |
| Scan chains shifted, no unknown output after reset | pass | 8 chains, 6,005 flops; no unknown output | 8 chains, 6,005 flops; no unknown output | `make check-scan`, `make check-xprop` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | `signoff run` in `make signoff` |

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
the answers to the mutation survivors, with mutant 28 now proved
(`make mutant-answers`, `runs/mutants.rst`); the mode constraints, with the
scan enable timed in shift; the flow from synthesis to GDS with scan, clock
tree, routing and a scripted repair stage on the routed database; the
rounding-mode ECO stage; both of these stages run again on router error
`DRT-1231` (the repair stage since commit 7bd3c4d); the
project's scan, reset and layout checks; the hand-off views with their own
checks (`make handoff`, `make handoff-rounding`); the layout and congestion
pictures; releases 1.0 and 1.1.

Run r12 made release 1.0. `make signoff` passed every step: both sign-off
runs, the project's checks of both revisions, `make traces`,
`make mutant-answers` and `make pictures`. Its routed base is that of r11
(the same RTL and flow), on which r11's repair stage had stopped. The repair
stage of commit 904c0c3 found nothing to repair on it. The ECO stage's
router stopped once with `DRT-1231` on the pin where r11's had, and the
stage's second attempt routed clean. `make handoff handoff-rounding` then
built the views of both revisions from r12, and their checks passed.
The trial of section 6 of the record is not in that release.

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
`signoff/pending`.

Run r14 closes the clock-leaf, slew, scan-order and scan-enable work in one
clean-checkout run of both revisions: `make -j2 signoff` of commit 4022624
passed every step, both revisions give SIGNOFF PASS, the repair stage added
no clock buffer, and the port registers stand 29.1 ps from the mean clock
arrival at SS (`runs/r14-clean-run.rst`).

Run r15 made release 1.1. `make -j2 signoff` of commit f70ab32, whose flow
is r14's, passed every step on a newly installed machine in 2 hours 41
minutes, with the same figures as r14 in both revisions and the repair
stage's router stopping on the same pin. `make handoff handoff-rounding`
then built the views of both revisions, and their checks passed.
`runs/signoff.csv` holds r15's figures of both revisions, written by
`signoff run --record` on r15's layouts, each revision from its own second
checkout of commit f70ab32 beside the lock, and `signoff run --release` then
gave SIGNOFF PASS for both revisions with the release bars applied.

Open:

- Each change on the routed database is routed as a full pass of the
  router over the block: a new router session repeats pin access, reads the
  guides of every net and repeats track assignment everywhere, then needs
  about an hour at 8 threads on r14's machine and 25 minutes on r15's
  (r14's record, section 2; r15's, section 1). In that pass the
  router can stop with `DRT-1231` on a pin that the change did not touch:
  the ECO stage's first attempt did in r11 and r12, and the repair stage's
  did on `_85519_/SI` in r13, r14 and r15. Both stages then run again by
  themselves in a new session with the nets of the named pins routed again
  as well, and stop if no new pin is named; each retry adds another such
  pass. Why the router repeats the whole block was not looked
  into in its sources.
- `signoff/dfu.toml`'s `rtl` check proves 20,704 of its 20,707 compare
  points, and three (`normalize.partial_carry_q[318]`, `[334]` and `[350]`)
  rest on 20,000 random cycles.

CI: `.ci/run` passed on a clean clone of commit 10c0526 with an empty HOME
and `NUM_CORES=4` in 12 minutes on r15's machine, printing 5 passed, 0
failed (model tests, the own checks' tests, design, bench, coverage and
mutants, the flow through global placement with its checks, and the early
sign-off run); the commits after it change only documents and run records.
It passed the same way on commit f70ab32, the release 1.1 commit, in 12
minutes on the same machine, and earlier on commits a21ece2, 74ddb33,
4022624 (22 to 26 minutes) and e443691, 2d1ef29, 795cc53 and e3edb40 on the
earlier machine (`NUM_CORES=8` for e443691, 4 for the rest). The clones had
no lock beside them, so sign-off's `lock` check was not applicable there. No
[[fault]] is listed, so the `faults` check is N/A.

Known weaknesses:

- Hold margins are thin: +7.2 ps at FF in the base revision of r14 and r15, on the
  repack's link from `pack.transport_word[86]` into `pack.wr_data_a[86]`
  (r12 +8.4 ps on the scan link from `normalize.g_group_size[7].value[6]`
  into `pack.wr_data_a[71]`, r7 +7.3 ps on the issue inputs, r10 +4.1 ps).
  The ECO revision's worst hold is on the same link, +7.08 ps against the
  base's +7.20 ps. The 0.12 ps between them was not traced. The ECO's own
  nets are not on that path.
- Mutant 28 of the draw `--seed 2` (a digit count under a carry) is proved
  equal at the ports in every functional cycle after a reset
  (`make formal-digits`, `make formal-top-group`), with scan off and at
  G = 2 only. In a scan capture it can show. Sign-off's own draw still counts
  it as a survivor. Mutant 109 (the AHB link flop set early) is proved equal
  at every port in functional operation (`make formal-link`).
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
`make timing-report-final` (setup at SS and hold at SS and FF by path group,
under the func mode of sign-off, with the scan enable held at 0),
`make clock-report-final` (clock arrival at the port registers),
`make picture-final`, `make congestion-picture`.
