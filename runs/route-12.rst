route-12: route-11 with far clock sinks moved, earlier register file clocks and hold mend at global route
========================================================================================================

Route-11 (``runs/route-11.rst``) left three things that its tree and its
global route stage could not take out: bank 0's ``read_row_q[0]`` hung on a
leaf buffer 106.7 um away (125.1 ps of clock slew at TT on route-10), 14 of 16
register files clocked 2.5 to 72.9 ps after the earlier of their address
registers, against an aim of 25 ps ahead, and a hold endpoint (bank 7's
``write_row_q[4]``) that the resizer held at -43.3 ps at global route. This
run takes route-10's placement (``3_place.odb`` of the RTL of commit
``671df55``) through the tree and the global route with the flow of commit
``5781a11`` (the fixes of commits ``4b8ef99``, ``0be43a9`` and ``0c4028f``,
and the procedure fix below), at 4 threads beside route-11's detailed route.


The first tree stage stopped in the post-tree step with ``missing value to go
with key``: ``flow/clock_reach.tcl`` ran at the top level and left its
variable ``best`` holding an instance, which the register file clock section
then used as a dictionary. The script now keeps its names in a procedure, and
the stage ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - registers moved to a nearer clock leaf (40 um reach)
     - none
     - 3: ``read_row_q[0]`` of bank 0 from 106.7 to 5.0 um, ``store_vl[45]``
       from 43.0 to 6.2 um, ``reg_ack`` from 63.3 to 38.9 um
   * - register files ahead of the earlier of their address registers
       (placement parasitics)
     - 2 of 16; the others 2.5 to 72.9 ps after
     - 10 of 16 (0.3 to 29.3 ps ahead, banks 6 to 15); banks 0 to 5 still
       22.9 to 57.3 ps after their write registers
   * - setup after the tree and its repair
     - -165.2 ps, +1.0 ps
     - -165.2 ps, +0.4 ps
   * - hold after the tree and its repair
     - -91.8 ps, +10.0 ps (4,022 buffers)
     - -92.7 ps, +10.0 ps (3,912 buffers)
   * - tree stage
     - 11 min at 8 threads
     - 13 min at 4 threads
   * - global route, first pass
     - no overflow after twelve iterations, 35.8%
     - no overflow after twelve iterations, 35.85%
   * - repair_design at global route
     - 152 buffers in 91 nets
     - 142 buffers in 92 nets
   * - setup repair at global route (60 ps margin)
     - -76.3 ps to +36.6 ps, 150 endpoints under the margin
     - -85.9 ps to +38.8 ps, 201 endpoints under the margin
   * - hold repair at global route
     - 696 endpoints; -62.8 ps at ``write_row_q[4]``, held at -43.3 ps
     - 698 endpoints; -68.1 ps at ``write_row_q[4]``, ended at -3.6 ps
       (a bank write register's scan input)
   * - delay cells of the hold mend at global route
     - (no mend at this stage)
     - 2 in one pass; hold +10.0 ps
   * - setup at global route parasitics, end of stage
     - +36.5 ps (the flow's report)
     - +38.8 ps (the flow's report)
   * - whole global route stage
     - 41 min at 8 threads
     - 51 min at 4 threads beside a detailed route, 4.2 GB peak

With global route parasitics this run reaches the detailed route with setup
and hold met and no overflow.

Detailed route and ECO
----------------------

The detailed route (flow of commit ``5781a11``, 10 threads, nothing else
running) ended clean after eight passes in 2 h 8 min, 44.8 GB peak, with
1.437 m of wire and 1,480,907 vias. Violations by pass: 51,682, 10,662, 8,674,
400, 31, 1, 1, 0.

The ECO stage then ran in its new form (commits ``65b9faf``, ``f882e3a`` and
``4571f4e``). The threshold-voltage swaps judged the extraction of the routed
database, and the repair session read the same extraction back:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - slew pins
   * - routed, extracted
     - -24.5
     - -2.1
     - 485
   * - swaps (13 cells, ``flow/eco.tcl``)
     - +0.5
     - -2.1
     - 485
   * - repair_design (``flow/eco_repair.tcl``)
     - +0.5
     - -5.0
     - 87
   * - drivers stepped up (10)
     - +0.5
     - -5.0
     - 15
   * - one net split (16 of 33 loads)
     - +0.5
     - -5.0
     - 0
   * - hold repair
     - +0.5
     - +10.0
     - 0
   * - setup repair (15 ps margin)
     - +15.1
     - +10.0
     - 0

These are the timer's figures with the slow and fast corners loaded, and the
repair's new nets on wire load models until they are routed. The clock step
of the repair measured 432 of 2,246 port registers more than 40 ps from the
mean clock arrival of 389.0 ps at the slow corner, up to +99.1 ps
(``bank_row[55]``), with the line port's ``ln_data[128]`` to ``ln_data[199]``
at +58 to +85 ps. After the tree, with placement parasitics, every port
register had been within 23.1 ps of the mean. The step moved 15 registers to
a leaf of their own branch nearer the mean (six write-gate reset registers of
banks 8 to 15 among them); for the others no leaf of their branch within
40 um was nearer. 530 cells were added or resized and 1,085 nets lost their
wires, 19 of them clock leaf nets (registers resized or moved to another leaf).

The first form of the repair routed in the same session as its extraction
and timer: the router's process reached 48 GB resident and the machine
swapped at 100 MB/s, so it was stopped and the route moved to a session of
its own (``flow/eco_route.tcl``). Its first run stopped after 12 minutes with
DRT-1231, no access point at the scan input of
``u_sequencer.g_decode[29].g_delta.delta_q[0]``, a register that the repair
had not touched, beside one of its cells. The route session now also removes
the wires of the cells that abut a repaired cell in its row (536 cells, 738
nets) and ran again. It stopped at the same pin, and so did a third run
that took the cells within 0.5 um (1,759 nets). The pin's net and its
register were unchanged; the nearest new cells stand two sites away in its
row. The cause is not found, so the repair is off by default
(``SSI_ECO_REPAIR=1`` turns it on) and this run's final database was built
from the swapped database (``5_4_eco.odb``): setup +0.5 ps, hold -2.1 ps and
485 slew pins at the ECO stage's timer.

Port register clocks
--------------------

``make clock-spread`` (``scripts/clock_spread.tcl``) on the swapped
database, which reads the ECO stage's extraction and then estimates placement
parasitics in the same session, put 120 of 2,246 port registers more than
46.875 ps from the mean arrival at the slow corner with extraction (681 with
the estimate, whose mean is 430.2 ps against 389.0 ps), where the tree stage
had reported none outside and the worst at 23.1 ps. The late ones sit
below a few copies of the line port's clock gate and on one free leaf:

.. list-table::
   :header-rows: 1

   * - branch
     - port registers
     - extracted, mean from the mean arrival (ps)
     - placement parasitics (ps)
   * - ``u_sq_port.line_gate.u_icg_11``
     - 20
     - +82.6
     - +31.2
   * - ``u_icg_24``, ``u_icg_23``, ``u_icg_10``, ``u_icg_9``
     - 14
     - +59.1 to +85.2
     - +22.1 to +28.8
   * - ``u_sq_port.line_gate.u_icg_18``
     - 20
     - +49.4
     - +29.0
   * - ``g_buffer[0]`` and ``g_buffer[1]``, ``u_icg_34``
     - 36
     - +50.4, +49.9
     - +60.1
   * - free leaf ``clknet_leaf_71_clk_regs`` (``bank_row[55]``)
     - 2
     - up to +99.1
     -

Each line gate copy is an ICGx1 that drives one BUFx24 root buffer of its
copy's tree, and its registers come about 50 ps later with extracted wires
than with the estimate. ``bank_row[55]`` hangs on a leaf whose registers
spread over 23 um by 38 um. Neither is traced further in this record.

These figures are the flow's, not signoff's. Signoff's ``clocks`` check
(below) finds the same mean of 389.0 ps at SS but 28 port registers outside
the window, with ``bank_row[55]`` at +67.4 ps where the script reads
+99.1 ps. The script reads ``arrival_max_rise`` with the slow and fast
corners loaded and the ECO stage's extraction; why its offsets come out
larger is not traced, so it serves to rank branches, not to judge the window.

Final database and signoff
--------------------------

The final stage and the GDS took 12 minutes. ``signoff run --only`` ran in
groups on the final database in a clone of commit ``6eacedc`` whose
``build/flow`` held this run, beside CI:

.. list-table::
   :header-rows: 1

   * - check
     - route-11
     - route-12
   * - slack, setup
     - -24.2 ps at SS on 1 endpoint
     - met at SS, TT and FF, worst +0.5 ps at SS
   * - slack, hold
     - -2.3 ps at FF on 2 endpoints
     - -0.8 ps at FF on 4 endpoints (-1.5 ps in all)
   * - electrical (slew at SS, TT, FF)
     - 413, 143, 103 pins, worst 0.408 ns
     - 485, 269, 231 pins, worst 0.417 ns
   * - clocks
     - 20 of 2,246 port registers outside the window at SS, worst 62.0 ps; 4 clock pins over 60 ps at TT, worst 216.3 ps
     - 28 of 2,246 port registers outside the window at SS, worst 67.4 ps (``bank_row[55]``); 3 at TT, 2 at FF; clock slew passes (worst 38.5 ps at TT, 0 pins over)
   * - routing
     - pass, 1.436 m
     - pass (5 of 5, 2,419 s), 1.4375 m
   * - drc, lvs
     - pass
     - pass (3 of 3, 1,795 s; 7 of 7, 744 s)
   * - power, ir
     - 173.9 mW; 1.13% and 2.22%
     - 173.8 mW; 1.13% (VDD) and 2.21% (VSS)
   * - gatesim, rtl
     - pass
     - pass (24 of 24, 1,300 s; 7 of 7, 1,250 s)

placement, grid, macros, size, structure, equiv, crossings, parasitics,
corners and rebuilt (on this run's views) pass too, and antenna has nothing
to judge. ``make check-floorplan`` passes (SL 11.2%, 24 chains of 581 or
582 flops) and ``make scan-sim`` passes every chain. goals, faults and record
were not run.

The hold misses run from the sequencer's ``bank_row`` registers to bank 0's
and bank 1's ``write_row_q``, through two hold buffers and an inverter, all
R, into registers whose clock comes through the bank's write gate 48.4 ps
after the launch clock at FF. The ECO stage's hold pass found no swap for
them, also when run again on a copy with a setup keep of 10 ps in place of
40 (stopped in its final stage; not kept).
