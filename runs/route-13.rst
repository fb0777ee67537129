route-13: route-12's repaired database routed whole
====================================================

Route-12 (``runs/route-12.rst``) left 485 pins over the slew limit and hold
at -2.1 ps (extracted, the ECO stage's timer). The repair ECO
(``flow/eco_repair.tcl``) mended both at its timer, but its incremental
detailed route stopped three times with DRT-1231 (no access point) at
``u_sequencer.g_decode[29].g_delta.delta_q[0]/SI``.

Why the incremental route stopped
---------------------------------

The pin's M2 shape runs from x = 159.497 to 159.620 um. Iteration 0 of the
detailed route works in boxes of seven gcells (7 x 0.57 um), so a box edge lies
at x = 159.6 um, and the pin's access points (the preferred one at
x = 159.525 um) all lie left of it. In a public copy of the router's source
(``FlexDRWorker::initNet_term``) DRT-1231 is raised when a box takes in a pin
none of whose access points lies inside it. An incremental route sets up
every box in its first pass; route-12's own full route had not stopped there.
This reading was not taken further (the router's debug dump of that box was
not made). ``pin_access`` run alone on the repaired database found an access
point for every pin (``#stdCellPinNoAp = 0``).

The run
-------

``flow/eco_route.tcl`` with ``SSI_ECO_ROUTE_ALL=1`` (commit ``e10bbb0``)
removed the wires of all 105,426 routed nets of route-12's repaired database
(``5_5_eco_repair.odb``: 530 cells added, resized or moved, made by the
repair of route-12's record) and routed it whole from its global route
guides, at 10 threads with nothing else running.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12 (full route)
     - route-13 (full route of the repaired database)
   * - violations by pass
     - 51,682, 10,662, 8,674, 400, 31, 1, 1, 0
     - 51,816, 10,190, 8,158, 411, 46, 6, 6, 0
   * - time, peak memory
     - 2 h 8 min, 44.8 GB
     - 2 h 24 min, 46.2 GB
   * - wire, vias
     - 1.437 m, 1,480,907
     - 1.436 m, 1,482,084
   * - setup at extraction (ECO stage's timer)
     - -24.5 ps, TNS -28.1 ps
     - -491.1 ps, TNS -45,079.9 ps
   * - hold at extraction
     - -2.1 ps
     - -14.0 ps, TNS -55.1 ps
   * - after the swaps
     - setup +0.5 ps, hold -2.1 ps
     - setup -233.8 ps, hold -14.0 ps (1,009 swaps)

The route itself met no DRT-1231 and ended clean, but the timing fell apart.
The worst setup path (``lane_data[109]`` to bank 2's ``write_data_q[5]``)
runs through two of the repair's long-wire buffers, ``wire34306`` and
``wire34231``, both HB1xp67 delay cells, at 370 and 629 ps of slew. The
repaired database holds 107 HB1xp67 cells that route-12's did not (97 named
``wire``, 7 ``load_slew``, 3 ``hold``): the repair session set no dont-use
list (``load_design`` sets none), so ``repair_design`` took the delay cells
that ``DONT_USE_CELLS`` bars, and it judged the nets it made with wire load
models (EST-0027). Commit ``8f9d6e0`` applies the list in the repair and frees
the HB cells for its hold repair only, as the tree stage does; it has not
been run again, since a repair and a full route take about three hours.

Route-13 was stopped after the swaps and is not a final database. The clock
window step of the swap stage (commit ``19aba2f``) first ran here: 32 port
registers late of the 46.875 ps window before it, none after three passes (17
clock cells one threshold step faster), at the ECO stage's timer.
