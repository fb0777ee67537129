# Caracas-SSI

Caracas-SSI is the segment store interleaver of a long-vector core's store
unit. It takes the field registers of a vector segment store (up to eight
2,048-bit registers of 8- to 64-bit elements) one 64-byte beat at a time,
scatters the bytes through a 64-lane crossbar into a transpose buffer of 16
two-port 64 x 64 SRAMs, and offers the store queue whole 64-byte lines in
element order, with byte enables, fault squash and completions. It is one flat
ASAP7 block, top module `ssi`, at 937.5 ps (1.0667 GHz), with every port on
the south edge.

![Placement density of run place-3](runs/place-3.png)

The block is **not signed off**. The RTL is frozen (plan, RTL freeze) with the
outline of 350.460 x 142.830 um, and the first pass through the clock tree and
routing is recorded in `runs/route-1.rst`. Its clock tree leaves the clock
gates about 270 ps ahead of their registers, so timing is far from closed, and
its detailed route ended the first iteration with 264,387 violations and was
stopped, so there is no GDS yet. Each miss is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, SS setup | 937.5 ps, WNS >= 0 | after the tree, no repair: -381.1 ps at a clock gate enable; placed: -5.3 ps worst register path | route-1, place-3 |
| throughput rule | 100% (`bench_throughput_pct`) | 85.3% | bench `test=workload` |
| line offered by t+8 | <= 8 (`bench_line_latency_max`) | 8 | bench `test=workload`, `test=banks` |
| line wait with port queueing | reported | 18 | bench `test=workload` |
| cells | about 50,000 (ceiling 100,000) | 152,047, of them 126,357 without buffers | place-3 |
| utilization at RTL freeze | 46% | 45.9% at the floorplan | place-1 |
| SLVT share | <= 35% of cells | 8.7% of logic cells after placement repair | place-3 |
| scan | chains of at most 600 flops | 24 chains of 592 or 593 flops (14,220 flops), each flushed in simulation | place-3, `make scan-sim` |
| static IR drop | <= 3% per rail | not measured yet | |
| setup and hold, both modes, SS and FF | closed | func after the tree, placement parasitics: setup -381.1 ps, hold -282.3 ps at the register file inputs | route-1 |
| global route | no overflow | none (12 extra iterations), with a tenth held back on M4 to M7 | route-1 |
| detailed route | no violation | 264,387 after the first of three iterations, stopped | route-1 |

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
* Clock tree (route-1): the tree builder clocks the 35 clock gates about 270 ps
  ahead of their registers, so the gate enables miss setup by up to 381 ps and
  the register file write inputs miss hold by up to 282 ps. Gates cloned next
  to their registers and enables taken one stage earlier are the planned fix.
* Four mutants survive the bench (the mutants check passes at 28 of 30 and 18
  of 20): a bank-map table bit (6), one lane's bank-wait term (12), which the
  new lone-byte case of `test=banks` catches from the bench's own start state
  but not from the check's random one, and two drain terms (99, 110) that no
  legal input was found to reach.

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
