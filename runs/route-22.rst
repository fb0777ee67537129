route-22: the balanced scan_en tree, from synthesis
====================================================

This run lays out the RTL of commit ``a7f05a9`` (route-21's) with the flow of
commit ``1f95693`` and the slew margin at global route of commit
``4b936d4``: ``scan_en`` gets a balanced tree at the scan stitch
(``flow/scan_enable_tree.tcl``) in place of the serial chain that
``repair_design`` built on route-21, and ``repair_design`` at global route
aims 30% under the slew limit. It ran from a clean build folder with
``make cts`` at 8 threads and ``make final`` at 10 threads (global route,
detailed route, ECO and final stage).

The repair ECO (``SSI_ECO_REPAIR = 1``, then the default) ran its repair, but
its incremental detailed route was ended by the kernel's out-of-memory killer
in its first pass, at 49.0 GB resident (10 threads, nothing else running).
The ECO stage then ran as the swaps alone, which is now the default
(``SSI_ECO_REPAIR = 0``, commit ``0fe879e``), first with six passes (setup
-7.6 ps, hold -1.2 ps at its timer) and again from the filled route with up
to twelve (commit ``a5d1686``), and a third time with a hold margin (commit
``9caec20``), which the final database comes from.

Synthesis and placement
-----------------------

Synthesis gave route-21's netlist: 98,440 cells, 14,329 flops in 24 chains of
597 or 598. At the scan stitch the tree script found 14,910 ``scan_en`` loads
and no buffers to remove, and built 1,171 buffers in five levels. The
placement repair took setup from -88.5 ps (25 endpoints) to +0.2 ps with 24
cells resized.

Clock tree and scan enable
--------------------------

Setup after the tree went from -197.6 ps to 0.0 ps (33 buffers, 66 cells
resized, 4 buffers removed); hold from -65.7 ps to -23.3 ps
(``u_reg_port.reg_rdata[30]``, 7 hold buffers). The worst hold slack from
``scan_en`` in mode ``shift`` was +109.0 ps at the fast corner with placement
parasitics, above the 25 ps margin, so ``flow/scan_enable_hold.tcl`` added no
delay cell. The path runs through five tree levels::

  21.1  242.7 ^ scan_en (in)
  25.5  268.2 ^ ssi_scan_enable_tree_5_1171/Y (BUFx16f_ASAP7_75t_R)
  47.0  315.2 ^ ssi_scan_enable_tree_4_1170/Y (BUFx16f_ASAP7_75t_R)
  48.6  363.7 ^ ssi_scan_enable_tree_3_1164/Y (BUFx16f_ASAP7_75t_R)
  27.8  391.6 ^ ssi_scan_enable_tree_2_1116/Y (BUFx16f_ASAP7_75t_R)
  22.4  413.9 ^ ssi_scan_enable_tree_1_731/Y (BUFx8_ASAP7_75t_R)
   0.8  414.7 ^ u_transpose_buffer.g_bank[7].u_bank.read_row_q[3]$_DFF_P_/SE

Global route
------------

No overflow, 37.02% of the capacity, 1.716 m of wire (route-21: none,
36.77%). ``repair_design`` with the 30% slew margin found 646 slew
violations and inserted 1,105 buffers in 608 nets (590 s) and resized 51
cells. The setup repair (60 ps margin) went from -80.2 ps on 3,332 endpoints
to +23.1 ps (2,296 cells resized, 365 buffers). The hold repair ended at
-9.3 ps at ``u_reg_port.reg_rdata[30]`` with 547 hold buffers (RSZ-0064);
the hold mend added no delay cell, since the endpoints it found keep under
120 ps of setup slack.

Detailed route
--------------

No violation after eight passes, in 1 h 13 min at 10 threads with a 46.7 GB
peak: 39,849, 9,993, 8,013, 311, 8, 1, 1 and 0 violations, 1.484 m of wire and
1,530,304 vias (route-21: 1 h 10 min, 1.474 m).

ECO
---

At the swap pass's own timer (extracted wires, slow and fast corners) the
routed database had setup -39.8 ps (TNS -387.8 ps), hold -11.3 ps and 57
port registers late of the 46.875 ps window (up to +60.5 ps). The repair ECO
on it measured no pin over the slew limit at SS and none over 288 ps after
its driver step-up and split, and left setup at +15.6 ps and hold at -9.6 ps
(127 hold buffers); its route did not finish (above).

The swaps alone, from the filled route:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - port registers outside 46.875 ps
   * - routed, before the pass
     - -39.8
     - -11.3
     - 57 late, offsets -27.8 to +60.5 ps
   * - clock window, 10 passes (37 swaps)
     - -60.9
     - -11.0
     - 0, offsets -30.3 to +39.6 ps
   * - setup passes (nine of twelve)
     - +0.2
     - -11.0
     -
   * - hold passes, hold clock passes
     - +0.2
     - +0.2
     - 0, offsets -29.8 to +39.8 ps

The clock window step sped up the clock branch of ``clkbuf_1_1_*``, which
cost the paths launched from the other half of the tree 21 ps; the sixth
setup pass still gained, and the ninth closed setup. In all 267 cells were
swapped; SLVT cells went from 11.20% to 11.30% of the cells.

Own checks on the first final database
--------------------------------------

``make scan-sim`` passes on the final netlist (24 chains of 597 or 598
flops), the four-state reset simulation (``tests/reset/run.sh``) passes on the
final netlist, and ``make check-floorplan CHECK_ODB=6_final.odb`` is open only
on the die's aspect (2.454:1): 42.18% placed, SLVT 12,511 of 110,739 logic
cells (11.3%). The views were built from this database (``make views
VIEWS_RUN=route-22``, ``check_model.py`` passes at SS, TT and FF) and
committed, and built again from the second final database below.

Sign-off
--------

The whole ``signoff run signoff/ssi.toml --record`` ran on the first final
database (swaps with up to twelve passes, commit ``8d5b826`` with its views)
in 39 minutes on 15 cores, with no other run beside it::

  SIGNOFF FAIL ssi (not signed off): 26 passed; failed: slack, electrical; open: goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - first final database
   * - slack
     - setup ``func`` +0.2 ps SS, +119.1 ps TT, +173.7 ps FF; setup ``shift``
       +1,772.8 ps SS (``scan_en`` to the clock gate of bank 0's write
       gate), +1,944.8 TT, +2,041.3 FF; hold +0.7 ps SS, +7.8 ps TT and
       -2.2 ps FF in both modes, ``u_sequencer.d1_data[127]`` to
       ``u_sequencer.lane_data[127]`` (2 endpoints, -2.3 ps in all), where
       the swap pass's timer read +0.2 ps
   * - electrical
     - no pin over the slew or capacitance limits at any corner (worst slew
       0.318 ns at SS, ``_093393_/A2``); the check failed only on the pending
       row for slew, which nothing failed under any more
   * - clocks
     - pass: port registers within 40.8 ps of the mean at SS, 39.2 ps at TT,
       41.1 ps at FF; clock slew 51.1 ps at TT
   * - power, ir
     - 169.4 mW on the workload at TT; drop 1.13% (VDD), 2.21% (VSS)
   * - drc, lvs, routing
     - pass (drc on 108 of 540 windows, 66,967 markers in 14 rules that stock
       blocks break too not judged; lvs 7 of 7; routing 5 of 5)
   * - lock, rebuilt, size, structure, design, placement, grid, equiv,
       crossings, bench, coverage, lvs, macros, rtl, parasitics, corners,
       gatesim, mutants, exceptions, constrained, sdc
     - pass
   * - goals
     - open: ``bench_throughput_pct`` 85.5 against 100 (listed)

The hold miss is 2.4 ps worse than the swap pass's own timer, so the hold
passes of ``flow/eco.tcl`` now work against a hold uncertainty raised by
``SSI_ECO_HOLD_MARGIN`` = 5 ps (commit ``9caec20``), and the ECO stage
and the final stage ran again from the filled route (``make final``).

At the swap pass's timer the second ECO left setup at +0.2 ps and hold at
+0.5 ps (-4.5 ps against the raised uncertainty, at
``u_reg_port.reg_rdata[30]``), with 19, 12, 10, 4 and 1 capture clock swaps
in the hold clock passes, three of them above ``u_sequencer.lane_data[127]``;
port registers stayed within -29.5 to +40.0 ps of the mean, and SLVT cells
went to 12,531 of 110,737 (11.32%). The final stage took it to the final
database, the views were built again from it (commit ``b31fa44``), and the
whole ``signoff run signoff/ssi.toml --record`` ran on it from that commit in
47 minutes::

  SIGNOFF OPEN ssi (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - final database
   * - slack
     - 36 of 36: setup ``func`` +0.2 ps SS (``u_sequencer.pass_rows[14]`` to
       ``u_sequencer.bank_en[12]``), +119.1 ps TT, +173.7 ps FF; setup
       ``shift`` +1,770.4 ps SS (``scan_en`` to bank 0's write gate),
       +1,945.9 ps TT, +2,041.4 ps FF; hold +0.7 ps SS, +7.8 ps TT, +2.7 ps
       FF in both modes (FF: ``u_sequencer.d1_data[476]`` to
       ``lane_data[476]``)
   * - ``scan_en`` hold in ``shift``
     - +89.8 ps FF, +187.2 ps SS (own query with the constraints of mode
       ``shift`` and the flow's extracted parasitics, one corner a session)
   * - electrical
     - 13 of 13: no pin over the slew or capacitance limits; worst slew
       0.318 ns SS, 0.298 ns TT, 0.298 ns FF
   * - clocks
     - 10 of 10: port registers within 41.0 ps of the mean at SS, 39.3 ps at
       TT, 41.1 ps at FF; clock slew 51.1 ps at TT
   * - power, ir
     - 169.4 mW on the workload at TT; drop 1.13% (VDD), 2.21% (VSS)
   * - drc, lvs, routing
     - pass (drc on 108 of 540 windows, 66,967 markers in 14 rules that stock
       blocks break too not judged; lvs 7 of 7; routing 5 of 5)
   * - lock, rebuilt, size, structure, design, placement, grid, equiv,
       crossings, bench, coverage, macros, rtl, parasitics, corners,
       gatesim, mutants, exceptions, constrained, sdc
     - pass
   * - goals
     - open: ``bench_throughput_pct`` 85.5 against 100 (listed)

On the final database ``make scan-sim`` (24 chains), the four-state reset
simulation of the final netlist and ``make check-floorplan
CHECK_ODB=6_final.odb`` ran again: the first two pass and the last is open
only on the die's aspect (42.18% placed, SLVT 12,531 of 110,739 logic cells,
11.3%). ``runs/signoff.csv`` holds this run's figures.
