route-16: the clock window step at the slow and the fast corner
================================================================

Route-14 (``runs/route-14.rst``) met the clocks window at SS but left
``u_sequencer.bank_row[55]`` outside it at TT (+47.2 ps) and FF (+50.7 ps),
since the ECO stage's window step timed the slow corner's late arrival
only. This run keeps route-12's detailed route (``5_3_fillcell.odb``, flow
of commit ``5781a11``, its extraction read back from ``5_4_eco.spef``) and
runs the swap stage of commit ``6f230e2`` on it (``SSI_ECO_CLOCK=1``, the
stage's defaults: target 40 ps, floor -30 ps, ten clock passes).

What changed in the stage
-------------------------

* The window step and the repair's clock step measure each port register's
  clock as the clocks check does: midway between the early and the late
  arrival of the rising edge, at the slow and at the fast corner, against
  the mean of the port registers at that corner (``ssi_clock_arrivals`` in
  ``flow/clock_branches.tcl``). On route-14's final database this gives
  ``bank_row[55]`` +50.7 ps and bank 2's ``read_q`` +49.2 ps at the fast
  corner, the clocks check's FF figures; ``make clock-spread`` reports the
  same measure now.
* The floor went from 0 to -30 ps: a swap is taken only where every port
  register below the cell stays at least 30 ps inside the early side. A
  first run at -25 ps (six passes, the passes of the data steps) stopped at
  +48.0 ps on ``bank_row[55]``, when the next cell above it,
  ``clkbuf_1_0_0_clk_regs``, had port registers at -26 ps below it.

The ECO stage
-------------

Figures of the stage's timer (slow and fast corners, extracted parasitics,
SDC derates):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - port registers outside 46.875 ps
   * - routed, before the stage
     - -24.5
     - -2.1
     - 28 (worst +68.9)
   * - clock window, 7 passes (24 swaps)
     - -24.6
     - -7.7 (TNS -103.7)
     - 0 (worst +46.8, earliest -31.9)
   * - setup pass (21 swaps)
     - +3.7
     - -7.7
     - 0
   * - hold passes (1 swap)
     - +3.7
     - -7.7
     - 0
   * - capture clock, 5 passes (26 swaps)
     - +0.8
     - -0.9 (TNS -1.9)
     - 0 (worst +46.8)

67 cells were swapped in all. The window step took the whole chain above
``bank_row[55]`` up to ``clkbuf_1_0_1_clk_regs`` (340 port registers below
it) to SL, with the line port's gate copies and CTS delay buffers above the
late ``ln_data`` registers. Speeding the ``clk_regs`` branch launches its
registers earlier, and hold fell from -2.1 to -7.7 ps before the capture
clock step brought it back to -0.9 ps.

The swaps were applied to route-12's routed database and the final stage and
the GDS followed (8 threads).

Signoff
-------

``signoff run --only slack,clocks,electrical`` on a clone of commit
``2e9421e`` whose ``build/flow`` held this run (not a whole run):

.. list-table::
   :header-rows: 1

   * - check
     - route-14
     - route-16
   * - clocks
     - SS passes; TT ``bank_row[55]`` +47.2 ps; FF 2 over, worst +50.7 ps
     - every item passes: port registers within 35.7 ps of the mean at SS,
       39.3 ps at TT, 46.7 ps at FF (``bank_row[55]``; the limit is
       46.875 ps); clock slew at TT 38.5 ps
   * - slack
     - passes (setup +0.8 ps, hold +1.4 ps)
     - setup +0.8 ps at SS; hold -0.35 ps at FF on one endpoint in ``func``
       and ``shift``: ``bank_row[10]`` to bank 1's ``write_row_q[4]``
   * - electrical
     - 485 pins over the slew limit at SS
     - the same

``bank_row[10]`` hangs on ``clkbuf_leaf_63_clk_regs`` below
``clkbuf_4_7_0_clk_regs``, which the window step took to SL for
``bank_row[55]``; its data path (one BUFx2 hold buffer and an inverter) is
RVT already, and the capture clock step found no swap on bank 1's write gate
tree that kept setup. Route-17 (``runs/route-17.rst``) mends it from the
launching side.

A variant at a floor of -35 ps (one more window swap, ``bank_row[55]`` at
+46.1 ps) left hold at -3.0 ps after three capture clock passes and was
stopped; its first run with the launch clock step crashed on a path end read
after a swap (fixed in commit ``2e9421e``) and was not repeated.
