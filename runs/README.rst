Runs
====

Every run here is a flow run of the full-size design. Timing is at SS with
placement parasitics, with ideal clocks before the tree and propagated ones
after it. Overflow is the global placer's final overflow for the placement
runs and the global router's overflowing edges for the route runs. Figures
marked extracted come from the whole ``signoff run`` on the final database.
``signoff.csv`` is written by ``signoff run signoff/ssi.toml --record``: by
the whole run of route-2, renewed from route-21's groups, and since written
by the whole run on route-22's final database.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
     - record
   * - place-1
     - detailed placement
     - -359.7
     - -132,337
     - -8.3
     - 0.195
     - not routed
     - 144,197, 19,867 um2
     - place-1.rst
   * - place-2
     - placement timing repair
     - -56.5 (reg to reg -5.3)
     - -181.6
     - -0.4
     - 0.194
     - not routed
     - 140,215, 23,479 um2
     - place-2.rst
   * - place-3
     - placement timing repair
     - -55.6 (reg to reg -5.3)
     - -136.0
     - 0 violations
     - 0.168
     - not routed
     - 152,047, 23,945 um2
     - place-3.rst
   * - route-1
     - detailed route, first iteration
     - -381.1 after the tree, no repair
     - -37,520.9
     - -282.3
     - 0 (global route)
     - 264,387 after the first iteration
     - 4_cts: 24,542 um2, 51%
     - route-1.rst
   * - route-2
     - GDS and whole sign-off run (SIGNOFF FAIL on one stale pending row, which the run cleared; 19 checks pass, 9 open)
     - -361.7 extracted, no repair (after the tree: -196.1)
     - -155,200 extracted (after the tree: -31,391.2)
     - -292.4 at FF, extracted
     - 3,487 edges (global route)
     - 206,998 after the first pass; 3,445 shorts in the LVS trace
     - synthesis: 151,742 cells, 21,969 um2
     - route-2.rst
   * - place-4
     - detailed placement failed (DPL-0036)
     - not timed
     - not timed
     - not timed
     - 0.194 (9.46% of tiles overflowed for routing)
     - not routed
     - synthesis: 165,805 cells, 23,567 um2
     - place-4.rst
   * - route-3
     - global route (not kept)
     - -377.4 before placement repair, ideal clocks
     - -81,335.6 before placement repair
     - -438.1 after the tree, no repair
     - 44,486 edges (global route)
     - not routed
     - synthesis: 161,987 cells, 23,016 um2
     - route-3.rst
   * - route-4
     - global route (grid and register file clocks kept)
     - -170.4 after the tree, no repair
     - -35,507 after the tree
     - -156.0 after the tree, no repair
     - 4,027 edges (global route)
     - not routed
     - synthesis as route-2
     - route-4.rst
   * - route-5
     - detailed route, first pass (current RTL and flow)
     - -180.6 after the tree, no repair
     - -39,722 after the tree
     - -150.6 after the tree, no repair
     - 3,142 edges (global route)
     - 199,484 after the first pass
     - synthesis: 151,977 cells, 21,942 um2
     - route-5.rst
   * - place-5
     - global placement with placement regions; hold repair after the tree on route-5's tree
     - not timed
     - hold after the tree: -136,681 before repair, -1,401 after 5,000 iterations
     - -32.0 after repair (route-5's tree)
     - 0.098 (HPWL 2,369,730 um, route-5 1,673,805 um)
     - not routed
     - synthesis as route-5
     - place-5.rst
   * - place-6
     - global route on the placed database (``make congestion``), no regions
     - not timed
     - not timed
     - not timed
     - 18,301 (route-5: 3,142)
     - not routed
     - 150,337, 22,160 um2
     - place-6.rst
   * - place-7
     - detailed placement, stopped (DPL-0033, padding check); regions under packed pairs
     - not timed
     - not timed
     - not timed
     - routability congestion 1.78 (place-6: 1.24), HPWL 2.89 m
     - not routed
     - 151,606, 22,242 um2
     - place-7.rst
   * - place-8
     - global placement, diverged (GPL-0307); whole column cones under spread pairs
     - not timed
     - not timed
     - not timed
     - overflow 0.634 at the divergence
     - not routed
     - as place-7
     - place-8.rst
   * - place-9
     - detailed placement, failed (DPL-0036, 42 cells); registers anchored, spread pairs
     - not timed
     - not timed
     - not timed
     - 84,924 on the unlegalized database (``make congestion``)
     - not routed
     - as place-7
     - place-9.rst
   * - place-10
     - global route on the placed database (``make congestion``); crossbar factored by lane phase, no regions
     - not timed
     - not timed
     - not timed
     - 684, 38% of the capacity
     - not routed
     - 96,514, 16,025 um2
     - place-10.rst
   * - place-11
     - detailed placement, failed (DPL-0033, padding check); read return halves and line words in regions
     - not timed
     - not timed
     - not timed
     - routability congestion 4.57, HPWL 2.15 m (place-10: 1.21 m)
     - not routed
     - as place-10
     - place-11.rst
   * - route-6
     - detailed route, stopped at the start of its fourth pass; place-10 with hold repair after the tree
     - -207.4 after the tree
     - -89,779
     - +10.0 after hold repair
     - 6 after thirty iterations, 41% of the capacity
     - 73,168 after the first pass, 17,343 after the third
     - as place-10
     - route-6.rst
   * - route-7
     - detailed route, converged; route-6's netlist placed at a target density of 0.45; a second tree with insertion delay and the gate trim
     - -174.6 after the tree, -274.2 at the global route; -250.3 after the balanced tree
     - -142,510; -92,879 after the balanced tree
     - +10.0 after hold repair
     - 0 after twelve iterations, 41% of the capacity
     - 0 after the sixth pass (57,262, 13,101, 11,229, 478 and 6 before), no antenna violation
     - as place-10; HPWL 1.32 m
     - route-7.rst
   * - route-8
     - global route; the shortened sequencer walk at a target density of 0.45, tree with insertion delay and the gate trim, hold repair
     - +0.3 after placement repair; -216.6 after the tree; -288.9 at the global route
     - -16,046 after the tree; -43,769 at the global route
     - +10.0 after hold repair (4,456 buffers)
     - 0 after twelve iterations, 38.5% of the capacity
     - not routed
     - 98,491, 16,293 um2; HPWL 1.22 m
     - route-8.rst
   * - route-9
     - setup repair after the tree (stopped); gate enables from registers, gate copies bounded in span
     - 0.0 after placement repair; -150.5 after the tree; -42.9 after 110 repair iterations
     - -21,599 after the tree
     - not repaired
     - not routed
     - not routed
     - 98,892, 16,393 um2; HPWL 1.25 m
     - route-9.rst
   * - route-10
     - final database; route-9 plus the D2 grant from the walk stage, no gate trim, ECO stage
     - +0.5 after placement repair; +1.0 after the tree and setup repair; -83.5 at the global route; signoff at SS -155.3 with the first ECO stage, -105.3 with the corrected one (1,189 swaps)
     - 0 after the tree; -3,766 at the global route; signoff -9,976 with the first ECO stage, -258 with the corrected one
     - +10.0 after hold repair (4,033 buffers); signoff -26.8 at FF (37 endpoints)
     - 0 after eleven iterations, 35.8% of the capacity
     - 0 after eight passes of the detailed route; signoff routing, DRC and LVS pass on the final database of the split ECO stage
     - 94,913, 16,034 um2; HPWL 1.14 m
     - route-10.rst
   * - route-11
     - final database; route-10's placement, port buffers after the tree, bounded repair at global route, corrected ECO stage
     - +1.0 after the tree and setup repair; +21.1 at the global route after its repair (60 ps margin); -38.0 extracted before the ECO stage, -24.2 after it (23 swaps)
     - 0 at the global route; -75.0 extracted before the ECO stage, -24.2 after it
     - +10.0 after hold repair after the tree; 659 hold buffers at the global route; -6.5 extracted at FF before the ECO stage, -0.6 after it
     - 0, 35.8% of the capacity
     - 0 after seven passes of the detailed route (2 h 18 min at 10 threads)
     - route-10's netlist plus repair buffers
     - route-11.rst
   * - route-12
     - final database; route-11 plus far clock sinks moved, register file clocks up to six levels up, hold mend at global route
     - +0.4 after the tree and setup repair; +38.8 at the global route after its repair (60 ps margin); -24.5 extracted before the ECO stage, +0.5 after it (13 swaps), met at every corner in signoff
     - 0 after the ECO stage
     - +10.0 after the tree (3,912 buffers); +10.0 at the global route (2 delay cells after the repair); -0.8 extracted at FF on 4 endpoints in signoff
     - 0, 35.85% of the capacity
     - 0 after eight passes of the detailed route (2 h 8 min at 10 threads); signoff routing, DRC and LVS pass
     - route-10's netlist plus repair buffers
     - route-12.rst
   * - route-13
     - route-12's repair ECO database routed whole (stopped after the swaps)
     - -491.1 extracted before the swaps (TNS -45,079.9), -233.8 after them (1,009 swaps)
     - -45,079.9 before the swaps
     - -14.0 extracted
     - route-12's guides
     - 0 after eight passes of the detailed route (2 h 24 min at 10 threads, 46.2 GB peak)
     - route-12's plus 530 repair cells, 107 of them barred HB1xp67
     - route-13.rst
   * - route-14
     - final database; route-12's route with the clock window and capture clock steps of the ECO stage
     - -24.5 extracted before the ECO stage, +0.8 after it (61 swaps); met at every corner in signoff (+0.8)
     - 0 after the ECO stage
     - -2.1 extracted before the ECO stage, +0.3 after it; met at every corner in signoff (+1.4)
     - route-12's
     - route-12's; signoff routing, DRC and LVS pass
     - route-12's
     - route-14.rst
   * - route-15
     - route-12's route through the repair ECO with the dont-use list, routed whole, second swap pass (final stage stopped)
     - -119.0 extracted before the second swap pass, -61.1 after it (71 cells swapped), through the repair's BUFx2 long-wire buffers
     - -293.6 after the swaps
     - -13.8 extracted, -10.9 after the swaps
     - the repair's guides
     - 0 after nine passes of the detailed route (2 h 12 min at 10 threads, 46.0 GB peak)
     - route-12's plus 530 repair cells
     - route-15.rst
   * - route-16
     - route-12's route with the window step at slow and fast (67 swaps)
     - -24.5 extracted before the ECO stage, +0.8 after it; met at every corner in signoff (+0.8)
     - 0 after the ECO stage
     - -2.1 extracted before, -0.9 after the ECO stage; -0.35 at FF on one endpoint in signoff
     - route-12's
     - route-12's
     - route-12's
     - route-16.rst
   * - route-17
     - final database; route-16 with the launch clock hold step (68 swaps, the same as one pass of the stage)
     - +0.8 in signoff at SS
     - 0
     - +0.3 after the ECO stage; met at every corner in signoff (+0.1 at FF)
     - route-12's
     - route-12's; signoff DRC and LVS pass
     - route-12's
     - route-17.rst
   * - route-18
     - route-12's route, the repair ECO without repair_design (132 drivers stepped up, 75 nets split, 301 hold buffers), routed incrementally
     - +4.6 extracted before the second swap pass; met at every corner in signoff
     - 0
     - -5.3 extracted before, +0.2 after the second swap pass; met at every corner in signoff
     - route-12's
     - 0 after five passes of the incremental route (1 h 9 min at 10 threads, 45.9 GB peak); signoff DRC and LVS pass; 52 slew pins at SS
     - route-12's plus 516 repair cells
     - route-18.rst
   * - route-19
     - route-18 with a second round of the repair (split buffers half way, 102 cells); stopped
     - +15.2 at the repair's timer
     - 0 at the repair's timer
     - +9.3 at the repair's timer
     - route-18's
     - stopped in the first pass of the incremental route at 4.1 million violations, memory full
     - not kept
     - route-19.rst
   * - route-20
     - route-19 with the split buffers at the centre (99 cells); stopped
     - +15.2 at the repair's timer
     - 0 at the repair's timer
     - +9.3 at the repair's timer
     - route-18's
     - stopped at 20% of the first pass of the incremental route, the router at 48 GB
     - not kept
     - route-19.rst
   * - route-21
     - the RTL of commit ``a7f05a9`` from synthesis to a final database, with the swaps only (no repair ECO)
     - +2.5 at SS in ``func`` (signoff); -145.8 at SS in ``shift`` on the ``scan_en`` chain
     - -6,499 in ``shift`` at SS (94 endpoints), 0 in ``func``
     - +0.9 at SS (signoff, both modes)
     - 0 (36.77% of the capacity)
     - 0 after eight passes (1 h 10 min at 10 threads, 46.8 GB peak); 566 slew pins at SS
     - 98,440 at synthesis, 41.81% placed
     - route-21.rst
   * - route-22
     - the RTL of commit ``a7f05a9`` with the balanced ``scan_en`` tree and the 30% slew margin at global route, from synthesis to a final database with the swaps (the repair ECO's route ended by the kernel at 49 GB)
     - +0.2 at SS in ``func``, +1,770.4 at SS in ``shift`` (signoff, extracted)
     - 0
     - +0.7 at SS, +2.7 at FF (signoff, both modes)
     - 0 (37.02% of the capacity)
     - 0 after eight passes (1 h 13 min at 10 threads, 46.7 GB peak); no slew or capacitance pin over
     - 98,440 at synthesis, 42.18% placed
     - route-22.rst
