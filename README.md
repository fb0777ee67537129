# Caracas-SSI

Caracas-SSI is the segment store interleaver of a long-vector core's store
unit. It takes the field registers of a vector segment store (up to eight
2,048-bit registers of 8- to 64-bit elements) one 64-byte beat at a time,
scatters the bytes through a 64-lane crossbar into a transpose buffer of 16
two-port 64 x 64 SRAMs, and offers the store queue whole 64-byte lines in
element order, with byte enables, fault squash and completions. It is one flat
ASAP7 block, top module `ssi`, at 937.5 ps (1.0667 GHz), with every port on
the south edge.

![Routed layout of run route-18 (route-12's detailed route with the ECO stage's repair, incremental route and swaps), the current RTL](runs/route-18-routed.png)

The block is **not signed off**. The last whole `signoff run signoff/ssi.toml
--record` ran on run `route-2` (`runs/route-2.rst`), the RTL frozen with the
outline of 350.460 x 142.830 um, and ended `SIGNOFF FAIL` with 19 checks
passing and 9 open. The current RTL (commit `671df55`) has since been taken to
final databases (runs `route-10` to `route-18`) and `signoff` has run on
them in check groups (`signoff run --only`), not as one whole run and not
from a clean checkout; `signoff/pending` carries the figures of those
groups, and `runs/signoff.csv` the figures that route-18's groups recorded
(`--record`). The figures below come from run `route-18` (route-12's detailed
route, flow of commit `5781a11`, with the ECO stage's repair of commit
`4a0ae4e`: drivers stepped up and long nets split on extracted wires, hold
and setup repair, an incremental route of the changed nets, and
threshold-voltage swaps) unless a row names another run.

The RTL has since been revised where the plan's data flow and the runs asked
for it (plan, RTL freeze). The crossbar is decoded in each bank column from a
go bit and a 4-bit bank index a lane, in place of 1,536 wires of one-hot hits
broadcast across the die, and each column's byte selection is factored by lane
phase: the eight lanes of a phase share its byte slot, so the column ORs each
phase's granted lanes and each byte slot picks among the eight phases, an
eighth of the lane-slot terms of the first column form
(`scripts/crossbar_equiv.sh` proves the two equal). The read data are selected
per line word from a west and an east half and registered by themselves. The
sequencer counts the passes of each beat a cycle ahead, so every clock gate
enable leaves a flop. Registers that synthesis merged or found constant are no
longer written. The ready and acknowledge outputs leave registers cleared from
`rst_n` itself, with no path from `rst_n` to a pin. After run `route-6` the
sequencer's walk was shortened: each lane's offset is loaded once a store, and
the walk registers each beat's row banks and touched words, so D1 no longer
selects among 32 modes in every lane and the pass count starts from
registers (`make logic-depth`, zero-wire slack of the sequencer from -33.7 ps
to +246.0 ps, plan, Walk and lane decode). After runs `route-8` and `route-9`
every clock gate keeps its own copy of the registered reset for its enable, the
beat buffer and the drain's read, window and word gates are enabled from
registers only, and stage D2 takes each bank's rows of a beat in order from
the walk stage, so a lane's grant is local to it (plan, Reset, Clocking and
Write schedule). Bench, coverage and mutants pass on it, with the same bench
figures, and it synthesizes to 94,913 cells (run `route-10`).

The layout of the current RTL is closed but for slew on 52 pins. Run
`route-12` (`runs/route-12.rst`) took route-10's placement through the tree,
with far clock sinks moved to a near leaf and the register file clocks hung up
to six tree levels up, a global route with a bounded timing repair aiming
60 ps above zero and delay cells for the hold endpoints it leaves (no
overflow, 35.85% of the capacity), and a detailed route that converged to no
violation in eight passes (2 h 8 min at 10 threads, 44.8 GB peak). Runs
`route-14` to `route-17` kept that route with threshold-voltage swaps only,
and missed the slew limit on 485 pins at SS, on long select nets that the
repair at global route had judged with estimated wires. Route-18
(`runs/route-18.rst`) runs the ECO stage's repair on it without
`repair_design`: 132 drivers step up to a stronger cell of their family and
75 nets are split, each judged on the extracted wires to 10% under the
limit, 301 buffers repair hold, and the nets of the changed cells are routed
again incrementally (clean in five passes, 1 h 9 min at 10 threads, 45.9 GB
peak); a second pass of swaps then sets the clock window and hold. On its
final database `signoff` passes slack (setup and hold at SS, TT and FF in
`func` and `shift`), clocks (every port register within 37.6 ps of the
mean arrival at SS, TT and FF against 46.875 ps), sdc, constrained, exceptions,
placement, grid, macros, size,
structure, equiv, rtl, crossings, gatesim, bench, coverage, mutants, design,
DRC, LVS, power, ir, routing, parasitics, corners and rebuilt (on its
views). It misses the slew limit on 52 pins at SS (20 at TT, 54 at FF),
worst 0.463 ns at the input of a split buffer, and the throughput goal
(goals, run with bench and placement). A second round of the repair with
the split buffers half way to their loads (route-19) was stopped in its
route's first pass at 4.1 million violations with the memory full, and
the same round with the buffers at the centre (route-20) as well.
Faults had nothing to plant (no `[[fault]]` is listed); record renewed the
figures of each group it ran with (`runs/signoff.csv`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, SS setup | 937.5 ps, WNS >= 0 | met at SS, TT and FF in `func` and `shift`, worst +4.6 ps at SS, +117.5 ps at TT, +173.2 ps at FF (route-17: +0.8 ps; route-12: +0.5 ps; route-11: -24.2 ps on 1 endpoint; route-10: -105.3 ps on 6; route-2: -361.7 ps) | route-18, `signoff` slack |
| hold, SS and FF | WNS >= 0 | met at SS, TT and FF, worst +0.9 ps at FF, +12.5 ps at TT, +21.7 ps at SS (route-17: +0.1 ps at FF; route-16: -0.35 ps at FF on 1 endpoint; route-12: -0.8 ps at FF on 4 endpoints; route-10: -26.8 ps on 37; route-2: -292.4 ps) | route-18, `signoff` slack |
| port budgets | locked budgets | every `func` margin of the timing model positive, the tightest 27.8 ps of hold on `rb_data` at FF; no arc from `rst_n` to a pin; `scan_en` 211.5 ps of setup and 6.8 ps of hold margin in `shift` | route-18 views, `scripts/views/budgets.py` |
| clocks window | port registers within 46.9 ps of the mean arrival | all 2,246 within at SS (36.6 ps, `ln_data[129]`), TT (35.5 ps) and FF (37.6 ps, `bank_row[55]`) (route-17: 46.7 ps at FF; route-14: 1 over at TT, 2 at FF up to 50.7 ps; route-12: 28 over at SS up to 67.4 ps; route-2: 413 over, up to 101.3 ps) | route-18, `signoff` clocks |
| throughput rule | 100% (`bench_throughput_pct`) | 85.3% | bench `test=workload` |
| line offered by t+8 | <= 8 (`bench_line_latency_max`) | 8 | bench `test=workload`, `test=banks` |
| line wait with port queueing | reported | 18 | bench `test=workload` |
| cells | planned 125,000 (size check 187,500) | 94,913 at synthesis | route-10 (current RTL) |
| utilization at RTL freeze | 46% | 45.9% at the floorplan at RTL freeze; the current RTL fills 33.60% of the frozen core | place-1; route-10, `make check-floorplan` |
| SLVT share | <= 35% of cells | 11.2% of logic cells on the final database (11,788 of 105,533) | route-18, `make check-floorplan` |
| scan | chains of at most 600 flops | 24 chains of 581 or 582 flops (13,957 flops), each flushed in simulation of the final netlist | route-18, `make scan-sim` |
| static IR drop | <= 3% per rail | 1.13% (VDD) and 2.22% (VSS) at 174.0 mW on the workload, passes (route-2: 7.61% and 8.08%) | route-18, `signoff` ir and power |
| global route | no overflow | none after twelve iterations and the repair, 35.85% of the capacity (route-2: 3,487 edges after five) | route-12 |
| DRC, LVS | kit deck clean; LVS clean | DRC: the kit's deck on 108 of the die's 540 windows, no judged marker (3 of 3 items; 68,137 markers in 15 rules that stock blocks break too are not judged); LVS: traced metal matches, no short or open (7 of 7; the kit has no LVS deck) | route-18, `signoff` drc and lvs (route-17: the same) |
| detailed route | no violation | none by the router after eight passes (route-12: 2 h 8 min at 10 threads, 44.8 GB peak) and after five passes of route-18's incremental route of the repaired nets (1 h 9 min at 10 threads, 45.9 GB peak), 1.437 m of wire; the `signoff` routing check passes on route-18 (5 of 5 items) (route-2: 206,998 after the first pass) | route-12, route-18 `signoff` routing |
| clock slew | 60 ps at TT; Liberty and SDC limits | clock pins pass, worst 38.6 ps at TT; 52 data pins over the 0.32 ns slew limit at SS (20 at TT, 54 at FF), worst 0.463 ns; every port buffered (route-17: 485 pins; route-11: 413) | route-18, `signoff` clocks and electrical |

Figures that rest on the SRAM's typical-only view are estimates. The literal
reading of the t+8 target (every line of a beat by t+8) can't be met by any
design with one line port: a beat that finishes k lines sends the last one at
t+8+(k-1). The specification states both bounds, and `line_latency_max` covers
lines not held by a credit, a bank conflict or an older line.

Known misses, with figures in `signoff/pending` and the plan:

* Slew: 52 data pins exceed the 0.32 ns limit at SS on route-18 (20 at TT,
  54 at FF), worst 0.463 ns, against 485 on route-17. Four attempts: the
  repair ECO's incremental route of route-12 stopped with DRT-1231 at a scan
  input (route-12); the whole route of the repaired database lost setup
  through 97 HB1xp67 long-wire buffers taken without a dont-use list
  (route-13) and, with the list, through BUFx2 long-wire buffers that
  `repair_design` placed judging the nets it makes with wire load models
  (route-15, 329 pins left); route-18 left `repair_design` out, stepped
  drivers up and split nets on the extracted wires, and routed the changed
  nets incrementally (the DRT-1231 pin's net routed again with them). What
  is left: the inputs of split buffers, which stand at their far loads'
  centre at the end of a long wire from the driver; near loads of split
  nets; scan inputs behind a flop's QN over a long wire (no stronger scan
  flop is outside the dont-use list); hold buffers on long wires; and, at FF
  only, loads of BUFx24 drivers that the step-up chose (among them 15 of
  the 48 loads of `net21541`). A second round of
  the repair on route-18 with the split buffers half way (route-19,
  `SSI_ECO_REPAIR_ROUNDS=2`) was stopped in its route's first pass at 4.1
  million violations with the memory full, and so was the same round with
  the buffers at the centre (route-20, the router at 48 GB at 20% of the
  first pass). A diagnostic incremental route of route-18's database with
  wires stripped but no repair ran as route-18's did, so the failure comes
  with the second round's repair; which of its changes sets it off has not
  been found (`runs/route-19.rst`).
* Clocks: met on route-18 at SS, TT and FF, within 37.6 ps of the mean
  (route-17: 46.7 ps at FF). Route-14's window step timed the
  slow corner's late arrival only and left `bank_row[55]` 47.2 ps after the
  mean at TT and 50.7 ps at FF; the step now takes both corners as the check
  does. The late branches were the line port's clock gate copies (ICGx1
  cells behind CTS delay buffers) and one free leaf, which come 51 to 57 ps
  later with extracted wires than with placement parasitics
  (`make clock-spread`).
* Hold and setup are met at every corner on route-18, with little margin:
  setup +4.6 ps at SS and hold +0.9 ps at FF. Any new route moves them, and
  the ECO stage's swaps have to run again on it (route-16 missed hold by
  0.35 ps at FF after a clock window step; the stage now also slows the
  launching register's clock where that keeps setup and the window).
* RTL against the final netlist (`signoff` rtl): route-2 left 5,067 of 14,962
  registers not proved equal, because synthesis merged or dropped registers the
  check can't pair. On route-10's final database the check passes: every
  compare point is proved but 107 of 45,005 (`cursor_map` bits of the line
  drain), which rest on 20,000 random cycles, so its row is no longer pending.
* Whole sign-off: `make signoff` has not run from a clean checkout. Its flow
  steps took about 3 h 45 min on route-12's stages (synthesis 7 min, global
  placement 14 min, the tree 13 min, global route 51 min, detailed route
  2 h 11 min at 10 threads, from the flow's logs) and the ECO stage about
  1 h 30 min on route-18, before the views and the whole `signoff run`; it
  has not fitted in one working session beside the runs above.
* Throughput: 85.3% against 100% in the workload. The model now evaluates the
  write mechanisms cycle by cycle (`python3 model/ssi_model.py mechanisms`,
  plan, Throughput and bank map). Write combining alone meets no more cases
  (49 of 120) than today, because partial words still need a crossbar slot to
  reach their staging entry. Combining with beat overlap and half-word
  delivery meets 106 of 120 at about 31,000 to 45,000 cells, and only byte
  delivery meets all 120 (1,176 wires at the centre cut, where about 600
  tracks are left). None of them is in the RTL yet, and the plan lists what
  the chosen one still leaves open (the flush rule against the t+8 bound).
* Size: 94,913 cells at synthesis against the planned 125,000; the locked
  planned size stays as it is.
* Mutants survive the bench (the mutants check passes). On the current RTL the
  draw leaves four, and by our reading no test at the pins can see any of
  them. Mutant 16 removes the grant term of lane 62 in bank 1, row 0, which no
  legal store uses. Lane 62 lies at least 62 bytes past the beat's first byte,
  so in the beat's first row it sits in bank 7 or higher, and the stores with
  skew 1 put it in a later row. `python3 tests/grant_terms.py lane 62 1 0`
  takes every store shape through the model's bank map and finds the term in
  none of 188,630 distinct beats, and a copy of the RTL without the term
  passes all twelve bench tests built with Verilator `--assert`. Of the 3,568
  grant terms the sequencer builds, 286 are used by no legal store
  (`grant_terms.py summary`), so a draw that removes one of them survives.
  Mutant 14 keeps bank 9's row 4 in `pass_rest` after its pass, so bank 9
  writes the same bytes to that row again in every later pass of the beat and
  in idle cycles until the next beat loads. The `banks` run drives it with
  full register stores of E = 2, nf = 7 (`grant_terms.py rest 9 4`). In a copy
  of the RTL with this mutation, the bench built with `--assert` fails the
  sequencer's assertions that no lane is granted twice and none outside a pass
  in five of the twelve tests (88 times in `test=banks`), and every test
  passes at the pins. The mutants run takes the RTL without its assertions.
  Mutant 6 holds bank 3's write gate open, so the write registers also load in
  cycles where `write_q` is low and the SRAM ignores them. Mutant 104 sets
  mask entry 51 in E = 8 stores, whose elements end at 31, and every store
  that reads entry 51 writes it first from its own field 0 beat. The arguments
  for 6 and 104 are reasoning, not a proof.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`ssi.sv` is the top) |
| `tb/` | self-checking testbench `ssi_tb.sv`, SRAM model in `tb/models/` |
| `model/` | Python reference model and bank-map search, Murphi models in `model/murphi/` |
| `tests/` | model self-test, model vectors in `tests/cases/`, four-state reset check in `tests/reset/`, scan shift check in `tests/scan/`, search of the D2 grant terms |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and our own floorplan, macro, pin, grid and scan scripts |
| `scripts/` | CI script, placement checks and reports |
| `signoff/` | sign-off configuration; `ssi.limits.toml` holds the specification's limits |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | generated hand-off views: LEF abstract, Liberty models at SS, TT and FF, pin order table |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3.11 and, for `make model`, the Debian package
`rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs, ending in a passed/failed count |
| `make bench` | `signoff run signoff/ssi.toml --only lock,design,bench,coverage,mutants` |
| `make model-check` | reference model self-test, ring check and the D2 grant term search |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make place-repair` | flow stages, databases in `build/flow/results/asap7/ssi/base/` |
| `make ci-place` | flow through global placement with its constraint, macro and supply checks |
| `make reset-sim` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make cts`, `make route`, `make final` | clock tree, routing, final database and GDS |
| `make eco` | ECO on the routed database, run by `make final`: threshold-voltage swaps (`flow/eco.tcl`: a clock window step at the slow and the fast corner, setup and hold passes on the data cells, then capture and launch clock steps for hold on the clock cells), the repair (`flow/eco_repair.tcl`: drivers stepped up and long nets split on extracted wires, hold and setup repair, the clock step), an incremental route of the changed nets (`flow/eco_route.sh`, `flow/eco_route.tcl`) and the swaps again; `SSI_ECO_REPAIR=0` gives the swaps alone (route-17), `SSI_ECO_ROUTE_ALL=1` a whole route (route-15) |
| `make scan-sim` | scan shift simulation of every chain (`NETLIST=`, default the final netlist) |
| `make congestion` | short global route of a placed database with its congestion report (`ODB=`, `PNG=`) |
| `make grid-drop` | static drop at VDD of a grid script (`GRID=`) rebuilt on a database (`GRID_ODB=`) |
| `make clock-spread` | port register clock arrivals from the mean, extracted and estimated, by clock branch (`SPREAD_ODB=`, `SPREAD_SPEF=`) |
| `make wire-budget` | length and wires at the centre cut and the inner bank pairs by class of net (`WIRE_ODB=`) |
| `make views` | hand-off views from the final database (`VIEWS_ODB=`) into `build/views/`; `make views-faults` shows each generator stopping on a bad input |
| `make signoff` | everything from the RTL to GDS and the hand-off views, then the whole `signoff run` and the scan, reset and layout checks |

`build/` is a scratch folder, and every result in it is rebuilt by `make` from
the committed files.

CI (`.ci/run`, which calls `make ci`) runs the model checks, synthesis and
global placement without the routability-driven and timing-driven passes
(none of the placement checks needs them), the four-state reset simulation
beside the placement, `signoff run --early` and the floorplan check. Beside
all of them, bench, coverage and mutants run as three `signoff run --only
lock,design,<check>` runs of their own. The model checks include the D2 grant
term search. Each step prints its seconds. On a clean clone of commit
`b6a6b73` at 8 threads, with the timing-driven placement, it passed 9 of 9 in
26 minutes (placement 1,035 s of it). On a clean clone of commit `845362e`,
without it, it passed 9 of 9 in 36 minutes at 8 threads with an empty HOME,
on a machine that was also running route-14's eight `signoff` groups and
views: model 39 s, synthesis 997 s, placement 1,002 s, early 157 s, floorplan
5 s, bench 1,245 s, coverage 1,535 s and mutants 1,508 s. On a clean clone of
commit `011cefc`, alone on the machine at 8 threads with an empty HOME, it
passed 9 of 9 in 17 minutes, within its 20-minute aim: model 21 s, synthesis
435 s, placement 426 s, early 174 s, floorplan 4 s, bench 421 s, coverage
495 s and mutants 646 s. On a clean clone of commit `ef2bbb5` at 8 threads
with an empty HOME, beside one of route-18's `signoff` groups, it passed 9 of
9 in 16 minutes: model 18 s, synthesis 367 s, placement 401 s, early 172 s,
floorplan 7 s, bench 345 s, coverage 414 s and mutants 542 s. On a clean
clone of commit `6c8c166` (the Makefile's `eco` target in its final form),
alone on the machine but for a database preparation, it passed 9 of 9 in 19
minutes: model 24 s, synthesis 431 s, placement 468 s, early 215 s,
floorplan 8 s, bench 426 s, coverage 522 s and mutants 662 s. Later commits
change documents and records only.
