place-3: one-hot pass register and smaller last_pass fanout
===========================================================

The RTL of this run registers each lane's bank as a one-hot in D1, carries a
pre-decoded bank hit and byte slot per lane in the pass register, and lets
``last_pass`` reach about 80 endpoints. It went through ``make place-repair``
at 6 threads, from the same floorplan scripts as place-2.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - cells after synthesis (buffers aside)
     - 140,215
     - 152,047 (126,357)
   * - flip-flops
     - 12,540
     - 14,220
   * - SLVT cells after synthesis
     -
     - 28,553, 18.8%
   * - design area, utilization after repair
     - 23,479 um2, 51%
     - 23,945 um2, 50%
   * - WNS after detailed placement
     - -222.8 ps
     - -101.2 ps
   * - WNS, TNS after repair
     - -56.5 ps, -181.6 ps
     - -55.6 ps, -136.0 ps
   * - worst register-to-register slack
     - -5.3 ps
     - -5.3 ps
   * - hold violations (FF, before the tree)
     - 3
     - 0
   * - global placement overflow
     - 0.194
     - 0.168

The worst path is still ``rst_n`` to ``desc_ready`` (-55.6 ps), which the
locked budgets leave 20.5 ps for. The worst register path runs from the D1
active bits through the per-bank row ORs and ``last_pass`` into ``lane_done``::

    Startpoint: u_sequencer.d1_active[32]$_DFF_P_
    Endpoint: u_sequencer.lane_done[47]$_SDFF_PN1_
    ... NAND2 OR3 NOR2 BUF AO222 BUF AND3 OR4 BUF OR5 OR5 AO21 ...
    -5.26   slack (VIOLATED)

Placed timing with scan flops, clock gates, 5% OCV and the uncertainty is
within 1% of the period on every register path. The flop count leaves 24
chains at about 593 flops each, close to the limit of 600, so the next flop
added needs a 25th chain. The picture is ``runs/place-3.png``.

A global route of the place-2 database (M2 to M7, layer adjustment 0.3) was
still removing overflow after 17 of 30 extra iterations and about 45 minutes,
so the crossbar band is congested beyond what the plan's track budget
suggests, and no congestion map came out of it yet. Not run: clock tree,
detailed routing, sign-off timing.
