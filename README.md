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
clocked only in a cycle in which it reads or writes. During a core reset the
AHB slave answers ERROR without waiting for the reset to end, and an issue
held through the reset keeps the wakeups of its wait.

![Routed layout of dfu, runs r17 and r18](runs/dfu_final.png)

Routed layout of the base revision in runs r17 and r18, cells coloured by unit (dark:
macros and their tie cells; red: issue queue; orange: register file
channels; yellow: unpack; green: array; blue: normalizer; purple: rounder;
pink: repack; cyan: AHB and registers). Cells without a unit in their name
take the unit that most of their connected cells have, and 0.2% keep none
and are grey. The global-route congestion of the same run is in
`runs/dfu_congestion.png`. Both pictures come from r17's `make pictures`,
and r18's wrote the same bytes.

Release 2.0 gates the register file's macro clocks, which brings the
workload power at SS from 120.9 mW to 47.5 mW (estimate), mends two faults
of the core reset (DR-17, DR-18) and hands off constraints that a timer
reads with nothing else. Release 2.0 is made at commit 25c96c5 by run r18
(`runs/r18-release-2.0.rst`): one `make -j2 signoff NUM_CORES=8` in a fresh
clone of that commit with an empty build folder, which passed every step
with SIGNOFF PASS for the base revision (29 checks) and the rounding-mode
ECO revision (30 checks), `record` included, and `make handoff
handoff-rounding` after it. Its layouts are those of run r17
(`runs/r17-core-reset.rst`), which laid out the same RTL (commit 11a414d)
and whose figures, recorded by `signoff run --record`, `runs/signoff.csv`
holds: the final databases of both runs give the same DEF, byte for byte,
and sign-off gave the same figures. Release 1.1 stays
buildable at commit f70ab32 (run r15, `runs/r15-release.rst`,
doc/release-1.1.rst), and release 1.0 at commit 90c6d76. No ECO script or
patch of an earlier layout is left that the present layout does not use.

## Targets and measured results

Every figure below comes from the release run r18 at commit 25c96c5
(sections 2 and 3 of its record), which gave the same figures as run r17
(section 4 of r17's record), with run r16's figures in parentheses. The base
revision is the layout after the scripted repair stage, and the ECO
revision is the rounding ECO on that layout.
Power, IR drop and every path through a macro rest on the macros'
typical-only model and are estimates.

| Target | Limit | Base revision | ECO revision | Source |
|---|---|---|---|---|
| Multiplier groups per pass | 2 to 4 | 2 | 2 | bench `test=workload` |
| Cycles per multiply x groups | at most 12 | 6 x 2 = 12 | 6 x 2 = 12 | bench `test=workload` |
| Grant to write-back less passes | at most 14 | 19 - 6 = 13 | 19 - 6 = 13 | bench `test=workload` |
| Power at SS, workload | at most 55 mW | 47.5 mW, 38.6 mW of it in the macros (47.6, 38.6), estimate | 47.5 mW (47.6), estimate | sign-off `power`, `goals` |
| Core clock, setup at SS, func | 1111 ps, slack >= 0 | +19.6 ps (+13.6); TT +121.7 ps, FF +174.5 ps | +19.8 ps (+14.1); TT +121.7 ps, FF +174.5 ps | sign-off `slack` |
| Hold at SS, TT and FF, both modes | slack >= 0 | +3.5 ps at FF (+3.8); SS +16.0 ps, TT +10.5 ps | +3.0 ps at FF (+3.8); SS +15.3 ps, TT +10.0 ps | sign-off `slack` |
| Shift mode, 100 MHz, setup | slack >= 0 | +4,364 ps at SS (+4,405) | +4,364 ps at SS (+4,405) | sign-off `slack` |
| Port registers near the mean clock arrival | 5% of the period (55.6 ps) | 25.1 ps (25.7), insertion 275 ps at SS | 25.5 ps (25.7) | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 30.1 ps (24.5) | 30.1 ps (24.5) | sign-off `clocks` |
| Slew, capacitance | Liberty, 320 ps | met at SS, TT and FF (worst 301 ps) | met at SS, TT and FF (worst 301 ps) | sign-off `electrical` |
| Placed cells | about 50,000 | 52,404 (46,513 logic cells); 1,575 hold buffers (1,780) | 52,411 standard cells (46,563 logic cells) | sign-off `placement`, `size` |
| Outline | about 1.6:1, 52% at start | 177.506 x 112.561 um die (19,980 um2), 1.58:1, 52.1% | same outline | `make check-layout`, doc/spec.rst section 5.1 |
| Routing layers | M1 to M7 | M2 to M7, no router or deck violation | M2 to M7, no router or deck violation | sign-off `routing`, `drc` |
| SLVT share | at most 32% | 4.5% (2,380 of 52,404 standard cells) | 4.6% (2,385 of 52,411) | `make check-layout` |
| Static IR drop at SS, 2 mW per macro | 3% (18.9 mV) | 4.4 mV, 0.7% (4.4 mV), estimate | 4.4 mV, 0.7%, estimate | sign-off `ir` |
| Coverage of lines and branches | 90% | 100% (574 lines, 199 branches) | 100% (576 lines, 201 branches) | sign-off `coverage` |
| Mutants, default draw | 85%, 70% in control | 28 of 30, 20 of 20 (survivors 4 and 5 answered) | 28 of 30, 20 of 20 | sign-off `mutants` (`runs/mutants.rst`) |
| Equivalence, RTL match, crossings, gate-level bench | pass | pass | pass, against the patched RTL | sign-off `equiv`, `rtl`, `crossings`, `gatesim` |
| ECO: instances added or moved, new flops, frozen macros and clock tree | at most 300, at most 4 | n/a | 20 added or moved (13 removed), no flop; macros, clock tree, pins and outline unchanged | sign-off `frozen`, `goals` |
| Scan chains shifted, no unknown output after reset | pass | 8 chains, 6,005 flops; no unknown output | 8 chains, 6,005 flops; no unknown output | `make check-scan`, `make check-xprop` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | `make -j2 signoff`, r18 at 25c96c5 |


The scan, reset and layout rows come from the steps of r18's make run at
commit 25c96c5, which gave the same results as both make runs of r17.

## Status

RTL freeze was declared at commit f596096 on the RTL of commit 2b11706.
Two RTL changes followed it: the macro clock gates (commit 0cdca3b), made
for power with r15's power figure as its reason, and the core reset fixes
of DR-17 and DR-18 (commit 11a414d). The outline is sized from the
synthesized area at 52% utilization and is 177.506 x 112.561 um, within
the outline goal.

Closed: the specification, interface, design review (DR-1 to DR-18) and
integration documents; the reference model and vectors; the RTL at G = 2
with clock gating of the registers and of the macros, and scan ports; the
bench (twelve runs, all passing, 100% line and branch coverage, a scan
capture phase that sees 45 of the 48 clock gates with a functional test
enable, and core reset cases for an AHB access in a long reset and an issue
held through a short one); the same twelve runs at G = 4
(`make bench-g4`, in CI); the port-trace comparisons against the first
verified RTL (commit 905931c), against the RTL frozen before the macro
gates (commit 2b11706, every run matching in every cycle but
`+test=core_reset`, which differs from its first reset case that the fixes
change) and between RTL and netlists, with the check that each issue into
an empty queue gets its read clock (`make traces`, `runs/traces.rst`); the
answers to the mutation survivors (`make mutant-answers`,
`runs/mutants.rst`); the mode constraints; the flow from synthesis to GDS
with scan, clock tree, routing and a scripted repair stage on the routed
database; the rounding-mode ECO stage; the project's scan, reset and layout
checks; the hand-off views with plain SDC of each mode and corner, timed
against sign-off (`make handoff`, `make handoff-rounding`); the layout and
congestion pictures; releases 1.0, 1.1 and 2.0.

Run r17 laid out the core reset fixes from a clean clone of commit 11a414d.
Its first make run failed only sign-off's `record` check in each revision,
on the wire length, 2.05% below r16's against the 2% allowed, and `signoff
run --record` then recorded its figures in `runs/signoff.csv` (SIGNOFF
PASS in both revisions). The release run r18 made one `make -j2 signoff
NUM_CORES=8 SIGNOFF_JOBS=6` of 148 minutes in a fresh clone of commit
25c96c5 with an empty build folder. Every step passed at that one commit,
`record` included (SIGNOFF PASS, 29 checks for the base revision and 30 for
the ECO revision), and its final databases give the same DEF as r17's.
`make handoff handoff-rounding` then built the views of both revisions in
the same clone, and both `check_views.py` and `check_view_timing.py`
passed on each, every port group of the plain SDC views reading sign-off's
slack in both modes at SS and FF (the record, section 3). That closes
DR-16.

No target of the table is missed, so `tb/pending` lists nothing and there
is no `signoff/pending`. The items below are open without a miss.

Open:

- Each change on the routed database is routed as a full pass of the
  router over the block (about 25 minutes at 8 threads). In that pass the
  router can stop with `DRT-1231` on a pin that the change did not touch.
  The stage then runs again in a new session started by make, with the
  nets of the named pins routed again, up to four attempts. In r17 and r18
  the repair stage routed clean in its first attempt and the ECO stage in
  its second; r16's repair stage needed three. Why the router repeats the whole
  block was not looked into in its sources.
- Sign-off's `rtl` check proves the next states of all but 3 of 6,048
  registers, and `normalize.partial_carry_q[318]`, `[334]` and `[350]`
  rest on 64 random runs of 20,000 cycles, as in release 1.1.
- Why r17's tree stage needed 1,575 hold buffers where r16's needed 1,780,
  and why the clock-pin slew at TT rose from 24.5 to 30.1 ps, was not
  traced.
- `make bench-g4` runs the bench at G = 4 on the RTL only. No layout is
  made at G = 4.

CI: `.ci/run` passed on a clean clone of commit 22077b9 with an empty HOME
and `NUM_CORES=4` in 14.7 minutes (6 passed, 0 failed: model tests, the own
checks' tests, design, bench, coverage and mutants, the bench at G = 4, the
flow through global placement with its checks, and the early sign-off run),
as it had on b0b3c2c and bd1c524. The clone had no lock beside it, so
sign-off's `lock` check was not applicable there. No [[fault]] is listed, so
the `faults` check is N/A. The commits after 22077b9 change only the README.

Known weaknesses:

- Hold margins are thin: +3.5 ps at FF in the base revision and +3.0 ps in
  the ECO revision of r17 and r18, on the repack's link from
  `pack.transport_word[10]` into `pack.wr_data_a[10]`, where r16 had +3.8
  ps on the load input port paths and release 1.1 +7.2 ps.
- The bench's random core now holds a waiting issue through a core reset,
  as the interface requires, and its default draw reaches an issue held
  through a reset with a kept wakeup twice in `+test=core_reset`. The other
  runs have no core reset.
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
- An AHB access that meets a core reset can have one wait state more than
  the bound of the Interface, section 4, as its section 3.1 gives. The
  bench checks the handshake time only away from a core reset, and in the
  long-reset case against the bound of section 4.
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
lock,design,bench,coverage,mutants`, the bench's twelve runs at G = 4
(`make bench-g4`), the flow through global placement with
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
(commit 2b11706, which must match in every cycle of every run but the
core reset run, whose listed difference the reset fixes make), the present RTL with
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
