# Caracas-SSI

Caracas-SSI is the segment store interleaver of a long-vector core's store
unit. It takes the field registers of a vector segment store (up to eight
2,048-bit registers of 8- to 64-bit elements) one 64-byte beat at a time,
scatters the bytes through a 64-lane crossbar into a transpose buffer of 16
two-port 64 x 64 SRAMs, and offers the store queue whole 64-byte lines in
element order, with byte enables, fault squash and completions. It is one flat
ASAP7 block, top module `ssi`, at 937.5 ps (1.0667 GHz), with every port on
the south edge.

![Routed layout of run route-21, the current RTL](runs/route-21-routed.png)

The block is **not signed off**. The current RTL (commit `a7f05a9`) mends
four defects at the ports: a credit is judged by the sent-line queue, STATUS
reads idle only while no store is held anywhere, a beat is taken only once
its store has left preparation (so its line meets `t + 8` from the later of
the beat and its descriptor), and the store table holds sixteen stores, with
the drain's wide fields in an eight-entry table freed when a store drains,
so one-beat stores run at one a cycle. Mode `shift` times `scan_en`, and the
flow delays its tree at the root for hold.

Run `route-21` (`runs/route-21.rst`) took this RTL from synthesis to a final
database: no overflow at global route, a detailed route with no violation,
and the ECO stage's threshold-voltage swaps, but not its repair of slew.
`signoff` ran on it in check groups (`signoff run --only`), not as one whole
run and not from a clean checkout, and `runs/signoff.csv` holds the figures
that four of those groups recorded (`--record`). Routing, DRC, LVS, power, ir, rtl, equiv, structure, gatesim,
sdc, constrained and exceptions pass, and so do the scan shift and four-state
reset simulations and the floorplan check (open only on the die's aspect).
Setup and hold are met in `func` at SS, TT and FF, and hold in `shift`.
Setup in `shift` misses by 145.8 ps at SS on the `scan_en` paths, one port
register is outside the clock window at TT and FF, and 566 pins are over
the slew limit at SS. The hand-off views in `views/` were built from
route-21's final database (`make views VIEWS_RUN=route-21`) and are not
signed off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, SS setup | 937.5 ps, WNS >= 0 | `func`: met at SS (+2.5 ps), TT (+97.2 ps) and FF (+138.1 ps); `shift`: -145.8 ps at SS on 94 `scan_en` endpoints (a miss), +511.3 ps at TT, +883.1 ps at FF | route-21, `signoff` slack |
| hold, SS and FF | WNS >= 0 | met at SS (+0.9 ps), TT (+3.9 ps) and FF (+1.5 ps) in both modes | route-21, `signoff` slack |
| `scan_en` in `shift` | setup and hold with 5% OCV | hold +58.0 ps at FF and +149.3 ps at SS; setup -145.8 ps at SS (a miss), through a serial chain of 37 buffers of 2.2 ns | route-21, `signoff` slack and a query of mode `shift` on the final database |
| port budgets | locked budgets | every `func` margin of the timing model positive, the tightest 30.3 ps of hold on `rb_data` at FF (the views script, without the derates); no arc from `rst_n` to a pin | route-21 views, `scripts/views/budgets.py` |
| clocks window | port registers within 46.9 ps of the mean arrival | within at SS (43.1 ps); one register over at TT (51.3 ps) and FF (58.4 ps), `u_sequencer.bank_row[75]` (a miss) | route-21, `signoff` clocks |
| throughput rule | 100% (`bench_throughput_pct`) | 85.5% (a miss) | bench `test=workload` |
| line offered by t+8 | <= 8 (`bench_line_latency_max`), t the later of the beat's and its descriptor's acceptance | 8, one-beat stores with the beat offered from six cycles before to six after its descriptor included | bench `test=workload`, `test=banks` |
| one-beat stores | one beat a cycle | one beat a cycle over 40 stores, with credits back one and two cycles after each line | bench `test=workload` |
| cells | planned 125,000 (size check 187,500) | 98,440 at synthesis | route-21 |
| utilization at RTL freeze | 46% | 45.9% at the floorplan at RTL freeze; the current RTL fills 34.33% of the frozen core, 41.81% placed on the final database | place-1; route-21, `make check-floorplan` |
| die aspect | 2.5:1 rectangle | 2.454:1 (350.460 x 142.830 um, a miss; the core is 2.5:1 inside a 2.16 um margin) | `make check-floorplan` |
| SLVT share | <= 35% of cells | 11.2% of logic cells on the final database (12,234 of 109,085) | route-21, `make check-floorplan` |
| scan | chains of at most 600 flops | 24 chains of 597 or 598 flops (14,329 flops); each flushed in simulation of the final netlist | route-21, `make check-floorplan`, `make scan-sim` |
| static IR drop | <= 3% per rail | 1.13% (VDD) and 2.21% (VSS) at 169.1 mW on the workload, an estimate (the SRAM view is typical only) | route-21, `signoff` ir and power |
| global route | no overflow | route-21: none, 36.77% of the capacity | route-21 |
| DRC, LVS | kit deck clean; LVS clean | LVS: traced metal matches (7 of 7); DRC: the kit's deck on 108 of the 540 windows finds no judged marker (3 of 3; 67,809 markers in 14 rules that stock blocks break too are not judged) | route-21, `signoff` lvs and drc |
| detailed route | no violation | none after eight passes (1 h 10 min at 10 threads, 46.8 GB peak), 1.474 m of wire; the `signoff` routing check passes (5 of 5) | route-21, `signoff` routing |
| clock slew | 60 ps at TT; Liberty and SDC limits | clock pins pass (40.0 ps at TT); 566 data pins over the 0.32 ns slew limit at SS (268 at TT, 241 at FF), a miss, without the repair ECO (route-18 with it: 52); one pin over its capacitance limit | route-21, `signoff` clocks and electrical |

Figures that rest on the SRAM's typical-only view are estimates. A beat that
finishes k lines sends the last one at t+8+(k-1), since the port takes one
line a cycle, and `line_latency_max` covers lines not held by a credit, a
bank conflict or an older line at the port.

## Misses

Each miss stands in `signoff/pending` with its figure.

* Layout of the current RTL: route-21 has a final database and views, but not
  the repair ECO or a whole `signoff run` (route-2's whole run took 4 h
  20 min); `make signoff` has not run on this RTL from a clean checkout.
* `scan_en` setup in `shift`: -145.8 ps at SS on 94 endpoints. The net reaches
  the scan enables through a serial chain of 37 BUFx16f load-splitting
  buffers that `repair_design` built (2.2 ns at SS), and the root delay cell
  for hold adds 233 ps. Hold from `scan_en` has 58.0 ps at FF. The flow now
  builds a balanced tree at the scan stitch (`flow/scan_enable_tree.tcl`,
  457 ps from the port on route-21's placed database), which no layout run has
  taken through the clock tree and route yet.
* Clocks: `u_sequencer.bank_row[75]` is 51.3 ps after the mean at TT and
  58.4 ps at FF, against 46.875 ps.
* Slew: 566 pins over the 0.32 ns limit at SS on route-21, which did not run
  the repair ECO. On route-18 the repair left 52 (at split buffer inputs at the
  end of long wires, near loads of split nets, scan inputs behind a flop's QN
  over a long wire, hold buffers on long wires and, at FF only, loads of
  BUFx24 drivers; `runs/route-18.rst` and `runs/route-19.rst`). One pin is
  over its capacitance limit, the root delay cell of `scan_en`.
* Die aspect: the frozen die is 2.454:1 against 2.5:1, because the flow sized
  the core at 2.5:1 and added its margin on every side. The outline is fixed
  since RTL freeze.
* Throughput: 85.5% against 100% in the workload, because beats are written
  in whole cycles and 71 of 120 cases touch more words than a pass can
  write. The model evaluates the write mechanisms cycle by cycle
  (`python3 model/ssi_model.py mechanisms`, plan, Throughput and bank map);
  none of them is in the RTL.
* Hold and setup margins are small (+2.5 ps setup at SS and +0.9 ps hold on
  route-21), and the repair ECO will move them.
* Mutants: the mutants check passes (27 of 30 over all modules, 19 of 20 in
  control logic) and leaves four survivors, which by our reading no test at the pins
  can see. Mutant 16 removes the grant term of one lane, bank and row that no
  legal store uses (`python3 tests/grant_terms.py summary` counts 286 such
  terms of 3,568). Mutant 14 keeps one row in `pass_rest` after its pass, so a
  bank writes the same bytes again; the sequencer's assertions catch it in a
  build with `--assert`, and the mutants run takes the RTL without them.
  Mutant 7 holds the reset copy of one bank's write gate in reset, which keeps
  the gate open, so the write registers also load in cycles where the SRAM ignores
  them. Mutant 103 makes every E = 8 mask write also write mask bit 51 of its
  drain entry, which only a smaller element size reads, and such a store
  writes that bit from its own field 0 beat before its line is picked. The
  arguments for 7 and 103 rest on reading the RTL and the mutated netlist, not
  on a proof.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`ssi.sv` is the top) |
| `tb/` | self-checking testbench `ssi_tb.sv`, SRAM model in `tb/models/` |
| `model/` | Python reference model and bank-map search, Murphi models in `model/murphi/` |
| `tests/` | model self-test, model vectors in `tests/cases/`, four-state reset check in `tests/reset/`, scan shift check in `tests/scan/`, search of the D2 grant terms |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and our own floorplan, macro, pin, grid, scan, clock and ECO scripts |
| `scripts/` | CI script, placement checks and reports |
| `signoff/` | sign-off configuration; `ssi.limits.toml` holds the specification's limits |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | generated hand-off views of route-21: LEF abstract, Liberty models at SS, TT and FF, pin order table |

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
| `make check-floorplan` | placed design against the floorplan and scan targets; a miss listed in `signoff/pending` under its own key prints OPEN |
| `make cts`, `make route`, `make final` | clock tree (with the `scan_en` root delay of `flow/scan_enable_hold.tcl`), routing, final database and GDS |
| `make eco` | ECO on the routed database, run by `make final`: threshold-voltage swaps (`flow/eco.tcl`), the repair (`flow/eco_repair.tcl`: drivers stepped up and long nets split on extracted wires, hold and setup repair, the clock step), an incremental route of the changed nets (`flow/eco_route.sh`, `flow/eco_route.tcl`) and the swaps again; `SSI_ECO_REPAIR=0` gives the swaps alone, `SSI_ECO_ROUTE_ALL=1` a whole route |
| `make scan-sim` | scan shift simulation of every chain (`NETLIST=`, default the final netlist) |
| `make congestion` | short global route of a placed database with its congestion report (`ODB=`, `PNG=`) |
| `make grid-drop` | static drop at VDD of a grid script (`GRID=`) rebuilt on a database (`GRID_ODB=`) |
| `make clock-spread` | port register clock arrivals from the mean, extracted and estimated, by clock branch (`SPREAD_ODB=`, `SPREAD_SPEF=`) |
| `make wire-budget` | length and wires at the centre cut and the inner bank pairs by class of net (`WIRE_ODB=`) |
| `make views` | hand-off views from the final database (`VIEWS_ODB=`) into `build/views/`; `make views-faults` shows each generator stopping on a bad input |
| `make signoff` | everything from the RTL to GDS and the hand-off views, then the whole `signoff run` and the scan, reset and layout checks |

Two settings of the ECO stage stay in the tree for the runs that made them
and are off by default: the second repair round (`SSI_ECO_REPAIR_ROUNDS=2`,
runs route-19 and route-20 at commit `7b9c8c3`, both stopped) and the strip
seed `flow/eco_route_strip.txt`, the pin at which route-12's incremental
routes stopped with DRT-1231 (its net is routed again with the repaired nets,
which costs nothing on a route that does not need it).

`build/` is a scratch folder, and every result in it is rebuilt by `make` from
the committed files.

CI (`.ci/run`, which calls `make ci`) runs the model checks, synthesis and
global placement without the routability-driven and timing-driven passes
(none of the placement checks needs them), the four-state reset simulation
beside the placement, `signoff run --early` and the floorplan check. Beside
all of them, bench, coverage and mutants run as three `signoff run --only
lock,design,<check>` runs of their own. Each step prints its seconds. On a
clean clone of commit `d108277` (the RTL, bench and flow of this state; later
commits change documents and records only), with an empty HOME and 8 threads,
beside one `signoff` group, it passed 9 of 9 in 10 minutes: model 11 s, synthesis
262 s, placement 256 s, early 109 s, floorplan 3 s, bench 248 s, coverage
286 s and mutants 427 s.
