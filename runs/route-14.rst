route-14: route-12's route with the clock window and capture clock steps
=======================================================================

Route-12 (``runs/route-12.rst``) ended with 28 port registers outside the
46.875 ps clocks window at SS and hold 0.8 ps short at FF on four endpoints.
Route-13 (``runs/route-13.rst``) showed that the repair ECO's buffers can't
be routed in this session's time without losing setup. This run keeps
route-12's detailed route as it is (``5_3_fillcell.odb``, flow of commit
``5781a11``) and runs the swap stage of commit ``845362e`` on it
(``flow/eco.tcl`` with ``SSI_ECO_CLOCK=1``, the default when the repair is
off), reading route-12's extraction back (``5_4_eco.spef``). Every change is
a threshold-voltage swap, so no wire moves.

Where the late clocks came from
-------------------------------

``make clock-spread`` on route-12 put the late port registers below three of
the line port's clock gate copies (``u_sq_port.line_gate.u_icg_23``, 24 and
11: 26 line data registers) and on one free leaf, ``clknet_leaf_71_clk_regs``
(``bank_row[55]`` and bank 2's ``read_q``). The gate copies are ICGx1 cells
hung on the ``clk`` tree behind CTS delay buffers (``delaybuf_73`` to 76), and
``u_icg_23`` drives a single register. With extracted wires these branches
come 51 to 57 ps later than with placement parasitics on the same database.
The report's earlier offsets (``bank_row[55]`` at +99.1 ps where signoff said
+67.4 ps) set derated arrivals against ``mean_clock_arrival``; it now takes
the mean over the same arrivals.

The ECO stage
-------------

Figures of the ECO stage's timer (slow and fast corners loaded, extracted
parasitics, SDC derates; window offsets are derated too):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - port registers late of 46.875 ps
   * - routed, before the stage
     - -24.5
     - -2.1
     - 33 (worst +70.8)
   * - clock window, 6 passes (20 swaps)
     - -24.5
     - -3.8
     - 0 (worst +45.3)
   * - setup pass (25 swaps)
     - +3.6
     - -3.8
     - 0
   * - hold pass
     - +3.6
     - -3.8 (no swap)
     - 0
   * - capture clock, 3 passes (17 swaps)
     - +0.8
     - +0.3
     - 0 (worst +45.3)

The window step sped up the leaf, branch and gate cells above the late
registers (L to SL buffers, R to L or SL clock gates, three CTS delay
buffers), nearest the register first. One of them, ``clkbuf_4_7_0_clk_regs``
above ``bank_row[55]``, also clocks ``bank_row[1]``, which launches the hold
path to bank 0's ``write_row_q[1]``: hold went from -2.1 to -3.8 ps. A first
form of the step with a hold guard kept that cell and left two port registers
at +51.1 ps. The capture clock step then sped up the write gate trees of banks
0, 1, 2, 4 and 5 (the clock gate, its root buffer and its leaf buffers), which
clock the hold endpoints' registers earlier, while setup stayed at or above
zero and no port register moved further from the mean. The first apply of
the swaps stopped on an escaped name (``g_bank\[0\]``), fixed in
``flow/eco_apply.tcl``; the second made all 61.

Final database and signoff
--------------------------

The swaps were applied to route-12's routed database (``flow/eco_apply.tcl``),
and the final stage and the GDS followed (8 threads, about 25 minutes).
``signoff run --only`` ran in eight groups side by side on a clone of commit
``845362e`` whose ``build/flow`` held this run (not as one whole run, and not
from a clean checkout):

.. list-table::
   :header-rows: 1

   * - check
     - route-12
     - route-14
   * - slack
     - setup met (+0.5 ps); hold -0.8 ps at FF on 4 endpoints
     - passes: setup +0.8 ps, hold +1.4 ps at every corner in ``func`` and
       ``shift`` (62,892 timed endpoints); the pending row is removed
   * - clocks
     - 28 port registers outside the window at SS (worst 67.4 ps), 3 at TT,
       2 at FF; clock slew passes
     - 8 of 10 items: SS passes; TT ``bank_row[55]`` at 47.2 ps (1 of 2,246);
       FF 2 over, worst ``bank_row[55]`` at 50.7 ps; clock slew passes
   * - electrical
     - 485 pins over the slew limit at SS (269 at TT, 231 at FF)
     - the same counts and worst pin
   * - routing, DRC, LVS
     - pass
     - pass (routing 5 of 5 in 2,601 s; DRC 3 of 3 on 108 of 540 windows;
       LVS 7 of 7)
   * - power, ir
     - 173.8 mW; 1.13% and 2.21%
     - 174.0 mW; 1.13% and 2.21%
   * - placement, grid, macros, size, structure, equiv, crossings, rtl,
       gatesim, parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
   * - rebuilt (on the views rebuilt from this run)
     - pass
     - pass (4 of 4)

The window step judges the slow corner only. ``bank_row[55]`` sits under
three cells that it took to SL (its leaf buffer and two branch buffers up to
``clkbuf_4_7_0_clk_regs``), and at TT and FF it still ends 0.4 and 3.9 ps
outside the window; the step would need the other corners in its measure.
``make scan-sim`` passed on the final netlist (24 chains) and
``make check-floorplan`` passed (SL 11.2%, 11,807 of 105,157 logic cells,
placed utilization 40.77%). goals, faults and record were not run.

Commit ``f57b637`` folds the two clock path walks of ``flow/eco.tcl`` into
one procedure; run again on route-12's routed database with the same
extraction, it wrote the same 61 swaps, byte for byte.
