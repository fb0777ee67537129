route-18: the repair ECO without repair_design, routed incrementally
=====================================================================

Route-17 (``runs/route-17.rst``) kept route-12's detailed route with
threshold-voltage swaps only and missed the slew limit on 485 pins at SS, on
long select nets (a BUFx5 into eight loads over 120 to 180 um) that the
repair at global route had judged with estimated wires. Route-15
(``runs/route-15.rst``) had repaired them with ``repair_design``, which judged
the nets it made with wire load models, and after a whole new route kept 329
pins over and lost setup through its BUFx2 long-wire buffers. This run takes
the repair ECO of commit ``4a0ae4e`` (``flow/eco_repair.tcl``) on route-12's
route, the path of ``make final SSI_ECO_REPAIR=1 SSI_ECO_ROUTE_ALL=0``:

* ``repair_design`` left out (``SSI_ECO_REPAIR_DESIGN = 0``);
* every driver of a net with a pin over 288 ps (10% under the 320 ps limit)
  steps up to the first cell of its family and threshold voltage, outside
  the dont-use list, that takes its nets under 288 ps with the extracted
  wires, else to the one that leaves fewest pins over;
* a net still over is split: its farther half of loads behind a
  BUFx12f_ASAP7_75t_L at their centre;
* hold repair to 10 ps, setup repair to 15 ps, and the clock window step;
* the nets of changed or moved cells, and of their row neighbours within
  0.5 um, lose their wires and route again incrementally
  (``flow/eco_route.sh``); the scan input at which route-12's three
  incremental routes stopped with DRT-1231 loses its net's wires too;
* a second pass of swaps with the clock window step, the final stage and
  the GDS.

The steps ran one by one from ``/var/cache`` scripts with the Makefile's
settings, 8 threads, except 10 threads for the detailed route (as
route-12's). The first swap pass and the repair read route-12's extraction
back (the same wires) in place of a new one.

The repair
----------

Figures of the repair session's timer (slow and fast corners, route-12's
extraction for the wires it keeps; a split net keeps its old wire to the
far loads until it is routed again):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - pins over the slew limit
   * - after the first swap pass (13 swaps)
     - +0.5
     - -2.1
     - 485 (1,155 over 288 ps)
   * - driver step-up (201 drivers, 132 stepped up)
     - +0.5
     - -2.1
     - 483 over 288 ps
   * - net split (75 nets)
     - +0.5
     - -2.1
     - 93 (169 over 288 ps)
   * - hold repair (301 buffers)
     - +0.5
     - +10.0
     - 93
   * - setup repair (8 cells resized)
     - +15.1
     - +10.0
     - 93

The step-ups were mostly BUFx5 to BUFx8, BUFx10 or BUFx24, BUFx3 to BUFx4
and OR4x1 to OR4x2. The clock step moved bank 2's ``read_q`` to another
leaf and lifted ``clkbuf_leaf_71_clk_regs`` one level, as in route-15. In
all 516 cells were added or resized and 1,101 nets lost their wires, with
1,892 nets of row neighbours.

Two faults of the stage showed on the way and were mended before the run:
``sta::find_equiv_cells`` crashed (signal 11) with no resizer command run
before it, so candidates are taken by cell family; and the design-wide slew
target also listed output ports, which have no library limit and are now
skipped.

The route
---------

``flow/eco_route.tcl`` (incremental, 10 threads) ran at the first attempt,
with no DRT-1231: 18,739, 1,389, 745, 44 and 0 violations in five passes,
1 h 9 min, 45.9 GB peak, 1.437 m of wire and 1,485,598 vias.

The second swap pass
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - port registers outside 46.875 ps
   * - routed, before the pass
     - +4.6
     - -5.3 (TNS -20.6)
     - 26 late, offsets -29.6 to +54.8 ps
   * - clock window, 5 passes (16 swaps on the line port's gate trees)
     - +4.6
     - -5.3
     - 0, offsets -29.4 to +38.3 ps
   * - hold passes (3 swaps), launch clock (3 swaps)
     - +4.6
     - +0.2
     - 0

Signoff
-------

``signoff run --only --record`` in ten groups side by side, each in a clone
of commit ``4a0ae4e`` whose ``build/flow`` held this run (not as one whole
run, and not from a clean checkout). The timing group was stopped after
slack, electrical, corners and parasitics, to leave the memory to route-19's
detailed route, and slack, clocks, sdc, constrained and exceptions ran again
in a group of their own on a clone of commit ``8cba8cb`` (the same stage):

.. list-table::
   :header-rows: 1

   * - check
     - route-17
     - route-18
   * - electrical
     - 485 pins over the slew limit at SS (269 at TT, 231 at FF)
     - 52 pins over at SS (20 at TT, 54 at FF), worst
       ``ssi_eco_split_634231/A`` 0.463 ns at SS
   * - slack
     - passes: setup +0.8 ps at SS, hold +0.1 ps at FF
     - passes (36 of 36): setup +4.6 ps at SS, +117.5 ps at TT, +173.2 ps
       at FF; hold +21.7 ps at SS, +12.5 ps at TT, +0.9 ps at FF, in
       ``func`` and ``shift``
   * - clocks, sdc, constrained, exceptions
     - pass
     - pass: clocks 10 of 10, port registers within 36.6 ps of the mean at
       SS, 35.5 ps at TT and 37.6 ps at FF (``bank_row[55]``), clock slew
       38.6 ps at TT; sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3
   * - routing
     - pass
     - pass (5 of 5), 1.437 m of wire
   * - DRC, LVS
     - pass
     - pass (68,137 markers in 15 rules that stock blocks break too, not
       judged); LVS 7 of 7
   * - power, ir
     - 174.0 mW; 1.13% and 2.21%
     - 174.0 mW; 1.13% (VDD) and 2.22% (VSS)
   * - placement, grid, macros, size, structure, equiv, rtl, crossings,
       gatesim, design, bench, coverage, mutants, parasitics, corners
     - pass
     - pass
   * - rebuilt (on the views rebuilt from this run)
     - pass
     - pass
   * - goals (with bench and placement in the same run)
     - error when run alone
     - open: 3 of 4; throughput 85.3% against 100% (listed in
       ``signoff/pending``)

The floorplan check passes (SLVT 11,788 of 105,533 logic cells, 11.2%), and
the scan shift simulation flushes all 24 chains of the final netlist.

Where the slew misses lie: the inputs of split buffers (the wire from the
driver to a buffer at the far loads' centre, worst
``ssi_eco_split_634231/A`` at 463.3 ps), near loads of split nets, scan
inputs behind a flop's QN over a long wire (flops have no stronger scan
twin outside the dont-use list), and hold buffers driving long wires.
