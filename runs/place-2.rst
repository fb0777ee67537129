place-2: placement with timing repair after the first RTL fixes
==============================================================

This run took the RTL after the first round of timing fixes (the sequencer's
grant from per-bank row ORs and the restructured line drain, not yet the
one-hot pass register) through ``make place-repair`` at 6 to 8 threads. The
new stage ``place_repair_timing`` runs ``repair_timing`` on the placed design
and legalizes again. Figures are at SS with ideal clocks and placement
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2, detailed placement
     - place-2, after repair
   * - cells after synthesis
     - 144,197
     - 140,215
     -
   * - flip-flops
     - 11,674
     - 12,540
     -
   * - design area, utilization
     - 19,867 um2, 51.7%
     -
     - 23,479 um2, 51%
   * - WNS
     - -359.7 ps
     - -222.8 ps
     - -56.5 ps
   * - TNS
     - -132,337 ps
     - -44,197 ps
     - -181.6 ps
   * - worst register-to-register slack
     - -359.7 ps
     -
     - -5.3 ps
   * - hold at FF (before the tree)
     - -8.3 ps
     -
     - -0.4 ps, 3 endpoints (SRAM data inputs, 50 ps hold)

After repair the worst path is the port path the plan's reset gating asks
for, ``rst_n`` through an AND gate to ``desc_ready``::

    469.00  469.00 v input external delay
     20.39  495.43 v input757/Y (BUFx12f_ASAP7_75t_SL)
     22.33  526.09 v _259119_/Y (AND2x4_ASAP7_75t_SL)
     19.42  545.59 v output774/Y (BUFx6f_ASAP7_75t_SL)
    -420.00  489.50   output external delay
    -56.53   slack (VIOLATED)

The locked budgets leave 937.5 - 469 - 420 - 28 = 20.5 ps for the input
buffer, the gate and the output buffer, which take 77 ps even in SLVT. It
stays open in ``signoff/pending``. The worst register-to-register path is now
in the sequencer (``d1_bank`` to ``walk_vstart``, -5.3 ps), which the one-hot
pass register and the smaller ``last_pass`` fanout of the next RTL address.

Global placement ended at an overflow of 0.194, and the density picture
(``runs/place-2.png``) shows the control column and the lane band as the
densest areas, with the crossbar band between them lighter. No global route
was run, so the congestion map and the track budget are not checked yet.
