route-17: route-16 with the launch clock hold step
==================================================

Route-16 (``runs/route-16.rst``) met the clocks window at SS, TT and FF and
missed hold by 0.35 ps at FF on one endpoint, ``bank_row[10]`` to bank 1's
``write_row_q[4]``, because the window step had sped up the branch buffer
above ``bank_row[10]``'s leaf. The ECO stage of commit ``2e9421e`` adds a
step after the capture clock step: the clock cells above the launching
register of an endpoint that still misses hold move one threshold step
slower, nearest first, where that lowers the total negative hold slack,
keeps the worst setup slack at or above zero and takes no port register
further from the mean.

The run
-------

The stage ran a second time on route-16's swapped database (route-12's
detailed route with its 67 swaps, route-12's extraction read back, 8
threads):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - port registers outside 46.875 ps
   * - before
     - +0.8
     - -0.9 (TNS -1.9)
     - 0 (worst +46.8)
   * - clock window, setup, hold and capture clock passes
     - +0.8
     - -0.9 (no swap)
     - 0
   * - launch clock pass (1 swap)
     - +0.8
     - +0.3
     - 0 (worst +46.8)

The one swap is ``clkbuf_leaf_63_clk_regs`` from L to R, the leaf buffer of
``bank_row[10]``. The final stage and the GDS followed.

The same result from one pass
-----------------------------

The Makefile runs the stage once on the routed database. The stage of
commit ``2e9421e`` run once on route-12's route with the committed defaults
(floor -30 ps, ten clock passes) wrote the same 68 swaps as route-16's 67
and this run's one together, and so did the stage of commit ``c48397c``,
where the capture and launch clock steps share one procedure (both runs at
``/var/cache``, their swap lists compared line by line). So ``make final``
on route-12's route gives this database.

Signoff
-------

``signoff run --only`` in ten groups side by side on a clone of commit
``3c6133a`` (the stage of ``2e9421e``, the pending list without the clocks
row), whose ``build/flow`` held this run (not as one whole run, and not from
a clean checkout):

.. list-table::
   :header-rows: 1

   * - check
     - route-14
     - route-17
   * - slack
     - passes: setup +0.8 ps, hold +1.4 ps
     - passes (36 of 36): setup +0.8 ps at SS, +118.9 ps at TT, +172.7 ps at
       FF; hold +12.3 ps at SS, +6.2 ps at TT, +0.1 ps at FF, in ``func`` and
       ``shift``
   * - clocks
     - SS passes; TT ``bank_row[55]`` +47.2 ps; FF 2 over, worst +50.7 ps
     - passes (10 of 10): port registers within 35.7 ps of the mean at SS,
       39.3 ps at TT and 46.7 ps at FF (``bank_row[55]``, the limit
       46.875 ps); clock slew 38.5 ps at TT
   * - electrical
     - 485 pins over the slew limit at SS (269 at TT, 231 at FF)
     - the same counts and worst pin
   * - sdc, constrained, exceptions
     - pass
     - pass
   * - placement, grid, macros, size, structure, equiv, rtl, crossings,
       gatesim, design, bench, coverage, mutants, routing, DRC, LVS,
       parasitics, corners
     - pass
     - pass
   * - power, ir
     - 174.0 mW; 1.13% and 2.21%
     - 174.0 mW; 1.13% (VDD) and 2.21% (VSS)
   * - rebuilt (on the views rebuilt from this run)
     - pass
     - pass (4 of 4)
   * - goals
     - not run
     - error: run alone, it has none of the figures it judges (they come
       from bench and placement in the same run)

The floorplan check passes (SLVT 11,815 of 105,157 logic cells, 11.2%;
placed 40.77%), and the scan shift simulation flushes all 24 chains of the
final netlist.
