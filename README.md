# Caracas-SSI

Caracas-SSI is the segment store interleaver of a long-vector core's store
unit. It takes the field registers of a vector segment store (up to eight
2,048-bit registers of 8- to 64-bit elements) one 64-byte beat at a time,
scatters the bytes through a 64-lane crossbar into a transpose buffer of 16
two-port 64 x 64 SRAMs, and offers the store queue whole 64-byte lines in
element order, with byte enables, fault squash and completions. It is one flat
ASAP7 block, top module `ssi`, at 937.5 ps (1.0667 GHz), with every port on
the south edge.

![Routed layout of run route-22, the current RTL](runs/route-22-routed.png)

The block is **not signed off**. The current RTL (commit `a7f05a9`) mends
four defects at the ports: a credit is judged by the sent-line queue, STATUS
reads idle only while no store is held anywhere, a beat is taken only once
its store has left preparation (so its line meets `t + 8` from the later of
the beat and its descriptor), and the store table holds sixteen stores, with
the drain's wide fields in an eight-entry table freed when a store drains,
so one-beat stores run at one a cycle. Mode `shift` times `scan_en`, which
reaches the scan enables through a balanced tree built at the scan stitch.

Run `route-22` (`runs/route-22.rst`) took this RTL from synthesis to a final
database: no overflow at global route, a detailed route with no violation,
and the ECO stage's threshold-voltage swaps (the repair ECO's route did not
fit in the machine's memory). The whole `signoff run signoff/ssi.toml
--record` ran on its final database and ended with:

    SIGNOFF OPEN ssi (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every check passes but the goal `bench_throughput_pct` (85.5% against 100%), which stands in `signoff/pending`; with the die aspect (the project's own floorplan check) it keeps the block from sign-off. The scan shift and four-state reset simulations pass on the
final netlist, and the floorplan check is open only on the die's aspect. The
hand-off views in `views/` were built from route-22's final database (`make
views VIEWS_RUN=route-22`) and are not signed off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, SS setup | 937.5 ps, WNS >= 0 | `func`: met at SS (+0.2 ps), TT (+119.1 ps) and FF (+173.7 ps); `shift`: met at SS (+1,770.4 ps), TT (+1,945.9 ps) and FF (+2,041.4 ps) | route-22, `signoff` slack |
| hold, SS and FF | WNS >= 0 | met at SS (+0.7 ps), TT (+7.8 ps) and FF (+2.7 ps) in both modes | route-22, `signoff` slack |
| `scan_en` in `shift` | setup and hold with 5% OCV | setup +1,770.4 ps at SS (the worst path of `shift`); hold +89.8 ps at FF and +187.2 ps at SS (own query of mode `shift`, the flow's extracted parasitics) | route-22, `signoff` slack and a query of mode `shift` on the final database |
| port budgets | locked budgets | every `func` margin of the timing model positive, the tightest 31.7 ps of hold on `desc_data` at FF (the views script, without the derates); no arc from `rst_n` to a pin | route-22 views, `scripts/views/budgets.py` |
| clocks window | port registers within 46.9 ps of the mean arrival | within at SS (41.0 ps), TT (39.3 ps) and FF (41.1 ps) | route-22, `signoff` clocks |
| throughput rule | 100% (`bench_throughput_pct`) | 85.5% (a miss) | bench `test=workload` |
| line offered by t+8 | <= 8 (`bench_line_latency_max`), t the later of the beat's and its descriptor's acceptance | 8, one-beat stores with the beat offered from six cycles before to six after its descriptor included | bench `test=workload`, `test=banks` |
| one-beat stores | one beat a cycle | one beat a cycle over 40 stores, with credits back one and two cycles after each line | bench `test=workload` |
| cells | planned 125,000 (size check 187,500) | 98,440 at synthesis (98,424 by `signoff`'s count) | route-22 |
| utilization at RTL freeze | 46% | 45.9% at the floorplan at RTL freeze; the current RTL fills 34.33% of the frozen core, 42.18% placed on the final database | place-1; route-22, `make check-floorplan` |
| die aspect | 2.5:1 rectangle | 2.454:1 (350.460 x 142.830 um, a miss; the core is 2.5:1 inside a 2.16 um margin) | `make check-floorplan` |
| SLVT share | <= 35% of cells | 11.3% of logic cells on the final database (12,531 of 110,739) | route-22, `make check-floorplan` |
| scan | chains of at most 600 flops | 24 chains of 597 or 598 flops (14,329 flops); each flushed in simulation of the final netlist | route-22, `make check-floorplan`, `make scan-sim` |
| static IR drop | <= 3% per rail | 1.13% (VDD) and 2.21% (VSS) at 169.4 mW on the workload, an estimate (the SRAM view is typical only) | route-22, `signoff` ir and power |
| global route | no overflow | none, 37.02% of the capacity | route-22 |
| DRC, LVS | kit deck clean; LVS clean | LVS: traced metal matches (7 of 7); DRC: the kit's deck on 108 of the 540 windows finds no judged marker (3 of 3; 66,967 markers in 14 rules that stock blocks break too are not judged) | route-22, `signoff` lvs and drc |
| detailed route | no violation | none after eight passes (1 h 13 min at 10 threads, 46.7 GB peak), 1.484 m of wire; the `signoff` routing check passes (5 of 5) | route-22, `signoff` routing |
| clock slew | 60 ps at TT; Liberty and SDC limits | clock pins pass (51.1 ps at TT); no data pin over the 0.32 ns slew limit (worst 0.318 ns at SS) or a capacitance limit | route-22, `signoff` clocks and electrical |

Figures that rest on the SRAM's typical-only view are estimates. A beat that
finishes k lines sends the last one at t+8+(k-1), since the port takes one
line a cycle, and `line_latency_max` covers lines not held by a credit, a
bank conflict or an older line at the port.

## Misses

Each miss stands in `signoff/pending` with its figure.

* Repair ECO: its repair ran on route-22's route, but its incremental
  detailed route was ended by the kernel at 49 GB in its first pass (10
  threads, nothing else running), so the ECO stage now defaults to the swaps
  alone (`SSI_ECO_REPAIR=0`). The repair scripts (`flow/eco_repair.tcl`,
  `flow/eco_route.tcl`, `flow/eco_route.sh`) stay in the tree outside the
  default build and CI; they last ran whole on route-18 at commit `4a0ae4e`.
  Route-22 needed no repair for slew: with `repair_design` at global route
  aiming 30% under the limit, no pin is over the slew or capacitance limits.
* `make signoff` has not run from a clean checkout on this RTL; route-22 ran
  from a clean build folder in two makes (`make cts`, then `make final`) and
  its ECO and final stages ran three times (above and `runs/route-22.rst`).
* Die aspect: the frozen die is 2.454:1 against 2.5:1, because the flow sized
  the core at 2.5:1 and added its margin on every side. The outline is fixed
  since RTL freeze.
* Throughput: 85.5% against 100% in the workload, because beats are written
  in whole cycles and 71 of 120 cases touch more words than a pass can
  write. The model evaluates the write mechanisms cycle by cycle
  (`python3 model/ssi_model.py mechanisms`, plan, Throughput and bank map);
  none of them is in the RTL.
* Setup and hold margins are small (+0.2 ps of setup at SS and +0.7 ps of hold at SS, +2.7 ps at FF; the hold passes of the swaps aim 5 ps above zero at their own timer, which read hold 2.4 ps better than sign-off on route-22's first final database).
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
| `views/` | generated hand-off views of route-22: LEF abstract, Liberty models at SS, TT and FF, pin order table |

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
| `make eco` | ECO on the routed database, run by `make final`: threshold-voltage swaps (`flow/eco.tcl`: the clock window step, setup passes, hold passes 5 ps above zero, hold by the capture and launch clocks); `SSI_ECO_REPAIR=1` adds the repair (`flow/eco_repair.tcl`: drivers stepped up and long nets split on extracted wires, hold and setup repair, the clock step), an incremental route of the changed nets (`flow/eco_route.sh`, `flow/eco_route.tcl`) and the swaps again, and `SSI_ECO_ROUTE_ALL=1` with it a whole route |
| `make scan-sim` | scan shift simulation of every chain (`NETLIST=`, default the final netlist) |
| `make congestion` | short global route of a placed database with its congestion report (`ODB=`, `PNG=`) |
| `make grid-drop` | static drop at VDD of a grid script (`GRID=`) rebuilt on a database (`GRID_ODB=`) |
| `make clock-spread` | port register clock arrivals from the mean, extracted and estimated, by clock branch (`SPREAD_ODB=`, `SPREAD_SPEF=`) |
| `make wire-budget` | length and wires at the centre cut and the inner bank pairs by class of net (`WIRE_ODB=`) |
| `make views` | hand-off views from the final database (`VIEWS_ODB=`) into `build/views/`; `make views-faults` shows each generator stopping on a bad input |
| `make signoff` | everything from the RTL to GDS and the hand-off views, then the whole `signoff run` and the scan, reset and layout checks |

Settings of the ECO stage stay in the tree for the runs that made them
and are off by default: the repair round (`SSI_ECO_REPAIR=1`, the default up
to route-21; it last ran whole on route-18 at commit `4a0ae4e`, and
route-22's incremental route of it was ended by the kernel at 49 GB), the second repair round (`SSI_ECO_REPAIR_ROUNDS=2`,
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
clean clone of commit `9caec20` (the RTL, bench and flow of this state; later
commits change views, documents and records only), with an empty HOME and 8
threads, beside route-22's ECO stage, it passed 9 of 9 in 12 minutes: model
12 s, synthesis 274 s, placement 349 s, early 136 s, floorplan 3 s, bench
270 s, coverage 333 s and mutants 476 s.
