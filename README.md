# Caracas-SSI

Caracas-SSI is the segment store interleaver of a long-vector core's store
unit. It takes the field registers of a vector segment store (up to eight
2,048-bit registers of 8- to 64-bit elements) one 64-byte beat at a time,
scatters the bytes through a 64-lane crossbar into a transpose buffer of 16
two-port 64 x 64 SRAMs, and offers the store queue whole 64-byte lines in
element order, with byte enables, fault squash and completions. It is one flat
ASAP7 block, top module `ssi`, at 937.5 ps (1.0667 GHz), with every port on
the south edge.

![Placement density of run route-2 after the clock tree](runs/route-2.png)

The block is **not signed off**. The RTL is frozen (plan, RTL freeze) with the
outline of 350.460 x 142.830 um. Run `route-2` (`runs/route-2.rst`) took the
frozen RTL through the clock tree with the clock gates copied to their
registers and through the first detailed route iteration, which ended with 206,998
violations. Fill, the final database and GDS were still running when this
record was made, so there is no GDS and no whole `signoff run` yet. Timing after the tree misses setup by 196.1 ps
at the clock gate enables and hold by 268.5 ps at the register files. Each miss
is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, SS setup | 937.5 ps, WNS >= 0 | after the tree, no repair: -196.1 ps at a clock gate enable (placement parasitics) | route-2 |
| throughput rule | 100% (`bench_throughput_pct`) | 85.3% | bench `test=workload` |
| line offered by t+8 | <= 8 (`bench_line_latency_max`) | 8 | bench `test=workload`, `test=banks` |
| line wait with port queueing | reported | 18 | bench `test=workload` |
| cells | about 50,000 (ceiling 100,000) | 152,047, of them 126,357 without buffers | place-3 |
| utilization at RTL freeze | 46% | 45.9% at the floorplan | place-1 |
| SLVT share | <= 35% of cells | 8.7% of logic cells after placement repair | place-3 |
| scan | chains of at most 600 flops | 24 chains of 592 or 593 flops (14,220 flops), each flushed in simulation of the netlist after the tree | route-2, `make scan-sim` |
| static IR drop | <= 3% per rail | not measured yet | |
| setup and hold, both modes, SS and FF | closed | func after the tree, placement parasitics: setup -196.1 ps (TNS -31,391 ps), hold -268.5 ps at the register file inputs | route-2 |
| global route | no overflow | 3,487 overflowing edges after five iterations, a quarter held back | route-2 |
| detailed route | no violation | 206,998 after the first iteration | route-2 |

Figures that rest on the SRAM's typical-only view are estimates. The literal
reading of the t+8 target (every line of a beat by t+8) can't be met by any
design with one line port: a beat that finishes k lines sends the last one at
t+8+(k-1). The specification states both bounds, and `line_latency_max` covers
lines not held by a credit, a bank conflict or an older line.

Known misses, with figures in `signoff/pending` and the plan:

* Throughput: 71 of 120 element-size, field-count and alignment cases miss the
  rule with 16 banks (`python3 model/ssi_model.py banks`), so the workload gives
  85.3% against 100%. The cause is the write schedule without write combining
  or overlap of beats, whose cost the plan estimates.
* Size: about 126,000 logic cells against the 50,000 estimate, because the
  crossbar alone is about a third of them and the one-hot lane registers and
  precomputed drain values add flops for timing.
* `desc_ready` gated by `rst_n` has 20.5 ps between the locked budgets, less
  than a port buffer and a gate need.
* Clock tree (route-2): the 35 clock gates are copied into 428 cells next to
  their registers and sit in one tree with the free registers. A register
  behind a gate still comes about 200 ps after the gate it feeds, so the
  sequencer's gate enables miss setup by up to 196.1 ps (SS, placement
  parasitics), and the register file inputs miss hold by up to 268.5 ps at FF.
  The hold repair after the tree found 8,967 endpoints and did not finish in
  the time of the run. Enables taken one stage earlier and gated subtrees
  balanced by script are the next fixes.
* Routing (route-2): the global route ends with 3,487 overflowing edges, on
  the horizontal layers at the inner bank pairs, with the platform's quarter of
  every layer held back. Spreading the cells did not lower it.
* Two mutants survive the bench (the mutants check passes at 30 of 30 and 18
  of 20). Both are in the line drain: a mask write enable that sets a bit of
  the store's own entry (99) and an element0 write on every cycle (110). By
  our reading of the RTL each of them writes an entry that is always rewritten
  before it is read, so no legal input can show them. That is reasoning, not
  a proof.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`ssi.sv` is the top) |
| `tb/` | self-checking testbench `ssi_tb.sv`, SRAM model in `tb/models/` |
| `model/` | Python reference model and bank-map search, Murphi models in `model/murphi/` |
| `tests/` | model self-test, model vectors in `tests/cases/`, four-state reset check in `tests/reset/`, scan shift check in `tests/scan/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and our own floorplan, macro, pin, grid and scan scripts |
| `scripts/` | CI script, placement checks and reports |
| `signoff/` | sign-off configuration; `ssi.limits.toml` holds the specification's limits |
| `doc/` | the plan, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3.11 and, for `make model`, the Debian package
`rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs, ending in a passed/failed count |
| `make bench` | `signoff run signoff/ssi.toml --only lock,design,bench,coverage,mutants` |
| `make model-check` | reference model self-test and ring check |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make place-repair` | flow stages, databases in `build/flow/results/asap7/ssi/base/` |
| `make ci-place` | flow through global placement with its constraint, macro and supply checks |
| `make reset-sim` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make cts`, `make route`, `make final` | clock tree, routing, final database and GDS |
| `make scan-sim` | scan shift simulation of every chain (`NETLIST=`, default the final netlist) |
| `make congestion` | short global route of a placed database with its congestion report (`ODB=`, `PNG=`) |
| `make signoff` | everything from the RTL to GDS, then the whole `signoff run` and the scan, reset and layout checks |

`build/` is a scratch folder, and every result in it is rebuilt by `make` from
the committed files.
