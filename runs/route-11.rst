route-11: route-10's placement with port buffers and repair at global route
===========================================================================

Route-10's final database left 267 setup endpoints at SS (-155.3 ps, the read
return from the register files to ``lo_data``), 710 slew pins over the limit
and 14 scan ports without a buffer to signoff, and the ECO stage had judged its
swaps with no wire parasitics (``runs/route-10.rst``). Global route parasitics
had read -83.5 ps there, and the flow did no repair at that stage. This run
takes route-10's placement (the same RTL, commit ``671df55``, and the same
``3_place.odb``) through the tree and routing again with the flow of commit
``f6023c0``:

* ``flow/port_buffers.tcl`` after the tree gives every signal port that
  reaches anything but one buffer a buffer of its own (36 ports);
* the global route stage repairs design and timing on global route parasitics
  (``SKIP_INCREMENTAL_REPAIR = 0``), with repair_timing bounded to 2,000
  iterations, no last gasp and a 60 ps setup margin (``flow/route_pre.tcl``);
* the ECO stage reads its extraction back from SPEF (commit ``1ed07b3``).

It ran at 8 threads (detailed route at 10) in ``/var/cache`` outside the
repository. A first global route stage was stopped in its repair because the
flow's own ``-setup_margin 0`` came first in the arguments and the wrapper
kept it; the wrapper now replaces it, and the stage ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-11
   * - setup after the tree, before and after setup repair (placement parasitics)
     - -165.2 ps, +1.0 ps
     - -165.2 ps, +1.0 ps
   * - hold after the tree, before and after repair
     - -91.8 ps, +10.0 ps (4,033 buffers)
     - -91.8 ps, +10.0 ps (4,022 buffers)
   * - global route, first pass
     - no overflow after eleven iterations, 35.8%, 1.66 m, 9 min
     - no overflow after twelve iterations, 35.8%, 1.66 m, 13 min
   * - repair_design at global route
     - not run
     - 152 buffers in 91 nets, 147 s
   * - setup repair at global route (60 ps margin)
     - not run
     - -76.3 ps to +36.6 ps; 266 buffers, 1,852 resizes (1,644 of them VT),
       10 clones, 55 pin swaps; 150 endpoints left under the margin
   * - hold repair at global route (10 ps margin)
     - not run
     - 696 endpoints, 659 buffers; the worst, -62.8 ps at bank 7's
       ``write_row_q[4]`` from ``bank_row``, held at -43.3 ps for most of
       the 2,000 iterations
   * - whole global route stage
     - 9 min
     - 41 min (repair 1,358 s), 4.3 GB peak
   * - setup at global route parasitics, end of stage
     - -83.5 ps, 243 endpoints
     - +21.1 ps, none (own STA on ``5_1_grt.odb``; the flow's report: +36.5 ps)

The hold miss that the repair could not take out is the one that signoff
found on route-10 at FF (-26.8 ps on ``bank_row`` to ``write_row_q``): the
bank's write registers are clocked through its write gate later than the
sequencer's registers, and a delay on the data path would cost the setup of
the same path across the die.

Detailed route and ECO stage
----------------------------

The detailed route ran at 10 threads (2 h 18 min, 45.3 GB peak; route-12's
tree and global route ran beside it at 4 threads) and converged to no
violation after seven passes (40,112, 10,417, 8,286, 468, 39, 2, 0), with
1.436 m of wire and no antenna violation. The ECO stage then ran as ``make
eco`` runs it, on the filled route with its extraction read back from SPEF
(every driver with a load annotated, 963 without loads):

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - setup TNS
     - hold (FF)
     - hold TNS
   * - routed, before ECO
     - -38.0 ps
     - -75.0 ps
     - -6.5 ps
     - -6.5 ps
   * - after the setup passes (22, 0 swaps)
     - -24.2 ps
     - -24.2 ps
     - -6.5 ps
     - -6.5 ps
   * - after the hold passes (1, 0 swaps)
     - -24.2 ps
     - -24.2 ps
     - -0.6 ps
     - -0.6 ps

Route-10 had -155.3 ps of setup on 267 endpoints and -29.0 ps of hold at the
same point. The one setup endpoint left is the read return from bank 12 to
``lo_data[451]``, whose cells are all SL already: the register file clock
arrives at 416.7 ps and the word register at 339.8 ps (SS), and the net from
the read data pin's buffer to the eight word selects still takes 177 ps into
its last select. Route-12's tree clocks bank 12's register file 24 ps earlier
at placement parasitics. 11.35% of the standard cells are SL after the stage.

Final database and signoff
--------------------------

The swaps (23 cells) went into ``5_route.odb``; the final stage and the GDS
followed (8 threads). In a clone of commit ``f15e869`` whose ``build/flow``
held this run, ``signoff run --only`` ran in eight groups side by side, each
with its own ``--out``, and ``make views VIEWS_RUN=route-11``, ``make
scan-sim``, ``make check-floorplan CHECK_ODB=6_final.odb`` and the layout
picture ran beside them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros
     - pass (4, 7 and 7 items)
   * - size, structure, equiv, crossings
     - pass
   * - rtl
     - pass, 7 of 7 items (1,024 s)
   * - gatesim
     - pass, 24 of 24 items (1,107 s); first run on the current RTL
   * - routing
     - pass, 5 of 5 items (2,182 s): no violation, 1.436 m of wire,
       1,479,433 vias
   * - drc
     - pass, 3 of 3 items on the 108 sampled windows
   * - lvs
     - pass, 7 of 7 items (traced metal; the kit has no LVS deck)
   * - antenna
     - not applicable
   * - power, ir
     - pass: 173.9 mW on the workload (114.1 mW of it the register files at
       their stated figure); static drop 1.13% on VDD (bank 4) and 2.22% on
       VSS (bank 15)
   * - parasitics, corners
     - pass
   * - slack
     - open, 33 of 36 items: setup -24.2 ps at SS on 1 of 30,738 endpoints
       (bank 12's register file to ``lo_data[451]``), TT and FF met; hold
       -2.3 ps at FF on 2 endpoints (``flt_tag[4]`` to the store-queue port's
       ``fault_tag[4]``), SS and TT met; the same in ``shift``
   * - electrical
     - open, 7 of 13 items: 413 pins over the 0.32 ns slew limit at SS (143
       at TT, 103 at FF), worst 0.408 ns; every port has a buffer
   * - clocks, sdc, constrained, exceptions
     - sdc, constrained and exceptions pass; clocks open, 5 of 10 items: 20
       of 2,246 port registers outside the 46.875 ps window of the mean
       arrival at SS (worst ``bank_row[55]``, 62.0 ps; 7 at TT, 2 at FF), and
       4 register clock pins over 60 ps of slew at TT (worst 216.3 ps, bank
       0's ``read_row_q[0]``); route-10 had one register at 47.09 ps and one
       pin at 125.1 ps. The timing group took 3,434 s.
   * - rebuilt
     - pass, 4 of 4 items, on the views built from this database
   * - own checks
     - ``make scan-sim``: 24 chains of 581 or 582 flops pass;
       ``make check-floorplan``: pass, SL 11.3% of logic cells

goals, faults and record were not run. Against route-10 (same placement, no
repair at global route), setup went from -105.3 ps on 6 endpoints to
-24.2 ps on one, hold at FF from -26.8 ps on 37 to -2.3 ps on 2, and slew
pins at SS from 685 to 413.
