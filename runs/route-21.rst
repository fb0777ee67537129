route-21: the RTL with the port mends, from synthesis
=====================================================

This run lays out the RTL of commit ``a7f05a9``, which mends four defects at
the ports (interface, Lines, credits and faults, Register beats, Registers)
and times ``scan_en`` in mode ``shift``. The store table grew from eight to
sixteen entries, with the drain's wide fields in an eight-entry drain table,
and the sequencer counts the beats that its prepared stores still expect. The
flow is that of the same commit: route-18's settings, with
``flow/scan_enable_hold.tcl`` after the clock tree's hold repair. It ran with
``make final`` from a clean build folder, at 8 threads up to the global route
and at 10 threads for the detailed route (as route-12). The make was stopped
after the fill, ahead of the repair ECO, whose incremental route takes about
46 GB and would have left no memory for the bench, coverage and mutants runs
of the new RTL. The ECO stage then ran as ``make final SSI_ECO_REPAIR=0``:
the threshold-voltage swaps with the clock window step only, as route-17.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (RTL of commit ``671df55``)
     - route-21
   * - cells at synthesis
     - 94,913
     - 98,440
   * - flops
     - 13,957
     - 14,329 (24 chains of 597 or 598)
   * - netlist fill of the frozen core
     - 33.60%
     - 34.33% (38.28% placed)
   * - setup at the placement repair (ideal clocks)
     -
     - -87.4 ps on 27 endpoints to +2.3 ps (26 cells resized)

The sixteen-entry table adds about 3,500 cells and 370 flops. The flop count
stays under the 14,400 that 24 chains of 600 hold.

Clock tree and scan enable
--------------------------

Setup after the tree went from -207.8 ps (150 endpoints) to +0.0 ps with 34
buffers and 81 cells resized. Hold went from -70.6 ps (4,015 endpoints) to
-19.2 ps, at ``u_reg_port.reg_rdata[30]``, which the hold mend did not take
because its setup slack is under 120 ps. The global route's repair then took
it to +8.2 ps.

With ``scan_en`` free, its worst hold slack at the flow's timer was -32.2 ps
before the root delay. One HB4xp67 behind the port buffer made it +59.0 ps
(fast corner, placement parasitics)::

  16.6  238.0 v ssi_port_buffer_scan_en/Y (BUFx4_ASAP7_75t_R)
 101.6  339.6 v ssi_scan_enable_delay_135612/Y (HB4xp67_ASAP7_75t_L)
   1.3  340.9 v u_reg_port.beats[23]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)
         59.0   slack (MET)

The delay cell took the port buffer's 16 loads (tree buffers and scan
enables), 25.0 fF at SS against its 23.04 fF limit in sign-off. The script
now puts a BUFx4 behind each delay cell to drive the tree (commit
``6d8a553``), which this run does not have.

Global route
------------

No overflow, 36.77% of the capacity, 1.717 m of wire at the global route
(route-12: none, 35.85%). The setup repair at global route parasitics (60 ps
margin) went from -130.8 ps on 3,476 endpoints to +22.6 ps, with 2,323 cells
resized and 349 buffers; hold ended at +8.2 ps after 13 hold buffers. The
whole stage took about 20 minutes at 8 threads.

Detailed route
--------------

The detailed route converged to no violation in eight passes, in 1 h 10 min
at 10 threads with a 46.8 GB peak (route-12: eight passes, 2 h 8 min, 44.8 GB).
Violations by pass: 52,808, 10,942, 8,425, 372, 29, 1, 1, 0, with 1.474 m of
wire and 1,542,206 vias. The peak left about 1.5 GB free for an hour, so bench
builds beside it were stopped.

Swaps and final
---------------

At the swap pass's own timer (extracted wires, slow and fast corners) the
routed database had setup -46.5 ps (TNS -165.0 ps) and hold -7.6 ps, and three
port registers outside the clock window (up to +93.2 ps). The swaps left setup
at +2.5 ps, hold at +0.9 ps, and one port register at +58.8 ps that the clock
window step could not bring in.

The first final netlist had two nets that kept a port's name: the nets from
chains 9 and 22's last flops to their port buffers were still called
``scan_out[9]`` and ``scan_out[22]``, since the repair at global route had
buffered them. In the Verilog these read as the ports themselves::

  FAIL  structure    5 of 7 items passed
        fail loop: 2 combinational loops not listed under [[allow]] what = "loop":
             (ssi_port_buffer_scan_out_22_), (ssi_port_buffer_scan_out_9_)
        fail drivers: 2 nets with drivers that can fight not listed ...: scan_out[22], scan_out[9]
  FAIL  equiv        4 of 7 items passed
        fail outputs: 1 of 684 outputs differ from the synthesised netlist: ln_valid

Chain 22 ends at the flop behind ``ln_valid``, so the loop reached
``ln_valid``, ``LINES`` and 96 bits of ``read_mask``. ``flow/final_pre.tcl``
now renames such nets before the final database and netlist are written
(commit ``4fb842b``), and the final stage ran again on the same fill.

Sign-off on the final database
------------------------------

``signoff run --only`` in check groups, from a worktree of commit
``6d8a553`` (the same RTL and constraints) whose ``build/flow`` was this
run's; the lock check had no lock folder there and was not applicable. Four
groups ran again with ``--record`` from worktrees of commit ``d108277`` beside
the lock (bench; size, placement and routing; power; slack, constrained and
exceptions), and their figures are in ``runs/signoff.csv``. In that round the
routing check stopped with an error: one of its tile sessions was ended by
the kernel's out-of-memory killer while CI ran beside it, and only its
figures were recorded (the earlier routing check had passed, 5 of 5). The timing, layout and routing groups ran on the first final
database, the logic group on the renamed one.

.. list-table::
   :header-rows: 1

   * - check
     - route-21
     - route-18 (RTL of ``671df55``, repair ECO)
   * - setup, ``func``
     - +2.5 ps SS, +97.2 ps TT, +138.1 ps FF
     - +4.6 ps SS
   * - hold, both modes
     - +0.9 ps SS, +3.9 ps TT, +1.5 ps FF
     - +0.9 ps FF
   * - setup, ``shift``
     - -145.8 ps SS on 94 endpoints (``scan_en``), +511.3 ps TT, +883.1 ps FF
     - not timed (case analysis)
   * - ``scan_en`` hold in ``shift``
     - +58.0 ps FF, +149.3 ps SS (own query, below)
     - 6.8 ps FF without derates (views script)
   * - port registers (window 46.875 ps)
     - 43.1 ps SS; one over at TT (51.3 ps) and FF (58.4 ps), ``u_sequencer.bank_row[75]``
     - 36.6 / 35.5 / 37.6 ps
   * - clock slew at TT
     - 40.0 ps
     - 38.6 ps
   * - slew over 0.32 ns
     - 566 pins SS, 268 TT, 241 FF, worst 0.467 ns
     - 52, 20, 54
   * - capacitance
     - one pin, the root delay cell (25.0 fF SS)
     - none
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - pass
   * - placement, macros, grid, routing
     - pass (routing 5 of 5)
     - pass
   * - size, structure, equiv, crossings
     - pass (after the rename)
     - pass
   * - SLVT share, placed utilization
     - 11.2% (12,234 of 109,085 logic cells), 41.81%
     - 11.2%, 40.90%

The shift setup miss is the ``scan_en`` net: from the root delay cell
(233 ps at SS with its 16 loads) it reaches the scan enables through a serial
chain of 37 BUFx16f load-splitting buffers that ``repair_design`` built,
2.2 ns at SS. Its hold margin came from ``scan_en`` to the scan enables of
``u_reg_port.beats`` at both corners, read with the constraints of mode
``shift`` on the final database and the flow's extracted parasitics, one
corner per OpenROAD session::

  FF  u_reg_port.beats[23]$_SDFF_PN0_/SE   required 279.50  actual 337.47   57.97 (MET)
  SS  u_reg_port.beats[23]$_SDFF_PN0_/SE   required 407.13  actual 556.44  149.31 (MET)
  SS  u_sequencer.walk_low_span[7]/SE      required 5245.08 actual 5390.88 -145.79 (VIOLATED)

The setup figure equals sign-off's, so the query reads the same paths. The
root delay alone costs more setup at SS than hold needs at FF, and a smaller
delay cell would not close setup without a faster tree. The chain was there
from the scan stitch on (37 buffers deep in the placed database, 703 buffers).
``flow/scan_enable_tree.tcl`` (commit ``645bd53``) now builds the tree by
splitting the enables by location. On this run's placed database, with the
chain removed, it gave 1,171 buffers in five levels and 457 ps from the port
to the farthest enable at SS with placement parasitics, against 2.03 ns for
the chain, with slews up to 102.5 ps::

  2   34.0   41.2   58.4  567.2 ^ ssi_scan_enable_tree_5_1171/Y (BUFx16f_ASAP7_75t_R)
  8   84.9  102.5   89.1  656.3 ^ ssi_scan_enable_tree_4_1169/Y (BUFx16f_ASAP7_75t_R)
  8   47.8   64.2  121.7  778.1 ^ ssi_scan_enable_tree_3_1160/Y (BUFx16f_ASAP7_75t_R)
  8   16.4   28.6   81.9  860.0 ^ ssi_scan_enable_tree_2_1088/Y (BUFx16f_ASAP7_75t_R)
 14   24.3   56.1   62.5  922.6 ^ ssi_scan_enable_tree_1_507/Y (BUFx8_ASAP7_75t_R)

No run has taken the new tree through the clock tree, the root delay and the
route yet.

On the renamed database DRC (the kit's deck on 108 of 540 windows, no judged
marker, 67,809 markers in 14 rules that stock blocks break too), LVS (7 of 7),
power (169.1 mW on the workload), ir (1.13% at VDD, 2.21% at VSS), rtl (7 of
7) and gatesim (24 of 24) pass. ``make scan-sim`` passes on the final netlist
(24 chains of 597 or 598 flops), ``make reset-sim`` on the synthesized one,
and ``make check-floorplan`` on the final database is open only on the die's
aspect.

Not run on this database: the repair ECO (slew) and the whole ``signoff
run``. The views were built from it (``make views VIEWS_RUN=route-21``) and
committed.

