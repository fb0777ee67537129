route-10: the current RTL routed clean, setup met with real wires
=================================================================

This run took the RTL of commit ``671df55`` (route-9's RTL plus the D2 grant
from the walk stage) from synthesis through placement, the tree, setup and
hold repair after it and the global route, with the flow of commit
``465fcdd`` and the gate trim reduced to its checks (as committed after it).
It ran at 8 threads in ``/var/cache`` outside the repository.

.. list-table::
   :header-rows: 1

   * - figure
     - route-8
     - route-10
   * - cells after synthesis, area
     - 98,491, 16,292.7 um2
     - 94,913, 16,033.7 um2
   * - HPWL after detailed placement
     - 1.22 m
     - 1.14 m
   * - setup before and after placement repair (ideal clock)
     - 149 endpoints, +0.3 ps
     - 16 endpoints (-68.4 ps), +0.5 ps in 42 s
   * - gates and copies
     - 404
     - 554
   * - port registers from the mean arrival (SS, placement parasitics)
     - 46.2 ps after the trim
     - 23.1 ps, no trim
   * - clock slew at SS: gate inputs, registers
     - 46.3, 158.3 ps
     - 35.5, 83.9 ps
   * - setup after the tree, before and after setup repair
     - -216.6 ps after hold repair, no setup repair
     - -165.2 ps (107 endpoints, TNS -5.3 ns), +1.0 ps
   * - hold after the tree, before and after repair
     - -75.2, +10.0 ps (4,456 buffers)
     - -91.8 (4,159 endpoints), +10.0 ps (4,033 buffers); setup still +1.0 ps
   * - global route
     - no overflow after twelve iterations, 38.5%, 1.78 m, 16 min
     - no overflow after eleven iterations, 35.8%, 1.66 m, 9 min
   * - setup with global route parasitics
     - -288.9 ps, 940 endpoints, TNS -43.8 ns
     - -83.5 ps, 243 endpoints, TNS -3.8 ns

Setup repair after the tree took 187 iterations and about a minute and a half;
the whole post-tree step (setup and hold repair and the SRAM clock buffers)
took 411 s. The worst endpoints before repair were still clock gate enables
(``u_d1_gate`` copies, -165.2 ps), which the repair buffered.

With global route parasitics the misses group as follows
(``find_timing_paths``, endpoints and worst slack by start and end)::

    54  -77.6  lane_bank -> bank write_data_q      (crossbar select)
    47  -24.1  walk_beat -> d1_bank               (D1 bank decode)
    39  -18.5  desc_valid -> queue
    27  -17.5  reg_addr -> reg_rdata
    11  -83.1  pass_rows -> bank_en               (64-lane OR of the grants)
    11  -45.6  load_index -> cursor_read
     4  -83.5  SRAM rdata_out -> lo_data           (read return)
     4  -69.6  d1_bank -> bank_en

``make check-floorplan CHECK_ODB=5_1_grt.odb`` passes: the netlist fills
33.60% of the frozen core (40.56% placed with buffers), 24 scan chains of
581 or 582 flops, SLVT 9.9% of the logic cells.

.. image:: route-10.png

Placement density after the global route (``make picture ODB=5_1_grt.odb``,
scaled to 600 pixels).

The detailed route was started at -83.5 ps with global route parasitics, more
than the few percent of the period we aim for before a detailed route. The
session had room for one route of about three hours, and the misses left are
the kind the routed database's ECO stage can work on, so the route went ahead
to give a final database of the current RTL for the sign-off checks.

Detailed route
--------------

The detailed route (10 threads) converged to no violation in eight passes,
in 2 h 25 min with a peak of 45.7 GB::

    pass         0       1      2    3   4  5  6  7
    violations   40,212  9,960  8,139  346  31  4  4  0

It left 1.435 m of wire (M2 0.316 m, M3 0.400 m, M4 0.367 m, M5 0.151 m,
M6 0.180 m, M7 0.020 m) and 1,468,790 vias, against route-7's 57,262 after the
first pass and 3 h 9 min at 8 threads.

Timing on the routed database
-----------------------------

``flow/eco.tcl`` (``make eco``) on the filled route, with parasitics from the
flow's RCX rules and port budgets from the built tree, at SS and FF::

    routed, before ECO     setup     85.2 ps  TNS        0.0 ps   hold    -54.8 ps  TNS   -11332.4 ps
    hold pass 1 (316)      setup     75.7 ps  TNS        0.0 ps   hold    -54.8 ps  TNS    -9791.3 ps
    hold pass 2 (4)        setup     75.7 ps  TNS        0.0 ps   hold    -54.8 ps  TNS    -9782.6 ps
    routed, after ECO      setup     75.7 ps  TNS        0.0 ps   hold    -54.8 ps  TNS    -9782.6 ps

Setup is met with real wires, by 75.7 ps after the ECO's hold swaps; the
global route's estimate of -83.5 ps was pessimistic by about 170 ps. Hold misses
at the SRAM write inputs at FF. The worst path runs from
``g_bank[15].write_data_q[40]``, clocked at 137.1 ps behind the bank's write
gate, to ``wdata_in[40]`` of the register file, whose write clock arrives at
179.3 ps, with a hold time of 50.0 ps in the register file's view::

    137.1 ^ g_bank[15].u_bank.write_data_q[40]/CLK
    182.4 v g_bank[15].u_bank.u_sram.u_macro/wdata_in[40]   data arrival
    179.3 ^ g_bank[15].u_bank.u_sram.u_macro/wclk
    237.3     data required (uncertainty 8.0, hold 50.0)
    -54.8     slack (VIOLATED)

The SRAM clock buffers aim each register file 25 ps ahead of its read
address register, which is free, while the write data registers sit behind
the write gate and arrive earlier at FF, and the hold repair after the tree
saw the register file clocks at placement parasitics only. Threshold-voltage
swaps cannot add the 55 ps these paths need, so the fix is in the flow: aim
the register file clock at its write registers too, or repair hold at the
register file inputs against the routed clock. No SL swap was needed for
setup (SL cells 9.94% of the logic cells).

.. image:: route-10-routed.png

The final database's routed layout (``SSI_PICTURE_ROUTED=1 make picture
ODB=6_final.odb``, scaled to 600 pixels).

Sign-off checks on the final database
-------------------------------------

The final stage (fill, the flow's final report, GDS) followed the ECO stage.
The flow's own IR report gives 1.55% on VDD and 2.26% on VSS. ``signoff run
signoff/ssi.toml --only lock,design,<checks>`` then ran in groups side by
side from a scratch clone of commit ``504ace4`` whose ``build/flow`` pointed
at the run's work folder (lock is not applicable there). Each row below is
that run's verdict for the check; "remove the row" means the check passed and
only its pending row was left to fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros
     - pass (4, 7 and 7 items)
   * - size, structure, equiv, crossings
     - pass; equiv compared with ``scan_en = 0`` only
   * - rtl
     - passes but for its pending row: 107 of 45,005 compare points
       (``cursor_map`` bits) rest on 20,000 random cycles, the rest proved
   * - power
     - pass, 173.6 mW on ``test=workload`` at TT (register files 114.1 mW,
       clock 27.5 mW)
   * - ir
     - passes but for its pending row: VDD 1.13% at bank 4's register file,
       VSS 2.22% at bank 15's (limit 3%)
   * - parasitics, corners
     - pass (3 and 11 items)
   * - routing
     - open, 4 of 19 items: 35,933 minimum-area markers on M2 (2,901 on M3,
       2,682 on M4), 12,154 corner spacing on M3 and more, 60,287 in all,
       2,358 s; antenna not applicable (the kit has no antenna rules)
   * - drc
     - open, 2 of 9 items: 22,219 V1 enclosure by M2, 2,897 M3 and 608 M2
       corner spacing and more in the 108 sampled windows, and 20 wires or
       vias of the database missing from the GDS
   * - lvs
     - open, 6 of 7 items: the same 20 wires missing from the GDS; the traced
       metal otherwise matches (the kit has no LVS deck)
   * - sdc, constrained, exceptions
     - pass (20, 19 and 3 items)
   * - slack
     - open, 28 of 36 items. Setup at SS -155.3 ps, 267 of 30,738 endpoints
       (TNS -9.98 ns), worst from a register file's ``rdata_out`` to
       ``lo_data`` (the read return); at TT -25.8 ps on 2 endpoints. Hold at
       FF -26.8 ps on 31 endpoints (``bank_row`` to a bank's
       ``write_row_q``), at TT -17.1 ps on 13 and at SS -8.7 ps on one (a
       bank write register's scan input). The same in ``shift``.
   * - clocks
     - open, 7 of 10 items: one port register 47.09 ps from the mean arrival
       (limit 46.875 ps, ``bank_row[55]``), one register clock pin at
       125.1 ps of slew at TT (bank 0's ``read_row_q[0]``, limit 60 ps)
   * - electrical
     - open, 6 of 13 items: 710 pins over the 0.32 ns slew limit at SS (223
       at TT, 182 at FF), worst 0.570 ns; 14 scan ports meet logic with no
       buffer between

The routing check notes that no wire of this database has a patch, because
``extract_parasitics`` drops them, and tells us to write the database before
extracting. The ECO stage of commit ``465fcdd`` extracted parasitics and then
wrote the database it had swapped cells in, so the final database lost the
detailed router's minimum-area and enclosure patches. That database is 331 MB
against 245 MB for the same route with the swaps made and no extraction.
Route-7's final database, which no ECO stage touched, passed the same check.

The sign-off timing differs from our own STA on the same database (setup
+75.7 ps, hold -54.8 ps at the register file write inputs): the slack check
extracts its own parasitics at the slow and fast RC corners, and its setup
miss is the read return, whose path from the farthest register file to the
line word register is the plan's read-cycle sum, now 155 ps over at SS.
The stage now finds its swaps on extracted parasitics and makes them in a
session of its own on the routed database (``flow/eco_apply.tcl``). Both
sessions ran on this run's filled route as ``make eco`` runs them: the same
timing as above, 316 cells to swap, ``eco_apply.tcl: 316 cells swapped``, in
about seven minutes. The final stage and the routing, DRC and LVS checks have
not run again on a database from the new stage.

Final stage again, from the split ECO stage
-------------------------------------------

The swaps of the split stage (316 cells, made by ``flow/eco_apply.tcl`` on the
routed database without extraction) went into ``5_route.odb``, and the final
stage and the GDS ran again from it (ORFS ``finish`` and ``gds`` targets, 8
threads). ``signoff run --only`` then ran the three layout checks on that final
database, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - pass; the only failing item is the pending row, which the check asks
       to remove (wire length 1.435 m)
   * - drc
     - pass on the 108 sampled windows; 66,788 markers lie in the 14 rules
       that stock blocks break too, and are not judged; the only failing item
       is the pending row
   * - lvs
     - pass (traced metal; the kit has no LVS deck); the only failing item is
       the pending row

The routing, DRC and LVS rows are removed from signoff/pending.

The ECO stage was blind to wires
--------------------------------

The stage's timing (+75.7 ps setup) and signoff's (-155.3 ps) on the same
database differed by 231 ps. Reading signoff's own SS parasitics into an
OpenROAD session on the same database gave -155.3 ps, and the stage's
extraction gave +75.7 ps with 0.000 fF of wire on every net:
``report_parasitic_annotation`` counted 105,918 unannotated drivers. With the
slow and fast corners loaded, ``extract_parasitics`` annotates no corner of the
timer, so every swap so far was judged on pin loads alone. The stage now writes
its extraction to SPEF, reads it back (``read_spef`` serves every corner) and
stops when a driver with a load is left without parasitics; the 963 drivers
that stay unannotated have no load (the tree's dummy loads and unused input
ports). On a SPEF cut after 100,000 nets the stage stopped with 4,955 drivers
listed.

The corrected stage on this run's filled route, as ``make eco`` runs it:

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - setup TNS
     - hold (FF)
     - hold TNS
   * - routed, before ECO
     - -155.3 ps
     - -10,365.8 ps
     - -29.0 ps
     - -432.6 ps
   * - after six setup passes (893, 132, 75, 67, 34, 28 swaps)
     - -105.3 ps
     - -257.8 ps
     - -29.0 ps
     - -432.6 ps
   * - after the hold passes (2, 0 swaps)
     - -105.3 ps
     - -257.8 ps
     - -25.0 ps
     - -392.9 ps

The stage's figures before ECO now match signoff's slack check (-155.3 ps).
Threshold-voltage swaps alone take the read return 50 ps nearer and the setup
TNS from -10.4 ns to -0.26 ns; the rest of the read return and the hold misses
need buffers and sizes, which the route stage now repairs on global route
parasitics (route-11).

The swaps of the corrected stage (1,189 cells, ``eco_apply.tcl: 1189 cells
swapped``) went into ``5_route.odb``, and the final stage and the GDS ran again
from it (4 threads). ``signoff run --only slack,clocks,electrical`` on that
final database reported slack and electrical; it was stopped during its clocks
check to free memory for route-11's detailed route, so it wrote no report file,
and the figures below are from its log. The swaps leave the clock tree alone,
so the clocks figures above stand.

.. list-table::
   :header-rows: 1

   * - item
     - first ECO stage
     - corrected ECO stage
   * - setup at SS
     - -155.3 ps, 267 endpoints, TNS -9.98 ns
     - -105.3 ps, 6 endpoints, TNS -0.258 ns (the read return, bank 14 to
       ``lo_data[451]``); met at TT and FF
   * - hold at FF
     - -26.8 ps, 31 endpoints
     - -26.8 ps, 37 endpoints (``bank_row`` to bank 7's ``write_row_q[4]``)
   * - hold at TT, SS
     - -17.1 ps (13), -8.7 ps (1)
     - -17.1 ps (16), -8.7 ps (3), scan inputs of bank 3's ``write_data_q``
   * - slew pins over 0.32 ns at SS, TT, FF
     - 710, 223, 182
     - 685, 220, 182 (worst 0.570 ns)
   * - scan ports without a buffer
     - 14
     - 14

The hold miss at FF is a short path (``bank_row[46]`` QN through one inverter
to ``write_row_q[4]``, 74 ps) whose capture clock comes through bank 7's write
gate 91 ps after the launch clock: the gate's leaf buffer drives a long net
(82 ps). The repair after the tree saw +10 ps there at placement parasitics.
